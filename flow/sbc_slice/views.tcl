# Abstract views of the slice for the top: a LEF, and a timing model of one corner a session

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
set views [file join $build views]

read_db $::env(VIEW_SOURCE)

# The view's constraints lack the driving cells, which would count into every arc. Behind the
# tree the port delays count from the registers' mean arrival, as in the flow.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
read_sdc [file join $views sbc_slice.views.sdc]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_layers
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# A routed source comes with its extracted wires.
if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name sbc_slice_$corner -cell_name sbc_slice [file join $views sbc_slice_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views sbc_slice.lef]
}
