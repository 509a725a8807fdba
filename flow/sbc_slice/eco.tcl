# Slice ECO on the routed database: the last hold, slew and setup misses, read on extracted
# wires, are repaired in place and only the touched nets are routed again

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage 5_2_route
set block [ord::get_db_block]

read_spef [file join $build 5_2_route.spef]
lassign [report_stage_timing 5_3_eco_before] wns tns hold
report_check_types -violators > [file join $reports 5_3_eco_before.electrical.rpt]

# The pins of every net before a round of repair, and the cells that stand, which keep their
# places, so that the legalizer moves only new and resized ones
proc eco_begin {} {
    set block [ord::get_db_block]
    set ::nets_before [dict create]
    foreach net [$block getNets] {
        dict set ::nets_before [$net getName] [eco_net_pins $net]
    }
    global_route -start_incremental
}

proc eco_standing {} {
    set ::standing {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend ::standing $inst
        }
    }
}

# Legal places for the new cells, and the wires of every net whose pins changed or moved taken up
# and routed again
proc eco_end {} {
    set block [ord::get_db_block]
    foreach inst $::standing {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $::standing {
        $inst setPlacementStatus PLACED
    }
    set touched 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $::nets_before $name] && [dict get $::nets_before $name] eq [eco_net_pins $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "eco: $touched nets to route again"
    global_route -end_incremental
    detailed_route -output_drc [file join $::reports 5_3_eco.drc.rpt] -droute_end_iter 64 -verbose 1
    save_stage 5_3_eco
    read_extracted 5_3_eco
}

eco_begin

# The hold cells that setup repair put in before the route are taken out, and hold is repaired
# below on the extracted wires alone. Hold cells put in against the placement's estimate left
# the SRAMs' write data a median of 45 ps of hold once routed. Repair names each hold cell
# hold<N>.
set early_hold_cells [lmap cell [get_cells -quiet hold*] { expr {[regexp {^hold[0-9]+$} [get_full_name $cell]] ? $cell : [continue]} }]
puts "eco: [llength $early_hold_cells] hold cells from before the route taken out"
if {[llength $early_hold_cells] > 0} {
    remove_buffers $early_hold_cells
}

# Useful skew at the store-in head. Its full flag starts the slice's longest logic, the issue
# choice through the staging lookup, which ends at the clock gates of the head register and the
# staging tags, while the flag's own input has some 50 ps to spare. Where the tree hangs the flag
# on a late leaf, its clock is taken from the net that feeds the leaf, one buffer earlier, as long
# as its input keeps the margin on the extracted wires and its clock stays within half the margin of
# the registers' mean. Both clock nets are routed again below.
proc late_clock {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 1 $pin }
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "eco: no rising clock arrival at [get_full_name $pin]"
    }
    return $late
}
set head_flags [lmap inst [$block getInsts] {
    expr {[regexp {^u_store_rx\.g_class\\?\[0\\?\]\.head_full} [$inst getName]] ? $inst : [continue]}
}]
if {[llength $head_flags] != 1} {
    error "eco: [llength $head_flags] store-in head flags found, where one is due"
}
foreach inst $head_flags {
    set clock_pin [$inst findITerm CLK]
    set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
    set upper [[$leaf findITerm A] getNet]
    set flag_clock [late_clock [get_pins [$inst getName]/CLK]]
    set leaf_clock [late_clock [get_pins [$leaf getName]/A]]
    set input_slack [path_slack max -to [get_pins [$inst getName]/D]]
    set shift [expr {$flag_clock - $leaf_clock}]
    set mean [mean_clock_arrival clk slow]
    if {$input_slack eq "none" || $input_slack - $shift < $skew_margin || $leaf_clock < $mean - $skew_margin / 2.0} {
        puts [format "eco: [$inst getName] stays on [$leaf getName] at %.1f ps, mean %.1f ps (input slack %s ps, %.1f ps earlier one level up)" \
                  $flag_clock $mean $input_slack $shift]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $upper
    puts [format "eco: [$inst getName] taken from [$leaf getName] to [$upper getName], %.1f ps earlier at %.1f ps, mean %.1f ps, input slack was %s ps" \
              $shift $leaf_clock $mean $input_slack]
}

eco_standing
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
# Hold repair can leave a delay cell driving an SRAM's long data wire (26 fF and 490 ps of slew
# at the slow corner behind an HB1), so the electrical repair follows it.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
repair_design
eco_end

# The new wires move hold on the nets that were routed again, by up to 13 ps on the long wires
# to the SRAMs' data pins, so the ends that fell under the margin get further rounds on them.
for {set round 2} {$round <= 4} {incr round} {
    set hold [worst_slack -min]
    puts [format "eco: hold WNS %.1f ps on the new wires" $hold]
    if {$hold >= $eco_hold_margin} break
    eco_begin
    eco_standing
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
    repair_design
    eco_end
}

# reports on the new wires
report_stage_timing 5_3_eco
report_clock_tree 5_3_eco
report_check_types -violators > [file join $reports 5_3_eco.electrical.rpt]
report_design_area
