# sbc_top global routing: congestion of the far-row crossing and the edge gaps
source flow/sbc_top/setup.tcl
load_stage $build/3_place.odb

# The slices' own wiring takes M1 to M6 under them, which their abstract blocks. Over the slices
# the top has only M7, so the router sees the crossing as it is.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.10
global_route -congestion_report_file $reports/5_1_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# reports
report_stage_timing 5_1_grt

write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def
