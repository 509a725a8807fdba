# sbc_top detailed route
source flow/sbc_top/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_1_grt.odb

route_in_detail 5_2_route
save_stage 5_2_route
