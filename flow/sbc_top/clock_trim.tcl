# sbc_top clock trim on the routed database, read on extracted wires at both corners
source flow/sbc_top/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_2_route.odb
read_spef $build/5_2_route.rcx.spef

eco_begin
trim_credit_clocks $reports/5_3_clock_trim.rpt
eco_end 5_3_clock
