# Hold cell classes and the repeater paths that they are judged by, for the hold cell and
# breakdown reports

# physical cells, which count neither as placed cells nor in the area
proc physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]
          || [string match TAPCELL* [$master getName]]}
}

# A repeater is a cell with one signal input and one signal output (buffer, inverter, delay cell).
# Paths are followed through repeaters to the pins where they start and end.
proc repeater {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $::repeaters $name]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            switch [$mterm getIoType] {
                INPUT { incr inputs }
                OUTPUT { incr outputs }
            }
        }
        dict set ::repeaters $name [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
    }
    dict get $::repeaters $name
}
set repeaters {}

proc signal_pin {inst io} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io} { return $iterm }
    }
    error "hold cells: [$inst getName] has no $io pin"
}

# load pins beyond a repeater, as {instance pin} pairs, and {port name} for output ports
proc path_ends {inst} {
    set ends {}
    set nets [list [[signal_pin $inst OUTPUT] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[repeater $load]} {
                    lappend next [[signal_pin $load OUTPUT] getNet]
                } else {
                    lappend ends [list $load [[$iterm getMTerm] getName]]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend ends [list port [$bterm getName]]
            }
        }
        set nets $next
    }
    return $ends
}

# the input port behind a repeater, or an empty string
proc path_start {inst} {
    set seen 0
    while {[repeater $inst] && $seen < 1000} {
        set net [[signal_pin $inst INPUT] getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        incr seen
    }
    return ""
}

# First class that fits, in this order: scan link (a path into a scan flop's SI pin, or into a
# hardened block's scan input), port input, SRAM input, input of another hardened block, other.
proc hold_class {inst} {
    set ends [path_ends $inst]
    foreach end $ends {
        lassign $end load pin
        if {$load eq "port"} continue
        if {$pin eq "SI" || ([[$load getMaster] isBlock] && [string match scan_in* $pin])} { return scan_link }
    }
    if {[path_start $inst] ne ""} { return port_input }
    foreach end $ends {
        lassign $end load pin
        if {$load ne "port" && [[$load getMaster] isBlock]} {
            return [expr {[string match fakeram* [[$load getMaster] getName]] ? "sram_input" : "block_input"}]
        }
    }
    return other
}
