# Slice ECO on the routed database: the last hold, slew and setup misses, read on extracted
# wires, are repaired in place and only the touched nets are routed again

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage 5_2_route
set block [ord::get_db_block]

read_spef [file join $build 5_2_route.spef]
lassign [report_stage_timing 5_3_eco_before] wns tns hold
report_check_types -violators > [file join $reports 5_3_eco_before.electrical.rpt]

# Cells that stand keep their places, so the legalizer moves only new and resized ones.
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend standing $inst
    }
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [eco_net_pins $net]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $standing {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}

# The wires of every net whose pins changed or moved are taken up and routed again.
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [eco_net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc [file join $reports 5_3_eco.drc.rpt] -droute_end_iter 64 -verbose 1

save_stage 5_3_eco

# reports on the new wires
read_extracted 5_3_eco
report_stage_timing 5_3_eco
report_clock_tree 5_3_eco
report_check_types -violators > [file join $reports 5_3_eco.electrical.rpt]
report_design_area
