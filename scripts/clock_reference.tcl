# Clock reference of the port budgets, as sign-off takes it: the mean arrival of the rising clock
# edge at a level's registers, each register's arrival midway between its early and late one, read
# at one corner. The top's flow, flat timing and the target checks all take it from here.

# A report's text. The timer's own reports bypass Tcl's output in some of the tools, so the text is
# taken from the timer.
proc report_text {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# Arrival of the rising clock edge at a pin, midway between early and late, in ps, or an empty
# string where the clock does not rise at the pin. A session with several corners names the one to
# read.
proc rising_arrival {pin {corner ""}} {
    set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
    set text [report_text report_arrival {*}$scene -digits 3 $pin]
    if {![regexp {\(clk [\^v]\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc clock_arrival {pin {corner ""}} {
    set time [rising_arrival $pin $corner]
    if {$time eq ""} {
        error "clock reference: no rising clock arrival at [get_full_name $pin][expr {$corner eq "" ? "" : " at the $corner corner"}]"
    }
    return $time
}

# Clock pins of the registers that the mean counts: the edge-triggered registers of the rising clock.
# SRAMs, hardened blocks and clock gates are no registers of the mean, and neither is a register
# inside one of the hierarchical instances named in skip (the slices of a flat netlist).
proc reference_registers {{skip {}}} {
    set pins {}
    foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        set name [get_full_name $cell]
        set inside 0
        foreach instance $skip {
            if {[string first $instance/ $name] == 0} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "clock reference: no register"
    }
    return $pins
}

# {mean least greatest} of the pins' arrivals at one corner, in ps
proc arrival_spread {pins {corner ""}} {
    if {![llength $pins]} {
        error "clock reference: no register"
    }
    set times [lmap pin $pins { clock_arrival $pin $corner }]
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc clock_reference {pins {corner ""}} {
    lindex [arrival_spread $pins $corner] 0
}

# The register nearest the mean at every corner given, which the port delays take as their
# reference pin, and the first by name of two equally near. Returns the pin and its greatest offset
# from the mean over the corners.
proc reference_register {pins {corners {""}}} {
    set worst [lrepeat [llength $pins] 0.0]
    foreach corner $corners {
        set times [lmap pin $pins { clock_arrival $pin $corner }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst [lmap offset $worst time $times { expr {max($offset, abs($time - $mean))} }]
    }
    set ranked [lmap pin $pins offset $worst { list $offset [get_full_name $pin] $pin }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin
    list $pin $offset
}

# Greatest rising slew at a pin at one corner, in ps
proc clock_slew {pin {corner ""}} {
    set scene [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    set text [report_text report_slews {*}$scene -digits 3 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> least greatest]} {
        error "clock reference: no rising slew at [get_full_name $pin]"
    }
    return $greatest
}

# A hardened block's clock tree insertion from its timing model at a slew, midway between the
# model's shortest and longest clock tree path. The model keeps no mean of its registers, so this
# midpoint stands for it. On release 1.0's slice it lay 0.8 ps (fast) to 1.7 ps (slow) above the
# slice's own mean.
proc model_insertion {library slew} {
    if {![info exists ::clock_reference_models($library)]} {
        set channel [open $library]
        set ::clock_reference_models($library) [read $channel]
        close $channel
    }
    set text $::clock_reference_models($library)
    set clock_pin [string range $text [string first {pin("clk")} $text] end]
    set sum 0.0
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set arc [string range $clock_pin [string first "timing_type : $type" $clock_pin] end]
        if {![regexp {cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $arc -> template values] ||
            ![regexp "lu_table_template\\($template\\) \\{\[^\\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
            error "clock reference: no $type arc in $library"
        }
        set index [split $index ,]
        set values [split $values ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            set upper [lindex $index $i]
            if {$slew <= $upper} {
                set lower [lindex $index $i-1]
                set fraction [expr {($slew - $lower) / ($upper - $lower)}]
                set value [expr {[lindex $values $i-1] + $fraction * ([lindex $values $i] - [lindex $values $i-1])}]
                break
            }
        }
        set sum [expr {$sum + $value}]
    }
    expr {$sum / 2.0}
}

# Arrival at a hardened block's registers through its timing model: the arrival at its clock pin
# plus the model's insertion at the pin's own slew, both at one corner. Returns {registers pin slew
# insertion}. The model puts the whole capacitance of the block's clock wire on its pin, where the
# wire's resistance hides part of it from the driver, so on release 1.0's layouts the pin's driver
# read 1.3 ps (fast) to 1.6 ps (slow) late against flat timing, which measures the registers
# themselves.
proc block_register_arrival {pin corner library} {
    set at_pin [clock_arrival $pin $corner]
    set slew [clock_slew $pin $corner]
    set insertion [model_insertion $library $slew]
    list [expr {$at_pin + $insertion}] $at_pin $slew $insertion
}
