# Opening and saving stage databases

proc read_constraints {} {
    read_sdc $::env(SLICE_FUNC_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc set_layers {} {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_routing_layer-$::max_routing_layer
}

proc open_stage {name} {
    read_db [file join $::build $name.odb]
    read_constraints
    set_layers
}

proc save_stage {name} {
    write_db [file join $::build $name.odb]
    write_def [file join $::build $name.def]
}

# Worst and total negative slack at setup, and worst hold, in ps
proc report_stage_timing {name} {
    set file [file join $::reports $name.timing.rpt]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $file
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]
    puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name $wns $tns $hold]
    return [list $wns $tns $hold]
}
