# sbc_top clock: a scripted trunk from the west edge along the spine to one tap per column, where
# the spine meets the column's channel, each tap driving the clock pins of its two slices; the
# top's own registers on a tree of their own, behind a delay that brings them to the slices'
# internal register arrival
source flow/sbc_top/setup.tcl
source flow/sbc_top/scan.tcl
load_stage $build/3_place.odb

set block [ord::get_db_block]

# The strips held the placement to its plan. Here they would send every new buffer that joins
# none, the tree builder's too, to the nearest free rows outside them, the channel between
# columns 0 and 1, which is where the first trees' buffers ended, 250 um from their registers.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

set slices [slice_instances]
set columns [expr {[llength $slices] / 2}]
if {$columns ni {3 4}} {
    error "clock: the trunk is drawn for three or four columns, not $columns"
}
set north_box [[lindex $slices 0] getBBox]
set south_box [[lindex $slices $columns] getBBox]
set spine_middle [expr {([$south_box yMax] + [$north_box yMin]) / 2}]
set micron [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]

# The slices' clock pins come off the clock net, and so do the registers of the spine and the
# edge gaps, which are grouped by column and place, and the west strip's registers that no clock
# gate drives. The tree builder then sees the clock gates and their registers only, and the free
# registers get a tree of their own, since the builder left the gated ones 300 ps later.
set strip_end [lindex [[lindex $slices 0] getLocation] 0]
set slice_pins {}
foreach slice $slices {
    set pin [$slice findITerm clk]
    $pin disconnect
    lappend slice_pins $pin
}
proc pin_name {iterm} {
    string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set group_sinks [dict create]
set members [dict create]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    lassign [$iterm getAvgXY] found x y
    if {$x < $strip_end} {
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set group west_free
    } else {
        if {[regexp {g_column\\?\[(\d+)} $name -> column]} {
        } elseif {[regexp {^g_credit\\?\[(\d+)} $name -> slice]} {
            set column [expr {$slice % $columns}]
        } else {
            error "clock: $name is outside the west strip and no station"
        }
        set group ${column}_[expr {$y > [$north_box yMax] ? "north" : ($y < [$south_box yMin] ? "south" : "spine")}]
        if {[string match g_credit* $name]} {
            append group _credit
        }
    }
    $iterm disconnect
    dict lappend group_sinks $group $iterm
    dict set members [pin_name $iterm] $group
}

# tree of the clock gates
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_slew $clock_max_slew -apply_ndr root_only
set gated_inputs [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

proc clock_buffer {master name input x y {output ""}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$block makeNewInstName $name]]
    if {$output eq ""} {
        set output [odb::dbNet_create $block [$block makeNewNetName ${name}_net]]
        $output setSigType CLOCK
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Clock buffers of the trunk, the taps and the delay chains are placed on free sites by script
# and fixed, since the tree builder and the legalizer moved them by up to 270 um.
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set fixed_spans [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc place_fixed {inst x y} {
    global row_spans fixed_spans
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    set width [[$inst getMaster] getWidth]
    set site [[[$inst getMaster] getSite] getWidth]
    set height [[[$inst getMaster] getSite] getHeight]
    set tries {}
    foreach step {0 -1 1 -2 2 -4 4 -8 8 -12 12 -16 16} {
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8} {
            lappend tries $shift $step
        }
    }
    foreach {shift step} $tries {
        set row_y [expr {(($y - 270) / $height + $shift) * $height + 270}]
        if {![dict exists $row_spans $row_y]} continue
        foreach span [dict get $row_spans $row_y] {
            lassign $span left right orient
            set left_x [expr {(($x + $step * 1000 - $width / 2 - $left) / $site) * $site + $left}]
            if {$left_x < $left || $left_x + $width > $right} continue
            set clear 1
            foreach other [expr {[dict exists $fixed_spans $row_y] ? [dict get $fixed_spans $row_y] : {}}] {
                if {$left_x < [lindex $other 1] && $left_x + $width > [lindex $other 0]} {
                    set clear 0
                }
            }
            if {!$clear} continue
            $inst setOrient $orient
            $inst setLocation $left_x $row_y
            $inst setPlacementStatus FIRM
            dict lappend fixed_spans $row_y [list $left_x [expr {$left_x + $width}]]
            return
        }
    }
    error "clock: no free site for [$inst getName] near ($x, $y)"
}
# buffers along the spine from the net $input, at the x places given
proc clock_run {master name input places} {
    set net $input
    foreach x $places {
        set net [clock_buffer $master $name $net $x $::spine_middle]
        place_fixed [[$net getFirstOutput] getInst] $x $::spine_middle
    }
    return $net
}

# Trunk. With three columns the centre column's tap feeds three branches of equal length and
# buffer count: west to column 0, east to column 2, and a hairpin that runs east half a slice
# pitch and back to the centre tap. Every tap is then four buffers and one slice pitch of wire
# from the centre. With four columns the trunk is an H-tree: the centre, between columns 1 and 2,
# feeds a branch of four buffers to the middle of each half, which feeds the taps of its two
# columns with two buffers each, so every tap is six buffers and one and a half pitches away.
set columns_x [lmap slice [lrange $slices 0 [expr {$columns - 1}]] { lindex [$slice getLocation] 0 }]
set channel_half [expr {([lindex $columns_x 1] - [$north_box xMax]) / 2}]
set taps [lmap x $columns_x { expr {$x - $channel_half} }]
set segment [expr {([lindex $taps 1] - [lindex $taps 0]) / 4.0}]
set centre [expr {$columns == 3 ? [lindex $taps 1] : ([lindex $taps 1] + [lindex $taps 2]) / 2.0}]
set root_x [expr {2.0 * $micron}]
set steps [expr {int(ceil(($centre - $root_x) / $segment))}]
set feed [list $root_x]
for {set step 1} {$step <= $steps} {incr step} {
    lappend feed [expr {$root_x + $step * ($centre - $root_x) / $steps}]
}
set trunk_source [odb::dbNet_create $block clock_trunk_source]
$trunk_source setSigType CLOCK
set centre_net [clock_run $clock_root_buffer clock_trunk $trunk_source $feed]
set tap_nets {}
if {$columns == 3} {
    set branches [list \
        [lmap step {1 2 3 4} { expr {$centre - $step * $segment} }] \
        [list [expr {$centre + $segment}] [expr {$centre + 2 * $segment}] [expr {$centre + $segment}] $centre] \
        [lmap step {1 2 3 4} { expr {$centre + $step * $segment} }]]
    foreach places $branches column {0 1 2} {
        lappend tap_nets [clock_run $clock_buffers clock_tap$column $centre_net $places]
    }
} else {
    foreach half {0 1} direction {-1 1} {
        set half_net [clock_run $clock_buffers clock_half$half $centre_net \
                          [lmap step {1 2 3 4} { expr {$centre + $direction * $step * $segment} }]]
        set middle [expr {$centre + $direction * 4 * $segment}]
        foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
            set way [expr {[lindex $taps $column] < $middle ? -1 : 1}]
            lappend tap_nets [clock_run $clock_buffers clock_tap$column $half_net \
                                  [lmap step {1 2} { expr {$middle + $way * $step * $segment} }]]
        }
    }
}

# Each tap drives a buffer beside the clock pin of the north and of the south slice of its
# column, in the channel. Driven over the 65 um from the spine, the pins' slew was over 100 ps.
foreach pin $slice_pins {
    regexp {(\d+)$} [[$pin getInst] getName] -> index
    lassign [$pin getAvgXY] found pin_x pin_y
    set leaf [clock_buffer $clock_buffers clock_leaf [lindex $tap_nets [expr {$index % $columns}]] [expr {$pin_x - $channel_half}] $pin_y]
    place_fixed [[$leaf getFirstOutput] getInst] [expr {$pin_x - $channel_half}] $pin_y
    $pin connect $leaf
}

# Each group of registers hangs behind a chain of delay buffers: the west strip's two groups from
# the clock port, and those of a column (its spine stations and the credit stations of its two
# slices, in the spine and in each edge gap) from the column's tap. Every group but the clock
# gates' gets a tree of its own.
set ::clock_tree_built 1
set register_nets [dict create]
proc register_net {group} {
    global register_nets block
    set net [odb::dbNet_create $block clock_registers_$group]
    $net setSigType CLOCK
    dict set register_nets $group $net
    return $net
}
set net [register_net west_gated]
foreach iterm $gated_inputs {
    $iterm connect $net
}
proc centre_of {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}
# The trunk's own chain, from the clock port, sets the slices' arrival to the clock reference.
set chain_places [dict create]
dict set register_nets trunk $trunk_source
set chain_sources [dict create west_gated $clock_net trunk $clock_net]
set strip_low [expr {[[$block getCoreArea] yMin] + 10 * $micron}]
set strip_high [expr {[[$block getCoreArea] yMax] - 10 * $micron}]
dict set chain_places trunk [list [expr {8 * $micron}] $spine_middle y $strip_low $strip_high]
dict set chain_places west_gated [list [expr {12 * $micron}] $spine_middle y $strip_low $strip_high]
dict for {group sinks} $group_sinks {
    set net [register_net $group]
    foreach iterm $sinks {
        $iterm connect $net
    }
    if {$group eq "west_free"} {
        dict set chain_sources $group $clock_net
        dict set chain_places $group [list [expr {16 * $micron}] $spine_middle y $strip_low $strip_high]
        continue
    }
    # A column's chains stand in the spine below the middle of their registers, since the edge
    # gaps are full of port buffers.
    lassign [split $group _] column place
    dict set chain_sources $group [lindex $tap_nets $column]
    set chain_x [expr {max([lindex [centre_of $sinks] 0], $strip_end + 2 * $micron) + [lsearch {spine north south} $place] * 14 * $micron \
                           + [string match *_credit $group] * 7 * $micron}]
    dict set chain_places $group [list $chain_x [expr {$spine_middle + 1080 * ([lsearch {spine north south} $place] - 1)}] x \
                                      [expr {$strip_end + 2 * $micron}] [expr {[[$block getCoreArea] xMax] - 10 * $micron}]]
}

set chains [dict create]
proc set_delay_chain {group length} {
    global chains chain_sources chain_places register_nets clock_buffers micron
    if {[string match west* $group] || $group eq "trunk"} {
        set master $::clock_west_delay_buffer
        set pitch $::clock_west_delay_pitch
    } else {
        set master $::clock_delay_buffer
        set pitch $::clock_delay_pitch
    }
    if {[dict exists $chains $group]} {
        foreach inst [dict get $chains $group] {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne [dict get $register_nets $group]} {
                odb::dbNet_destroy $output
            }
        }
    }
    set net [dict get $chain_sources $group]
    lassign [dict get $chain_places $group] x0 y0 axis low high
    set insts {}
    for {set index 0} {$index < $length} {incr index} {
        # along the axis at the chain pitch, turning back at the bounds
        set start [expr {$axis eq "x" ? $x0 : $y0}]
        set travel [expr {$start - $low + $index * $pitch * $micron}]
        set span [expr {$high - $low}]
        set turns [expr {int($travel / $span)}]
        set rest [expr {$travel - $turns * $span}]
        set along [expr {$turns % 2 ? $high - $rest : $low + $rest}]
        if {$axis eq "x"} {
            set x $along
            set y [expr {$y0 + $turns * 540}]
        } else {
            set x [expr {$x0 + $turns * 1500}]
            set y $along
        }
        if {$index == $length - 1} {
            if {$group eq "west_free"} {
                set loads [lmap iterm [[dict get $register_nets $group] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
                lassign [centre_of $loads] x y
            }
            set net [clock_buffer $clock_buffers clock_delay $net $x $y [dict get $register_nets $group]]
        } else {
            set net [clock_buffer $master clock_delay $net $x $y]
        }
        set inst [[$net getFirstOutput] getInst]
        place_fixed $inst $x $y
        lappend insts $inst
    }
    dict set chains $group $insts
}

# Trees of the groups, behind their first chains. Each is cut into compact groups of at most
# 16 registers at the median of the longer side, level by level, with a buffer at each group's
# centre. The tree builder, given these nets, put their buffers by the trunk's centre, 260 um
# from the registers.
proc clock_cluster_tree {root fanout {levels 0} {upper_fanout 0}} {
    global block clock_buffers
    set level 0
    while {$levels == 0 || $level < $levels} {
        incr level
        if {$level > 1 && $upper_fanout > 0} {
            set fanout $upper_fanout
        }
        set loads {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $iterm $x $y]
            }
        }
        if {[llength $loads] <= $fanout} break
        foreach group [top_scan_split $loads $fanout] {
            set iterms [lmap load $group { lindex $load 0 }]
            lassign [centre_of $iterms] x y
            set net [odb::dbNet_create $block [$block makeNewNetName [$root getName]_tree]]
            $net setSigType CLOCK
            foreach iterm $iterms {
                $iterm connect $net
            }
            clock_buffer $clock_buffers clock_tree $root $x $y $net
        }
    }
}
set lengths [dict create]
foreach group [dict keys $register_nets] {
    dict set lengths $group [expr {$group eq "trunk" ? 1 : ([string match west* $group] ? 20 : 6)}]
    set_delay_chain $group [dict get $lengths $group]
}
# A credit station of a small group gets a buffer of its own beside it: the few of a group stand
# far apart along their edge, and driven from one net their clock pins' slew reached 274 ps.
# The west strip's free registers stand along its whole height. Their tree has buffers of four
# at the upper levels, and their chain ends at its centre, since one net from the chain's end to
# all leaf buffers put 47 ps between its registers.
foreach group [dict keys $group_sinks] {
    if {[llength [dict get $group_sinks $group]] <= 8} {
        clock_cluster_tree [dict get $register_nets $group] 1 1
    } elseif {$group eq "west_free"} {
        clock_cluster_tree [dict get $register_nets $group] 16 0 4
    } else {
        clock_cluster_tree [dict get $register_nets $group] 16
    }
}

# A credit group in an edge gap was fed from its chain's end in the spine over one net, 340 um to
# the stations of column 1 at six slices. Its 70 ps of wire grew not at all from the fast corner to
# the slow one, which left the stations too little delay to make up at the slow corner for their
# trim to meet every corner, and it moved by up to 7 ps with the nets routed beside it. A buffer
# among the group's leaf buffers in the gap now drives them.
foreach group [dict keys $group_sinks] {
    if {![regexp {^\d+_(north|south)_credit$} $group]} continue
    set net [dict get $register_nets $group]
    set leaves [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    lassign [centre_of $leaves] x y
    set gap_net [odb::dbNet_create $block [$block makeNewNetName ${group}_gap]]
    $gap_net setSigType CLOCK
    foreach iterm $leaves {
        $iterm disconnect
        $iterm connect $gap_net
    }
    clock_buffer $clock_buffers clock_gap $net $x $y $gap_net
    place_fixed [[$gap_net getFirstOutput] getInst] $x $y
}

# Mean register arrival of each group and its slices' internal register arrival, at the slow
# corner. Registers that no group lists are the clock gates' registers.
proc report_clock_groups {{corner slow}} {
    global members
    set internal {}
    foreach slice [slice_instances] {
        lappend internal [slice_register_arrival $slice $corner]
    }
    set arrivals [dict create]
    foreach pin [reference_registers] {
        set name [get_full_name $pin]
        set group [expr {[dict exists $members $name] ? [dict get $members $name] : "west_gated"}]
        dict lappend arrivals $group [clock_arrival $pin $corner]
    }
    set groups {}
    dict for {group times} $arrivals {
        if {[string match west* $group]} {
            set target [expr {[tcl::mathop::+ {*}$internal] / [llength $internal]}]
        } else {
            set column [lindex [split $group _] 0]
            set target [expr {([lindex $internal $column] + [lindex $internal [expr {$column + $::columns}]]) / 2}]
        }
        dict set groups $group [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $target \
                                    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    return $groups
}

# Chains are set on globally routed wires: the placement's estimate put the long clock nets to
# the edge gaps up to 160 ps late, where M7 over the slices takes them straight.
proc settle_clock {} {
    detailed_placement
    route_globally -allow_congestion
    estimate_parasitics -global_routing
    read_constraints
}

# The trunk's chain at the clock port brings the slices' registers, and every group's target with
# them, to the configuration's clock reference. It is set once, ahead of the groups' rounds, at the
# slow corner on the estimate with the trunk's routed shift, in whole stages of the west strip's
# chain, so that the slices come early by less than one stage. The trim on the routed wires makes
# up the rest at every corner.
settle_clock
set trunk_offset [expr {[slices_register_mean slow] + [dict get $clock_routed_shift trunk] - [dict get $clock_target slow]}]
set west_chain [dict get $chains west_gated]
set trunk_stage [expr {([clock_arrival [get_pins [[lindex $west_chain end] getName]/Y] slow] \
                        - [clock_arrival [get_pins [[lindex $west_chain 0] getName]/A] slow]) / [llength $west_chain]}]
dict set lengths trunk [expr {max(1, [dict get $lengths trunk] - int(ceil($trunk_offset / $trunk_stage)))}]
set_delay_chain trunk [dict get $lengths trunk]
puts [format "clock: trunk chain of %d, the slices %+.1f ps from the target %.1f ps before, %.1f ps a stage" \
          [dict get $lengths trunk] $trunk_offset [dict get $clock_target slow] $trunk_stage]

# Each round sets every chain from the last round's figures.
# The groups' trees and the slices' own scale apart between the corners, so each chain is set
# on the slow corner, where setup binds, and the fast corner is left to hold repair. The global
# route's estimate misses the routed clock by a shift of its own for each strip and column (see
# setup), which is added to the offset. The second round lengthens every chain by two buffers to
# measure the delay of one, the later rounds move each chain by the buffers its offset asks for,
# and each group keeps the length of its own best round.
set best [dict create]
set slopes [dict create]
for {set round 0} {$round < 6} {incr round} {
    dict for {group length} $lengths {
        if {$round > 0} {
            set_delay_chain $group $length
        }
    }
    settle_clock
    set groups [report_clock_groups]
    set fast_groups [report_clock_groups fast]
    set next $lengths
    dict for {group figures} $groups {
        lassign $figures mean target low high count
        lassign [dict get $fast_groups $group] fast_mean fast_target
        set shift [dict get $clock_routed_shift [expr {[dict exists $clock_routed_shift $group] ? $group : [string index $group 0]}]]
        set shift [expr {$shift + ([string match *_credit $group] ? $clock_credit_lead : ([string match west* $group] ? $clock_west_lead : $clock_group_lead))}]
        set offset [expr {$mean - $target + $shift}]
        set length [dict get $lengths $group]
        if {![dict exists $best $group] || abs($offset) < [lindex [dict get $best $group] 0]} {
            dict set best $group [list [expr {abs($offset)}] $length]
        }
        puts [format "clock: round %d, %-10s chain of %2d, %4d registers %+6.1f ps from their slices (%+.1f to %+.1f), %+6.1f at the fast corner" \
                  $round $group $length $count [expr {$mean - $target}] [expr {$low - $target}] [expr {$high - $target}] [expr {$fast_mean - $fast_target}]]
        if {$round == 0} {
            dict set next $group [expr {$length + 2}]
        } else {
            if {$round == 1} {
                dict set slopes $group [expr {max(5.0, ($offset - [dict get $first_offsets $group]) / 2.0)}]
            }
            set slope [dict get $slopes $group]
            if {abs($offset) > $slope / 2} {
                dict set next $group [expr {max(1, $length - round($offset / $slope))}]
            }
        }
        dict set first_offsets $group $offset
    }
    if {$round > 0 && $next eq $lengths} break
    set lengths $next
}
set best_lengths [dict map {group entry} $best { lindex $entry 1 }]
set best_score [tcl::mathfunc::max {*}[dict values [dict map {group entry} $best { lindex $entry 0 }]]]
if {$lengths ne $best_lengths} {
    dict for {group length} $best_lengths {
        set_delay_chain $group $length
    }
    settle_clock
}
puts [format "clock: chains %s, worst group %.1f ps from its slices at the slow corner once routed" $best_lengths $best_score]

# A first trim of the credit stations on the global route's estimate, so that repair sees them
# near the mean. The trim on the routed wires sets them again.
trim_credit_clocks $reports/4_cts_clock_trim.rpt

# scan chains of the top's own registers by clock branch
set top_chain [expr {8 * [llength $slices]}]
lassign [top_scan_restitch SDFH* $top_chain 2 $build/sbc_top.scan_chains.tsv fast $strip_end] lengths branches removed wire
puts [format "clock: top chains %d and %d of %s flops restitched over %d clock branches, %d link buffers taken out, %.0f um of links" \
          $top_chain [expr {$top_chain + 1}] [join $lengths { and }] $branches $removed $wire]

# Repair against the tree, slow and fast corners loaded. Hold waits for the routed wires (see the
# ECO).
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect

# reports
route_globally -allow_congestion
estimate_parasitics -global_routing
report_clock_levels 4_cts
report_design_area
report_stage_timing 4_cts
report_check_types -violators > $reports/4_cts_electrical.rpt

save_stage 4_cts
