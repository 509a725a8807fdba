# sbc_top reports of a routed stage on its extracted wires
set timing_corners {slow typical fast}
source flow/sbc_top/setup.tcl
set ::clock_tree_built 1
set stage $::env(TOP_REPORT_STAGE)
load_stage $build/$stage.odb $build/$stage.rcx.spef

report_clock_levels $stage
report_design_area
report_stage_timing $stage
report_check_types -violators > $reports/${stage}_electrical.rpt

# Each group's chain split into its cells' and its wires' delay, and the tree below the chain, at
# every corner, with the growth of each from the fast corner to the slow one
set block [ord::get_db_block]
set file [open $reports/${stage}_clock_chains.rpt w]
puts $file [format "%-10s %-6s %6s %10s %10s %10s %7s" group part stages slow typical fast growth]
foreach net [$block getNets] {
    if {![regexp {^clock_registers_(.*)$} [$net getName] -> group] || [string match *_credit $group]} continue
    set chain {}
    set source $net
    while {[set driver [$source getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set chain [linsert $chain 0 [string map {\\ {}} [[$driver getInst] getName]]]
        set source [[[$driver getInst] findITerm A] getNet]
        if {[llength [$source getITerms]] > 2} break
    }
    set registers [mean_arrivals [clock_sinks $net]]
    set parts [dict create cells {} wires {} tree {}]
    foreach corner $timing_corners {
        set cells 0.0
        set wires 0.0
        foreach name $chain next [lrange $chain 1 end] {
            set output [clock_arrival [get_pins $name/Y] $corner]
            set cells [expr {$cells + $output - [clock_arrival [get_pins $name/A] $corner]}]
            if {$next ne ""} {
                set wires [expr {$wires + [clock_arrival [get_pins $next/A] $corner] - $output}]
            }
        }
        set tree [expr {[dict get $registers $corner] - $output}]
        dict lappend parts cells $cells
        dict lappend parts wires $wires
        dict lappend parts tree $tree
    }
    dict for {part times} $parts {
        lassign $times slow typical fast
        puts $file [format "%-10s %-6s %6d %10.1f %10.1f %10.1f %7.3f" $group $part [llength $chain] $slow $typical $fast \
                        [expr {$fast > 0 ? $slow / $fast : 0.0}]]
    }
}
close $file

# The slice pads the inputs that die pins feed for hold from the least delay that a die-pin
# buffer and its wire put before the slice pin, which its constraints give as the minimum input
# delay of those pins. Each such path is held to it at the fast corner, and a shorter one stops
# the stage.
set channel [open $::env(SLICE_FUNC_SDC)]
set slice_constraints [read $channel]
close $channel
set die_pin_delay {}
foreach group {north_inputs south_inputs} {
    set pattern [format {^set_input_delay \{\*\}\$outside -min (\S+) \$%s$} $group]
    if {![regexp -line $pattern $slice_constraints -> delay]} {
        error "report: $::env(SLICE_FUNC_SDC) gives \$$group no minimum delay"
    }
    lappend die_pin_delay $delay
}
set die_pin_delay [tcl::mathfunc::max {*}$die_pin_delay]
set file [open $reports/${stage}_die_pin_delay.rpt w]
set shortest {}
set short 0
set count 0
set unread {}
foreach port [get_ports -filter "direction == input" {n_st_valid* n_st_data* n_st_be* n_st_hdr* s_ld_valid* s_ld_data* s_ld_hdr*}] {
    set path [lindex [find_timing_paths -path_delay min -scenes fast -from $port] 0]
    # The slice reads no bit of the store header's ignored field (bits 37 to 47 of each slice's
    # 48), so those pins alone have no hold check.
    if {$path eq ""} {
        if {![regexp {^n_st_hdr\[(\d+)\]$} [get_full_name $port] -> bit] || $bit % 48 < 37} {
            error "report: [get_full_name $port] has no path to a slice pin"
        }
        lappend unread [get_full_name $port]
        continue
    }
    set points [get_property $path points]
    set end [get_property [lindex $points end] pin]
    if {[get_property [get_cells -of_objects $end] ref_name] ne "sbc_slice"} {
        error "report: [get_full_name $port] ends at [get_full_name $end], not at a slice pin"
    }
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    incr count
    if {$shortest eq {} || $delay < [lindex $shortest 0]} {
        set shortest [list $delay [get_full_name $port] [get_full_name $end]]
    }
    if {$delay < $die_pin_delay} {
        puts $file [format "short: %s to %s, %.1f ps" [get_full_name $port] [get_full_name $end] $delay]
        incr short
    }
}
puts $file [format "%d die-pin inputs to slice pins at the fast corner: shortest %.1f ps (%s to %s), budget %s ps, %d short" \
                $count {*}$shortest $die_pin_delay $short]
puts $file "[llength $unread] die-pin inputs without a hold check in the slice: [lsort -dictionary $unread]"
close $file
if {$short} {
    error "report: $short die-pin inputs reach their slice pin in less than the slice's $die_pin_delay ps"
}
