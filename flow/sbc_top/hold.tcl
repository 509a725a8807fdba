# sbc_top hold round on the ECO's routed wires
source flow/sbc_top/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_4_eco.odb $build/5_4_eco.rcx.spef

report_stage_timing 5_5_hold_before
set hold [sta::worst_slack -min]
puts [format "hold: WNS %.1f ps on the ECO's wires" $hold]

# The ECO repairs hold on the wires of the stage before its own route. Where it took an early hold
# cell out, the end's net kept the old wire's parasitics, and once routed such an end can miss (the
# eight-slice window broadcast into column 0's station by 18 ps at the fast corner). Ends that miss
# here get delay cells up to the margin, and only the touched nets are routed again. Without a
# miss the database stays as it is.
if {$hold < 0} {
    eco_begin
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent 50
    set_dont_use $hold_delay_cells
    eco_end 5_5_hold
} else {
    save_stage 5_5_hold
}
