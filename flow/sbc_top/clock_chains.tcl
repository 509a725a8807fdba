# sbc_top clock chains on the routed database, read on extracted wires at every corner: the trunk
# to the clock reference, the groups' chains to the slices, and the top's scan chains by the clock
# branches. The credit stations are trimmed in the next stage, on this stage's wires.
set timing_corners {slow typical fast}
source flow/sbc_top/setup.tcl
source flow/sbc_top/scan.tcl
set ::clock_tree_built 1
load_stage $build/5_2_route.odb $build/5_2_route.rcx.spef
set block [ord::get_db_block]

eco_begin

# Trunk trim. The trunk's chain at the clock port was set in whole stages to bring the slices'
# registers to the configuration's reference at the slow corner, early by up to one stage, or late
# where the chain's one stage is too many. Here its
# buffers get other sizes from the trim's list, or leave the chain, one move at a time, taking the
# move that most reduces the slices' worst offset from the reference over the corners, until none
# gains half a picosecond. Every group and station is trimmed to the slices after it.
# From these routed wires to the final layout (the stations' trim, hold repair and the last route)
# the slices' registers come later by the configuration's CLOCK_FINAL_SHIFT (ps at each corner,
# flow/configurations.mk), which the trim adds to the offsets that it judges.
set clock_final_shift $::env(CLOCK_FINAL_SHIFT)
proc trunk_offsets {} {
    dict map {corner target} $::clock_reference {
        expr {[slices_register_mean $corner] - $target + [dict get $::clock_final_shift $corner]}
    }
}
set file [open $reports/5_3_chains_trunk.rpt w]
set chain {}
set stage [$block findNet clock_trunk_source]
while {[set driver [$stage getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    lappend chain [list $inst [[$inst getMaster] getWidth]]
    set stage [[$inst findITerm A] getNet]
    if {[llength [$stage getITerms]] > 2} break
}
set offsets [trunk_offsets]
puts $file [format "trunk chain of %d, the slices' registers from the reference %s, with the final shift %s: %s" \
                [llength $chain] $clock_reference $clock_final_shift \
                [join [lmap {corner offset} $offsets { format "%s %+.1f" $corner $offset }] ", "]]
set moves 0
while {$moves < 8} {
    set best {}
    set best_worst [expr {[worst_offset $offsets] - 0.5}]
    foreach link $chain position [lsearch -all $chain *] {
        lassign $link inst width
        if {$inst eq ""} continue
        set name [$inst getName]
        set original [[$inst getMaster] getName]
        foreach size $clock_trim_sizes {
            set master [[ord::get_db] findMaster $size]
            if {$master eq "NULL" || [$master getWidth] > $width || $size eq $original} continue
            replace_cell [get_cells $name] $size
            set next [trunk_offsets]
            if {[worst_offset $next] < $best_worst} {
                set best [list $position swap $size $next]
                set best_worst [worst_offset $next]
            }
        }
        replace_cell [get_cells $name] $original
        # One taken out is judged by its own delay, since its wires go with it. The buffer that
        # drives the trunk may go too: the clock port then drives the trunk's first buffer, a few
        # microns away, and the chain is shorter than one stage. The recovered eight-slice slice's
        # tree is later than release 1.1's, and with the one stage the slices' registers stood
        # 11.8 ps after the reference at the slow corner on these wires.
        set next [dict map {corner offset} $offsets {
            expr {$offset - [clock_arrival [get_pins $name/Y] $corner] + [clock_arrival [get_pins $name/A] $corner]}
        }]
        if {[worst_offset $next] < $best_worst} {
            set best [list $position remove {} $next]
            set best_worst [worst_offset $next]
        }
    }
    if {$best eq {}} break
    lassign $best position kind size next
    set inst [lindex $chain $position 0]
    if {$kind eq "swap"} {
        replace_cell [get_cells [$inst getName]] $size
        set what "[expr {$position + 1}]. from the end to $size"
    } else {
        bypass_buffer $inst
        lset chain $position 0 ""
        set what "[expr {$position + 1}]. from the end taken out"
    }
    set offsets $next
    incr moves
    puts $file [format "  %-44s predicted %s" $what [join [lmap {corner offset} $offsets { format "%s %+.1f" $corner $offset }] ", "]]
}
close $file

trim_group_chains $reports/5_3_chains.rpt

# The top's scan chains by the clock branches. They are restitched here, ahead of the stations'
# trim, since their new links run beside the stations' long clock wires in the edge gaps: routed
# after the trim, they moved a station's clock by 7 ps from what the trim had timed.
set strip_end [lindex [[lindex [slice_instances] 0] getLocation] 0]
set top_chain [expr {8 * [llength [slice_instances]]}]
lassign [top_scan_restitch SDFH* $top_chain 2 $build/sbc_top.scan_chains.tsv fast $strip_end] lengths branches removed wire
puts [format "clock chains: top chains %d and %d of %s flops restitched over %d clock branches, %d link cells taken out, %.0f um of links" \
          $top_chain [expr {$top_chain + 1}] [join $lengths { and }] $branches $removed $wire]
eco_end 5_3_chains
