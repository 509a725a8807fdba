# Opening and saving stage databases

# Behind the tree the constraints see the propagated clock, and the port delays count from the
# registers' mean arrival (see at_mean_arrival in the SDC).
proc read_constraints {} {
    read_sdc $::env(SLICE_FUNC_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use_cells
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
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

# Worst slack in ps of the paths that find_timing_paths selects with the given options
proc path_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "none" }
    format %.1f [get_property [lindex $paths 0] slack]
}

# Register clock latency and skew at each corner
proc report_clock_tree {name} {
    set file [file join $::reports $name.clock.rpt]
    set channel [open $file w]
    foreach corner $::corners {
        puts $channel "corner $corner: mean register arrival [format %.1f [mean_clock_arrival clk $corner]] ps"
    }
    close $channel
    foreach corner $::corners {
        report_clock_latency -scenes $corner -digits 1 >> $file
        report_clock_skew -scenes $corner -digits 1 >> $file
    }
}

# The pins of a net with their places, to find the nets that an ECO touched
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    lsort $pins
}

# Parasitics of the routed wires for the timer, kept as a SPEF beside the stage. Call it after
# save_stage, since extraction drops the router's patches from the database.
proc read_extracted {name} {
    set spef [file join $::build $name.spef]
    extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
}
