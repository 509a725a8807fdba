# sbc_top credit-station clock trim on the routed database, read on extracted wires at every
# corner, once the chains' stage has routed the scan links beside the stations' clock wires
set timing_corners {slow typical fast}
source flow/sbc_top/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_3_chains.odb $build/5_3_chains.rcx.spef

eco_begin
trim_credit_clocks $reports/5_3_clock_trim.rpt reference
eco_end 5_3_clock
