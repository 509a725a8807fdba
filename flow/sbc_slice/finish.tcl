# Slice finish: decap and filler cells in every free site, the final database and DEF, then the
# netlist, parasitics and the final reports

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]

set ::clock_tree_built 1
open_stage 5_3_eco

# Decap cells fill the gaps, the widest first, and plain fillers close what is left.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose -report_file_name [file join $reports 6_final.placement.rpt]
check_supplies {VDD VSS} [file join $reports 6_final.supplies.rpt]

save_stage 6_final
write_verilog -remove_cells [concat $decap_cells $filler_cells $tap_cell] [file join $build 6_final.v]

# reports on extracted wires
read_extracted 6_final
report_stage_timing 6_final
report_clock_tree 6_final
report_check_types -violators > [file join $reports 6_final.electrical.rpt]
report_design_area
report_cell_usage > [file join $reports 6_final.cells.rpt]
check_constraints [file join $reports 6_final.check_setup.rpt]
