# Slice global route on M2 to M6, repair against the routed wires, and the conditions for
# detailed routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]

set ::clock_tree_built 1
open_stage 4_cts

set congestion_report [file join $reports 5_1_grt.congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose

# repair against the global routes; hold waits for the extracted wires
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_first
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose -report_file_name [file join $reports 5_1_grt.placement.rpt]
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion_report

# reports
estimate_parasitics -global_routing
lassign [report_stage_timing 5_1_grt] wns tns hold
report_clock_tree 5_1_grt
report_check_types -violators > [file join $reports 5_1_grt.electrical.rpt]
report_design_area
report_cell_usage > [file join $reports 5_1_grt.cells.rpt]

save_stage 5_1_grt

# Detailed routing starts only from a route without overflow and with setup nearly met.
check_global_route $wns $grt_wns_floor
