# Abstract views of the top for the chip: a LEF, and a timing model of one corner a session

set build $::env(TOP_BUILD)
set views $build/views

# abstract, from the final database, in a session without a corner
if {$::env(VIEW_CORNER) eq ""} {
    read_db $build/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views/sbc_top.abstract.lef
    exit
}

# A model written with several corners loaded takes the slow clock-to-output at the fast corner
# too, so each session loads one corner.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
    read_liberty -corner $corner $lib
}

# The model is written from the slices' netlist and wires, not from their models. A slice model
# lumps the wire behind each pin into the pin: the top's clock buffer at a slice was timed into
# 15.5 fF where the slice's wire shields all but 8, and every slice path came 3.5 ps late at the
# slow corner.
read_verilog $build/6_final.v
read_verilog $::env(VIEW_SLICE_NETLIST)
link_design -hier sbc_top

read_spef $build/6_final.rcx.spef
set slices [get_cells -filter "ref_name == sbc_slice" u_slice*]
if {[llength $slices] == 0} {
    error "views: no slice instance in $build/6_final.v"
}
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(VIEW_SLICE_SPEF)
}

# The view's constraints have no driving cell on the clock port, which would count into every
# arc. The model takes up none of the port delays.
set ::clock_tree_built 1
read_sdc $views/sbc_top.views.sdc
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name sbc_top_$corner -cell_name sbc_top $views/sbc_top_$corner.lib
