# sbc_top clock chains on the routed database, read on extracted wires at every corner: the trunk's
# move and the groups' removals towards the trim's target, and the top's scan chains by the clock
# branches. The leaves, the groups' swaps and the credit stations are trimmed in the next stage, on
# this stage's wires.
set timing_corners {slow typical fast}
source flow/sbc_top/setup.tcl
source flow/sbc_top/scan.tcl
set ::clock_tree_built 1
load_stage $build/5_2_route.odb $build/5_2_route.rcx.spef
set block [ord::get_db_block]

eco_begin

# Trunk trim. The trunk's chain at the clock port was set in whole stages of 20 to 36 ps (slow
# corner) to bring the slices' registers to the trim's target, and the taps reach the columns up to
# 12 ps apart, so whole stages alone left the slices 11.4 ps early at release 1.2. The trunk chain
# may take one move here (a buffer swapped for another size of no larger footprint, or taken out),
# and each slice's leaf buffer beside its clock pin is swapped in the next stage, on the wires routed
# after this one. The move is chosen with the leaves' swaps timed alone: for each trunk move, and for
# none, every slice takes the leaf size that brings it nearest the target over the corners, and the
# trunk move whose worst slice then lies nearest is made. Every group and station is trimmed to the
# same target after it.
# From these routed wires to the final layout (the stations' trim, hold repair and the last route)
# the slices' registers come later by the configuration's CLOCK_FINAL_SHIFT (ps at each corner,
# flow/configurations.mk), which the trim adds to the offsets that it judges.
set clock_final_shift $::env(CLOCK_FINAL_SHIFT)
proc slice_offsets {} {
    dict map {corner target} $::clock_target {
        lmap slice [slice_instances] {
            expr {[slice_register_arrival $slice $corner] - $target + [dict get $::clock_final_shift $corner]}
        }
    }
}
proc format_offsets {offsets} {
    join [lmap {corner values} $offsets {
        format "%s %+.1f (%+.1f to %+.1f)" $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    }] ", "
}
set file [open $reports/5_3_chains_trunk.rpt w]

# the trunk chain from its end back to the clock port, and each slice's leaf buffer
set links {}
set stage [$block findNet clock_trunk_source]
while {[set driver [$stage getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    lappend links [list [$inst getName] [[$inst getMaster] getWidth] trunk]
    set stage [[$inst findITerm A] getNet]
    if {[llength [$stage getITerms]] > 2} break
}
set trunk_length [llength $links]
foreach slice [slice_instances] {
    set leaf [[[[$slice findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
        error "clock chains: [$slice getName]/clk is driven by [$leaf getName], not by a leaf buffer"
    }
    lappend links [list [$leaf getName] [[$leaf getMaster] getWidth] [$slice getName]]
}
puts $file [format "trunk chain of %d, the slices' registers from the trim's target %s, with the final shift %s: %s" \
                $trunk_length $clock_target $clock_final_shift [format_offsets [slice_offsets]]]

# A slice's offset at each corner: its registers' mean arrival less the trim's target
proc slice_offset {slice} {
    dict map {corner target} $::clock_target {
        expr {[slice_register_arrival $slice $corner] - $target + [dict get $::clock_final_shift $corner]}
    }
}
proc worst_of {offsets} {
    tcl::mathfunc::max {*}[lmap {corner value} $offsets { expr {abs($value)} }]
}
proc added {offsets change} {
    dict map {corner value} $offsets { expr {$value + [dict get $change $corner]} }
}
proc difference {after before} {
    dict map {corner value} $after { expr {$value - [dict get $before $corner]} }
}

# Each leaf size is timed at its own slice, and each trunk move at the slices' mean. A trunk buffer
# taken out cannot be timed (its wires go with it) and is judged by removal_gain. For each trunk
# move, and for none, every slice then takes the leaf size that brings it nearest the reference
# over the corners, and the trunk move whose worst slice lies nearest is taken.
set base [dict create]
foreach slice [slice_instances] {
    dict set base [$slice getName] [slice_offset $slice]
}
set leaf_options [dict create]
foreach link [lrange $links $trunk_length end] {
    lassign $link name width owner
    set original [[[$block findInst $name] getMaster] getName]
    set options [list [list $original [dict map {corner value} [dict get $base $owner] { expr {0.0} }]]]
    foreach size $clock_trim_sizes {
        set master [[ord::get_db] findMaster $size]
        if {$master eq "NULL" || [$master getWidth] > $width || $size eq $original} continue
        replace_cell [get_cells $name] $size
        lappend options [list $size [difference [slice_offset [$block findInst $owner]] [dict get $base $owner]]]
    }
    replace_cell [get_cells $name] $original
    dict set leaf_options $owner [list $name $options]
}
set zero [dict map {corner value} $clock_reference { expr {0.0} }]
set trunk_options [list [list none {} {} $zero]]
proc slices_mean_offset {} {
    set sums [dict map {corner value} $::clock_reference { expr {0.0} }]
    foreach slice [slice_instances] {
        set sums [added $sums [slice_offset $slice]]
    }
    dict map {corner value} $sums { expr {$value / [llength [slice_instances]]} }
}
set mean_before [slices_mean_offset]
foreach link [lrange $links 0 $trunk_length-1] {
    lassign $link name width owner
    set original [[[$block findInst $name] getMaster] getName]
    foreach size $clock_trim_sizes {
        set master [[ord::get_db] findMaster $size]
        if {$master eq "NULL" || [$master getWidth] > $width || $size eq $original} continue
        replace_cell [get_cells $name] $size
        lappend trunk_options [list swap $name $size [difference [slices_mean_offset] $mean_before]]
    }
    replace_cell [get_cells $name] $original
    lappend trunk_options [list remove $name {} [dict map {corner value} $zero { expr {-[removal_gain [$block findInst $name] $corner]} }]]
}

set best {}
foreach option $trunk_options {
    lassign $option kind name size change
    set choice {}
    set worst 0.0
    dict for {owner entry} $leaf_options {
        lassign $entry leaf options
        set pick {}
        foreach leaf_option $options {
            lassign $leaf_option leaf_size leaf_change
            set offsets [added [added [dict get $base $owner] $change] $leaf_change]
            if {$pick eq {} || [worst_of $offsets] < [worst_of [lindex $pick 2]]} {
                set pick [list $leaf $leaf_size $offsets]
            }
        }
        lappend choice $owner $pick
        set worst [expr {max($worst, [worst_of [lindex $pick 2]])}]
    }
    puts $file [format "  trunk %-6s %-12s %-22s slices within %5.1f ps of the target" $kind $name $size $worst]
    if {$best eq {} || $worst < [lindex $best 0]} {
        set best [list $worst $option $choice]
    }
}

lassign $best worst option choice
lassign $option kind name size change
if {$kind eq "swap"} {
    replace_cell [get_cells $name] $size
} elseif {$kind eq "remove"} {
    bypass_buffer [$block findInst $name]
}
puts $file [format "taken: trunk %s %s %s" $kind $name $size]
dict for {owner pick} $choice {
    lassign $pick leaf leaf_size offsets
    puts $file [format "  %-10s leaf %-16s %-22s predicted %s" $owner $leaf $leaf_size \
                    [join [lmap {corner value} $offsets { format "%s %+.1f" $corner $value }] ", "]]
}

# The groups' removals aim where the slices will stand after their leaves, within the reference's
# band, as the next stage's swaps do.
set means [dict map {corner target} $clock_target { expr {0.0} }]
dict for {owner pick} $choice {
    set means [added $means [lindex $pick 2]]
}
set clock_target [follow_slices [dict map {corner target} $clock_target {
    expr {$target + [dict get $means $corner] / [dict size $choice]}
}]]
puts $file "groups trimmed to $clock_target"
close $file
trim_group_chains $reports/5_3_chains.rpt remove

# The top's scan chains by the clock branches. They are restitched here, ahead of the stations'
# trim, since their new links run beside the stations' long clock wires in the edge gaps: routed
# after the trim, they moved a station's clock by 7 ps from what the trim had timed.
set strip_end [lindex [[lindex [slice_instances] 0] getLocation] 0]
set top_chain [expr {8 * [llength [slice_instances]]}]
lassign [top_scan_restitch SDFH* $top_chain 2 $build/sbc_top.scan_chains.tsv fast $strip_end] lengths branches removed wire
puts [format "clock chains: top chains %d and %d of %s flops restitched over %d clock branches, %d link cells taken out, %.0f um of links" \
          $top_chain [expr {$top_chain + 1}] [join $lengths { and }] $branches $removed $wire]
eco_end 5_3_chains
