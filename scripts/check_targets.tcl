# Figures of one level's layout database for the target checks, written as name and value lines
# to CHECK_OUT: CHECK_LEVEL (floorplan, slice or top), CHECK_DEF, CHECK_LEFS, and for the timed
# levels CHECK_LIBS, CHECK_SDC and CHECK_SPEF (empty for wires estimated from placement).
set level $::env(CHECK_LEVEL)
set out [open $::env(CHECK_OUT).new w]
puts $out "source\t$::env(CHECK_DEF)"

proc figure {name value} {
    puts $::out "$name\t$value"
}

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight]}
}

proc physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]
          || [string match TAPCELL* [$master getName]]}
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
if {$level ne "floorplan"} {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# starting utilization: cells, taps and SRAMs over the core, as the floorplan placed them
if {$level eq "floorplan"} {
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    set used 0.0
    foreach inst [$block getInsts] {
        set used [expr {$used + [master_area [$inst getMaster]] / $dbu / $dbu}]
    }
    figure core_area_um2 [format %.2f $core_area]
    figure used_area_um2 [format %.2f $used]
    figure start_utilization_pct [format %.3f [expr {100.0 * $used / $core_area}]]
    close $out
    file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
    exit 0
}

# Vt mix of the level's own logic cells
set logic 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    incr logic
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
figure logic_cells $logic
figure slvt_cells $slvt

# outline and channels between the slices
if {$level eq "top"} {
    set die [$block getDieArea]
    figure die_width_um [format %.3f [expr {[$die dx] / $dbu}]]
    figure die_height_um [format %.3f [expr {[$die dy] / $dbu}]]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    figure slice_instances [llength $boxes]

    # A channel is the gap between two slices that face each other over their shared span.
    set channels {}
    foreach a $boxes {
        lassign $a name_a ax0 ay0 ax1 ay1
        foreach b $boxes {
            lassign $b name_b bx0 by0 bx1 by1
            if {$name_a eq $name_b} continue
            if {$bx0 >= $ax1 && min($ay1, $by1) > max($ay0, $by0)} {
                set nearest 1
                foreach c $boxes {
                    lassign $c name_c cx0 cy0 cx1 cy1
                    if {$cx0 >= $ax1 && $cx1 <= $bx0 && min($ay1, $cy1) > max($ay0, $cy0)} { set nearest 0 }
                }
                if {$nearest} { lappend channels [list $name_a $name_b [expr {($bx0 - $ax1) / $dbu}]] }
            }
            if {$by0 >= $ay1 && min($ax1, $bx1) > max($ax0, $bx0)} {
                set nearest 1
                foreach c $boxes {
                    lassign $c name_c cx0 cy0 cx1 cy1
                    if {$cy0 >= $ay1 && $cy1 <= $by0 && min($ax1, $cx1) > max($ax0, $cx0)} { set nearest 0 }
                }
                if {$nearest} { lappend channels [list $name_a $name_b [expr {($by0 - $ay1) / $dbu}]] }
            }
        }
    }
    foreach channel $channels {
        lassign $channel name_a name_b width
        figure channel_um "$name_a $name_b [format %.3f $width]"
    }
}

# Clock arrival at every register clock pin, midway between the early and late arrival of the
# rising edge, with propagated clocks on the database's tree
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

set block_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend block_masters [[$inst getMaster] getName]
    }
}
set registers {}
set slice_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $block_masters} {
        lappend slice_clocks $pin
    } else {
        dict set registers [get_full_name $cell] [arrival $pin]
    }
}
figure registers [dict size $registers]

# The clock's arrival at the first cells behind its port, which the driving cell of the block's
# constraints adds to every register and which a block does not see at the top
set clock_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
figure clock_port_arrival_ps [format %.2f [tcl::mathfunc::min {*}[lmap pin $clock_loads { arrival $pin }]]]
foreach pin $slice_clocks {
    figure slice_clock_ps "[get_full_name [get_cells -of_objects $pin]] [format %.2f [arrival $pin]]"
}

# Registers on port paths: those that data ports reach in one stage or that drive them. Credit,
# configuration, reset and scan pins of a slice lead to the top's stations, not to the die's pins.
set port_registers {}
set data_ports [get_ports -quiet {n_* s_*}]
if {$level eq "slice"} {
    set data_ports [get_ports -quiet -filter "full_name !~ *credit*" {n_* s_*}]
}
foreach port $data_ports {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 64 -endpoint_path_count 1]
        set end endpoint
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 64 -endpoint_path_count 1]
        set end startpoint
    }
    foreach path $paths {
        if {[catch {get_full_name [get_cells -of_objects [get_property $path $end]]} name]} continue
        if {[dict exists $registers $name]} {
            dict set port_registers $name 1
        }
    }
}
figure port_registers [dict size $port_registers]

set arrivals [dict values $registers]
if {[llength $arrivals] > 0} {
    figure register_arrival_mean_ps [format %.2f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    figure register_arrival_min_ps [format %.2f [tcl::mathfunc::min {*}$arrivals]]
    figure register_arrival_max_ps [format %.2f [tcl::mathfunc::max {*}$arrivals]]
    set order [lsort -real -stride 2 -index 1 $registers]
    figure register_earliest "[lindex $order 0] [format %.2f [lindex $order 1]]"
    figure register_latest "[lindex $order end-1] [format %.2f [lindex $order end]]"
}

# arrival by the register's first name part, for the diagnosis of a miss
set groups [dict create]
dict for {name time} $registers {
    regexp {^[^./\\\[]+} $name group
    dict lappend groups $group $time
}
dict for {group times} $groups {
    figure register_group_ps [format "%s %d %.2f %.2f %.2f" $group [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set port_arrivals {}
foreach name [dict keys $port_registers] {
    lappend port_arrivals [dict get $registers $name]
}
if {[llength $port_arrivals] > 0} {
    figure port_register_arrival_min_ps [format %.2f [tcl::mathfunc::min {*}$port_arrivals]]
    figure port_register_arrival_max_ps [format %.2f [tcl::mathfunc::max {*}$port_arrivals]]
}

close $out
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
exit 0
