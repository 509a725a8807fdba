# Flat timing of the top with every slice as its own netlist and parasitics, one mode and one
# corner a session: FLAT_MODE (func or shift), FLAT_CORNER (slow, typical or fast), FLAT_LIBS,
# FLAT_NETLISTS (top first), FLAT_TOP_SPEF (empty before the top is routed), FLAT_SLICE_SPEF,
# FLAT_SDC and FLAT_REPORTS.
# Prints one summary line and exits 1 on any setup or hold violation.
source scripts/clock_reference.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set prefix $reports/$mode.$corner

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design sbc_top

# parasitics: the top's own wires, then each slice's under its instance
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == sbc_slice" u_slice*] { get_full_name $cell }]]
if {[llength $slices] == 0} {
    error "flat timing: no slice instance"
}
if {[info exists ::env(SLICES)] && [llength $slices] != $::env(SLICES)} {
    error "flat timing: [llength $slices] slice instances in the netlist, where the configuration has $::env(SLICES)"
}
# Before the top is routed its own wires are left unannotated, and the summary says so.
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    set top_wires extracted
} else {
    set top_wires "not annotated"
}
foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# The port delays count from the reference that the top's sign-off takes, the mean arrival at the
# top's own registers, with the slices as blocks. Read on the propagated tree, the constraints would
# take the mean of every register here, the slices' too. So they are read before the tree, which
# leaves every port delay on the clock alone, and each delay is then set again from the top's
# register nearest that mean.
set ::clock_tree_built 0
read_sdc $::env(FLAT_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# In the shift mode the kit's clock gates, whose clock arcs hold a condition on their enables, pass
# no rising clock in this timer, so the registers behind them have no rising arrival. They are left
# out of the means, and the clock report counts them.
proc timed {pins} {
    lmap pin $pins { expr {[rising_arrival $pin] eq "" ? [continue] : $pin} }
}
set counted [reference_registers]
set registers [timed $counted]
set top_registers [timed [reference_registers $slices]]
set reference_mean [clock_reference $top_registers]
set reference [lindex [reference_register $top_registers] 0]
set reference_name [get_full_name $reference]

write_sdc -no_timestamp $prefix.read.sdc
set channel [open $prefix.read.sdc]
set port_delays [lsearch -all -inline -regexp [split [read $channel] \n] {^set_(input|output)_delay }]
close $channel
if {![llength $port_delays]} {
    error "flat timing: the constraints set no port delay"
}
set delayed [dict create input {} output {}]
foreach line $port_delays {
    if {![regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{clk\}\] .*\[get_ports \{(.*)\}\]$} $line -> direction port]} {
        error "flat timing: unread port delay: $line"
    }
    dict lappend delayed $direction $port
}
unset_input_delay -clock clk [get_ports [lsort -unique [dict get $delayed input]]]
unset_output_delay -clock clk [get_ports [lsort -unique [dict get $delayed output]]]
foreach line $port_delays {
    set at [string first " \[get_ports " $line]
    eval "[string range $line 0 $at-1] -reference_pin \[get_pins [list $reference_name]\][string range $line $at end]"
}

# every endpoint, then the paths of the far-row crossing: north pins to the south row and south
# pins to the north row, both ways
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $prefix.hold.rpt
set columns [expr {[llength $slices] / 2}]
set crossing [open $prefix.far_row.rpt w]
file delete $prefix.far_row_paths.rpt
foreach slice $slices {
    regexp {(\d+)$} $slice -> index
    set far_edge [expr {$index < $columns ? "s" : "n"}]
    set inputs [get_ports -filter "direction == input" ${far_edge}_*]
    set outputs [get_ports -filter "direction == output" ${far_edge}_*]
    set slice_pins [get_pins $slice/${far_edge}_*]
    foreach delay {max min} {
        foreach {direction ends} [list from $inputs to $outputs] {
            set paths [find_timing_paths -path_delay $delay -$direction $ends -through $slice_pins -group_path_count 1]
            if {[llength $paths]} {
                set slack [get_property [lindex $paths 0] slack]
                puts $crossing [format "%-9s %-4s %-4s die pins %s: worst slack %.1f ps" $slice $delay $direction $far_edge $slack]
            } else {
                puts $crossing [format "%-9s %-4s %-4s die pins %s: no path" $slice $delay $direction $far_edge]
            }
        }
    }
    report_checks -path_delay max -from $inputs -through $slice_pins -format full_clock_expanded >> $prefix.far_row_paths.rpt
    report_checks -path_delay max -through $slice_pins -to $outputs -format full_clock_expanded >> $prefix.far_row_paths.rpt
}
close $crossing

# Worst paths of the stated risks, one line each: across each slice's boundary, from the SRAMs'
# reads and into the SRAMs, from the scatter's registers, and from the scatter's output register
# and the SRAMs into classify, where a merged sector is built from both. Gates keep no unit name
# after synthesis, so a unit is found by its registers, and only data pins count as the end of
# the last two, since scan links join every register to its neighbours.
proc worst_path {report label delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $report [format "%-24s %-3s no path" $label $delay]
        return
    }
    set path [lindex $paths 0]
    puts $report [format "%-24s %-3s slack %7.1f ps from %s to %s" $label $delay [get_property $path slack] \
                      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
# The risk and die-pin reports serve the functional mode only, and the risks the check that binds at
# the corner: setup (max) at the slow one, hold (min) at the fast one, none at the typical one. Each
# of these searches takes seconds to half a minute on the eight-slice block.
set risk_delays [dict get {slow max typical {} fast min} $corner]
if {$mode eq "func"} {
    set risks [open $prefix.risks.rpt w]
    set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
    foreach slice $slices {
        set slice_srams [lsearch -all -inline -glob [lmap cell $srams { get_full_name $cell }] $slice/*]
        foreach delay $risk_delays {
            worst_path $risks "$slice boundary in" $delay -through [get_pins -filter "direction == input" $slice/*]
            worst_path $risks "$slice boundary out" $delay -through [get_pins -filter "direction == output" $slice/*]
            worst_path $risks "$slice sram read" $delay -from [get_cells $slice_srams]
            worst_path $risks "$slice sram inputs" $delay -to [get_cells $slice_srams]
            worst_path $risks "$slice scatter" $delay -from [get_cells $slice/u_scatter.*]
            worst_path $risks "$slice scatter to classify" $delay -from [get_cells $slice/u_scatter.out_data*] -to [get_pins $slice/u_classify.*/D]
            worst_path $risks "$slice sram to classify" $delay -from [get_cells $slice_srams] -to [get_pins $slice/u_classify.*/D]
        }
    }
    close $risks

    # Worst die-pin paths of each edge, which bound how far the neighbours' registers may sit from the
    # clock reference of the port budgets
    set ports [open $prefix.ports.rpt w]
    puts $ports [format "reference pin %s arrival %.1f ps, mean of the top's %d registers %.1f ps" $reference_name \
                     [clock_arrival $reference] [llength $top_registers] $reference_mean]
    foreach edge {n s} {
        foreach delay {max min} {
            worst_path $ports "$edge inputs" $delay -from [get_ports -filter "direction == input" ${edge}_*]
            worst_path $ports "$edge outputs" $delay -to [get_ports -filter "direction == output" ${edge}_*]
        }
    }
    close $ports
}

# Clock insertion of both levels: the reference, and the arrival at the top's own registers, at
# each slice's and, in the functional mode, at the registers on the die pins' paths, which a data
# pin reaches or which drive one
set groups [concat top $slices slices]
set port_cells [dict create]
if {$mode eq "func"} {
    lappend groups ports
    set data_inputs [get_ports -filter "direction == input" {n_* s_*}]
    set data_outputs [get_ports -filter "direction == output" {n_* s_*}]
    foreach {side end} {-from endpoint -to startpoint} data_ports [list $data_inputs $data_outputs] {
        foreach path [find_timing_paths $side $data_ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_property $path $end]
            if {![get_property $pin is_port]} {
                dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
}
set arrivals [dict create]
foreach pin $registers {
    set name [get_full_name [get_cells -of_objects $pin]]
    set time [clock_arrival $pin]
    if {[regexp {^(u_slice\d+)/} $name -> slice]} {
        dict lappend arrivals $slice $time
        dict lappend arrivals slices $time
    } else {
        dict lappend arrivals top $time
    }
    if {[dict exists $port_cells $name]} {
        dict lappend arrivals ports $time
    }
}
set levels [open $prefix.clock.rpt w]
puts $levels [format "reference pin %s arrival %.1f ps, mean of the top's %d registers %.1f ps" $reference_name \
                  [clock_arrival $reference] [llength $top_registers] $reference_mean]
puts $levels [format "without a rising clock arrival: %d of %d registers" \
                  [expr {[llength $counted] - [llength $registers]}] [llength $counted]]
foreach group $groups {
    if {![dict exists $arrivals $group]} {
        error "flat timing: no register in the group $group"
    }
    set times [dict get $arrivals $group]
    puts $levels [format "%-9s %6d registers, clock arrival min %7.1f, mean %7.1f, max %7.1f ps" $group [llength $times] \
                      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
# A slice's clock pin is a pin of the hierarchy, so its arrival is read at the buffer that drives it.
foreach slice $slices {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $slice/clk]] -filter "direction == output"] 0]
    if {$driver eq ""} {
        error "flat timing: the clock pin of $slice has no driver at the top"
    }
    puts $levels [format "%-9s clock pin driven at %.1f ps by %s" $slice [clock_arrival $driver] [get_full_name $driver]]
}
close $levels

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_ps [expr {$setup * 1e12}]
set hold_ps [expr {$hold * 1e12}]
set tns_ps [expr {[sta::total_negative_slack_cmd max] * 1e12}]
puts [format "flat timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (top netlist %s, top wires %s)" \
          $mode $corner $setup_ps $tns_ps $hold_ps [file tail [lindex $::env(FLAT_NETLISTS) 0]] $top_wires]
set summary [open $prefix.summary w]
puts $summary [format "%s %s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f top_wires %s" $mode $corner $setup_ps $tns_ps $hold_ps [string map {" " _} $top_wires]]
close $summary
if {$setup < 0 || $hold < 0} {
    exit 1
}
exit 0
