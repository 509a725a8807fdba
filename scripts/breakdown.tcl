# Unit and class of every placed cell of one layout database, a line an instance. Reads
# BREAKDOWN_DB and writes BREAKDOWN_OUT (tab-separated); scripts/breakdown.py sums the lines and
# joins sign-off's power to them.

source [file join [file dirname [info script]] hold_classes.tcl]

read_db $::env(BREAKDOWN_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clock_port [expr {[info exists ::env(BREAKDOWN_CLOCK)] ? $::env(BREAKDOWN_CLOCK) : "clk"}]

# Names that the flow gives the cells it adds. The repair's names are the resizer's own; cells
# that the flow's scripts create themselves come out as inst<N>, whatever name they ask for.
set port_buffer_pattern {^(input|output)[0-9]+$}
set hold_pattern {^hold[0-9]+$}
set repair_pattern {^(rebuffer|load_slew|max_length|max_cap|fanout|split|wire|clone)[0-9]+$}
set remap_pattern {^remap[0-9]+$}
set script_pattern {^inst[0-9]+$}
set synthesized_pattern {^_[0-9]+_$}
# Spare cells, with the tie cells that repair puts behind their inputs under their names, are a
# class and a unit of their own, taken before any other rule.
set spare_pattern {^spare[0-9]{3}_}

proc master_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return [expr {[string match fakeram* $name] ? "macro" : "block"}] }
    if {[string match ICG* $name]} { return gate }
    if {[string match DFF* $name] || [string match SDF* $name]} { return register }
    if {[string match TIE* $name]} { return tie }
    if {[string match INV* $name]} { return inverter }
    return logic
}

# RTL unit of a name that keeps its hierarchy, and its part: the first and the first two levels,
# indices and the register suffix of synthesis dropped
proc name_unit {name {levels 1}} {
    set plain [string map {\\ {}} $name]
    regsub {\$.*$} $plain {} plain
    regsub -all {\[[0-9]+\]} $plain {} plain
    set parts [split $plain .]
    if {[llength $parts] == 1} {
        # a register of the level itself, or a hardened block
        regsub {[0-9]+$} $plain {} plain
        return $plain
    }
    return [join [lrange $parts 0 [expr {$levels - 1}]] .]
}

# instances and their masters
set cells {}
set class {}
set unit {}
set method {}
set part {}
set part_method {}
set clock_gate {}
set excluded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $spare_pattern [$inst getName]]} {
        foreach table {class unit part} {
            dict set $table [$inst getName] spare
        }
        dict set method [$inst getName] name
        dict set part_method [$inst getName] name
        lappend cells $inst
        continue
    }
    if {[physical_only $master]} {
        if {[string match TAPCELL* [$master getName]]} {
            dict set class [$inst getName] tap_tie
            dict set unit [$inst getName] flow
            dict set part [$inst getName] flow
            lappend cells $inst
        } else {
            incr excluded
        }
        continue
    }
    lappend cells $inst
}

# drivers and loads of each instance, over its signal nets
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]
        }
    }
    if {$driver eq ""} continue
    foreach load $loads {
        lappend drivers($load) $driver
        lappend fanout($driver) $load
    }
}

# Clock network: from the clock port through repeaters and clock gates to the clock pins. Each
# register, SRAM and block notes the gate nearest above it, or none.
set nets [list [list [[$block findBTerm $clock_port] getNet] none]]
set tree_cells 0
while {[llength $nets]} {
    set next {}
    foreach item $nets {
        lassign $item net gate
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set kind [master_kind [$inst getMaster]]
            if {$kind eq "gate"} {
                dict set clock_gate $name $gate
                lappend next [list [[signal_pin $inst OUTPUT] getNet] $name]
            } elseif {$kind in {register macro block}} {
                dict set clock_gate $name $gate
            } elseif {[repeater $inst]} {
                dict set class $name clock_tree
                dict set clock_gate $name $gate
                incr tree_cells
                lappend next [list [[signal_pin $inst OUTPUT] getNet] $gate]
            } else {
                error "breakdown: $name ([[$inst getMaster] getName]) on the clock is no repeater or gate"
            }
        }
    }
    set nets $next
}
if {!$tree_cells} { error "breakdown: no clock tree found from port $clock_port" }

# scan enable and scan link nets, for the cells that the scan scripts add
proc on_scan_path {inst} {
    foreach end [path_ends $inst] {
        lassign $end load pin
        if {$load eq "port"} {
            if {[string match scan_out* $pin]} { return 1 }
        } elseif {$pin in {SE SI} || [string match scan_* $pin]} {
            return 1
        }
    }
    return 0
}

# class of each cell, first rule that fits
foreach inst $cells {
    set name [$inst getName]
    if {[dict exists $class $name]} continue
    set master [$inst getMaster]
    set kind [master_kind $master]
    if {$kind in {macro block tie gate register}} {
        dict set class $name [dict get {macro macro block block tie tap_tie gate clock_gate register register} $kind]
    } elseif {[regexp $hold_pattern $name]} {
        dict set class $name hold_[hold_class $inst]
    } elseif {[regexp $port_buffer_pattern $name]} {
        dict set class $name port_buffer
    } elseif {[regexp $repair_pattern $name]} {
        dict set class $name [expr {$kind eq "inverter" ? "repair_inverter" : "repair_buffer"}]
    } elseif {[regexp $remap_pattern $name]} {
        dict set class $name repair_remap
    } elseif {[regexp $script_pattern $name]} {
        dict set class $name [expr {[on_scan_path $inst] ? "scan_buffer" : "flow_repeater"}]
    } elseif {$kind eq "inverter"} {
        dict set class $name inverter
    } else {
        dict set class $name logic
    }
}

# Unit by name where the name keeps the hierarchy. Other cells take the unit of the cells they
# drive, nearest first: synthesized cells that of most of their loads, flow cells only one that
# all their loads share, else flow. Cells that reach no unit take their drivers' in the same way.
set named_units 0
foreach inst $cells {
    set name [$inst getName]
    if {[dict exists $unit $name]} continue
    if {[string first . $name] >= 0 || [dict get $class $name] in {register clock_gate macro block}} {
        dict set unit $name [name_unit $name]
        dict set method $name name
        dict set part $name [name_unit $name 2]
        dict set part_method $name name
        incr named_units
    }
}

# A flow cell whose loads lie in several parts of one unit is put in that unit's shared part.
proc spread {direction unit_name method_name {fallback_name ""}} {
    upvar #0 $unit_name unit $method_name method drivers drivers fanout fanout
    if {$fallback_name ne ""} { upvar #0 $fallback_name fallback }
    set frontier [dict keys $unit]
    while {[llength $frontier]} {
        set votes {}
        foreach name $frontier {
            set from [dict get $unit $name]
            if {$from in {flow spare}} continue
            if {$direction eq "loads"} {
                set neighbours [expr {[info exists drivers($name)] ? $drivers($name) : {}}]
            } else {
                set neighbours [expr {[info exists fanout($name)] ? $fanout($name) : {}}]
            }
            foreach other $neighbours {
                if {[dict exists $unit $other]} continue
                dict incr votes $other\t$from
            }
        }
        set tally {}
        dict for {key count} $votes {
            lassign [split $key \t] other from
            dict lappend tally $other [list $from $count]
        }
        set frontier {}
        dict for {other counts} $tally {
            set counts [lsort -integer -decreasing -index 1 [lsort -index 0 $counts]]
            set synthesized [regexp $::synthesized_pattern $other]
            if {[llength $counts] == 1 || $synthesized} {
                dict set unit $other [lindex $counts 0 0]
                dict set method $other [expr {[llength $counts] == 1 ? $direction : "${direction}_most"}]
            } elseif {$fallback_name ne "" && [dict exists $fallback $other] && [dict get $fallback $other] ne "flow"} {
                dict set unit $other [dict get $fallback $other].shared
                dict set method $other ${direction}_mixed
            } else {
                dict set unit $other flow
                dict set method $other ${direction}_mixed
            }
            lappend frontier $other
        }
    }
}
spread loads unit method
spread drivers unit method
spread loads part part_method unit
spread drivers part part_method unit

# output
set out [open $::env(BREAKDOWN_OUT) w]
puts $out "instance\tmaster\tarea_um2\tunit\tclass\tdetail\tunit_from\tpart"
set counts {}
foreach inst $cells {
    set name [$inst getName]
    set master [$inst getMaster]
    set cell_class [dict get $class $name]
    set cell_unit [expr {[dict exists $unit $name] ? [dict get $unit $name] : "flow"}]
    set from [expr {[dict exists $method $name] ? [dict get $method $name] : "none"}]
    set cell_part [expr {[dict exists $part $name] ? [dict get $part $name] : "flow"}]
    set detail ""
    if {$cell_class eq "inverter"} {
        set driver [[signal_pin $inst INPUT] getNet]
        set source [expr {$driver eq "NULL" ? "NULL" : [$driver getFirstOutput]}]
        if {$source ne "NULL" && [master_kind [[$source getInst] getMaster]] eq "register"} {
            set detail register_output
        }
    } elseif {[dict exists $clock_gate $name]} {
        set detail gate=[dict get $clock_gate $name]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    puts $out [join [list [string map {\\ {}} $name] [$master getName] [format %.4f $area] $cell_unit $cell_class $detail $from $cell_part] \t]
    dict incr counts $cell_class
}
close $out

puts "breakdown: [llength $cells] cells of $::env(BREAKDOWN_DB) ($excluded fill and decap cells left out),\
    $named_units with the unit in their name, $tree_cells on the clock tree"
dict for {cell_class count} $counts {
    puts [format "  %-18s %7d" $cell_class $count]
}
