# Slice detailed route

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage 5_1_grt

detailed_route -output_drc [file join $reports 5_2_route.drc.rpt] -droute_end_iter 64 -verbose 1
save_stage 5_2_route

# reports on extracted wires
read_extracted 5_2_route
report_stage_timing 5_2_route
report_clock_tree 5_2_route
report_check_types -violators > [file join $reports 5_2_route.electrical.rpt]
report_design_area
