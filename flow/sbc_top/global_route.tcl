# sbc_top global route on M2 to M7, repair against the routed wires, and the condition for
# detailed routing
source flow/sbc_top/setup.tcl
set ::clock_tree_built 1
load_stage $build/4_cts.odb

route_globally -congestion_report_file $reports/5_1_congestion.rpt -verbose

# setup repair against the global routes, slow and fast corners loaded, with the port delays'
# reference register chosen on them
estimate_parasitics -global_routing
read_constraints
report_stage_timing 5_1_grt_first
# No electrical repair here: on the routed estimate it strung some 16 buffers along each far scan
# wire and cost 80 ps; the placement's repair holds. Hold waits for the routed wires.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
puts "global route: [hold_new_cells] new cells held to their strips"
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/5_1_congestion.rpt

# reports
estimate_parasitics -global_routing
report_clock_levels 5_1_grt
report_design_area
report_stage_timing 5_1_grt
report_check_types -violators > $reports/5_1_grt_electrical.rpt

save_stage 5_1_grt
write_verilog -remove_cells $tap_cell $build/5_1_grt.v

# Detailed routing starts only from setup nearly met.
set wns [sta::worst_slack -max]
puts [format "global route: no overflow, setup WNS %.1f ps" $wns]
if {$wns < $grt_wns_floor} {
    error [format "global route: setup WNS %.1f ps is under the floor of %.1f ps for detailed routing" $wns $grt_wns_floor]
}
