# sbc_top detailed route, with the parasitics of the routed wires
source flow/sbc_top/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_1_grt.odb

detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
save_stage 5_2_route

# reports on extracted wires
read_extracted 5_2_route
report_clock_levels 5_2_route
report_stage_timing 5_2_route
report_check_types -violators > $reports/5_2_route_electrical.rpt
