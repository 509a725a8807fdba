# sbc_top finish: decap and filler cells in every free site of the top, the final database and
# DEF, and the netlist
source flow/sbc_top/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_5_hold.odb

filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose
save_stage 6_final
write_verilog -remove_cells [concat $decap_cells $filler_cells $tap_cell] $build/6_final.v
