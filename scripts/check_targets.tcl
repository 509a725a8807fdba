# Figures of one level's layout database for the target checks, written as name and value lines
# to CHECK_OUT: CHECK_LEVEL (floorplan, slice or top), CHECK_DEF, CHECK_LEFS, and for the slice's
# clock CHECK_LIBS, CHECK_SDC and CHECK_SPEF (empty for wires estimated from placement). The top's
# clock is read in flat timing.
source scripts/clock_reference.tcl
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
if {$level eq "slice"} {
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

if {$level eq "top"} {
    close $out
    file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
    exit 0
}

# The slice's clock on its own tree: every register's arrival and their mean, as sign-off takes
# them (scripts/clock_reference.tcl)
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set registers [dict create]
foreach pin [reference_registers] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] [clock_arrival $pin]
}
figure registers [dict size $registers]
set arrivals [dict values $registers]
figure register_arrival_mean_ps [format %.2f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
figure register_arrival_min_ps [format %.2f [tcl::mathfunc::min {*}$arrivals]]
figure register_arrival_max_ps [format %.2f [tcl::mathfunc::max {*}$arrivals]]
set order [lsort -real -stride 2 -index 1 $registers]
figure register_earliest "[lindex $order 0] [format %.2f [lindex $order 1]]"
figure register_latest "[lindex $order end-1] [format %.2f [lindex $order end]]"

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

close $out
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
exit 0
