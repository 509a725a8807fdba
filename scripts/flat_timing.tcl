# Flat timing of the top with every slice as its own netlist and parasitics, one mode and one
# corner a session: FLAT_MODE (func or shift), FLAT_CORNER (slow, typical or fast), FLAT_LIBS,
# FLAT_NETLISTS (top first), FLAT_TOP_SPEF (empty before the top is routed), FLAT_SLICE_SPEF,
# FLAT_SDC, FLAT_REPORTS and CLOCK_REFERENCE (the neighbours' clock at each corner, in ps).
# Prints one summary line and exits 1 on any setup or hold violation, and on any register or SRAM
# of either level without a rising clock arrival.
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

# The constraints are read before the tree, which leaves every port delay on the clock alone. Read
# on the propagated tree they would take the mean of every register here, the slices' too.
set ::clock_tree_built 0
read_sdc $::env(FLAT_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $prefix.read.sdc
set failures {}

# scan shift with every register clocked
# The constraints hold the scan flops' SE pins at 1 and leave scan_en free, since the timer passes no
# rising edge through a clock gate whose enable or test enable is a constant 1. The case checks that
# they do so, and that every gate's test enable is on scan_en: each reads 1 while scan_en is held at
# 1 for the check alone.
if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -filter "is_clock_gate" *]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
    if {![llength $gates] || ![llength $scan_flops]} {
        error "flat timing: [llength $gates] clock gates and [llength $scan_flops] scan flops in the netlists"
    }
    set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    set test_enables [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    proc at_one {pins} {
        lmap pin $pins { expr {[sta::pin_sim_logic_value $pin] eq "1" ? $pin : [continue]} }
    }
    set shifting [at_one $scan_enables]
    if {[llength $shifting] != [llength $scan_enables]} {
        lappend failures "[expr {[llength $scan_enables] - [llength $shifting]}] of the scan flops' SE pins not at 1 in the constraints"
    }
    if {[llength [at_one $test_enables]]} {
        lappend failures "[llength [at_one $test_enables]] of the clock gates' test enables at a constant 1 in the constraints"
    }
    set_case_analysis 1 [get_ports scan_en]
    set open_gates [at_one $test_enables]
    unset_case_analysis [get_ports scan_en]
    if {[llength $open_gates] != [llength $test_enables]} {
        lappend failures "[expr {[llength $test_enables] - [llength $open_gates]}] of the clock gates' test enables not at 1 with scan_en at 1"
    }
}

# A test holds one clock gate's enable at 1, which stops the timer's rising edge there, and the
# case must then fail.
set held_gate ""
if {[info exists ::env(FLAT_HELD_GATE)] && $::env(FLAT_HELD_GATE) ne ""} {
    set held_gate $::env(FLAT_HELD_GATE)
    set gate [get_cells -quiet $held_gate]
    if {[llength $gate] != 1 || ![get_property $gate is_clock_gate]} {
        error "flat timing: $held_gate is not one clock gate"
    }
    set_case_analysis 1 [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
}

# Registers and SRAMs of both netlists, every slice copy counted, found from the cells' own
# functions and not from the clock, so that one the clock does not reach is counted too
set netlist_registers {}
set netlist_srams {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        lappend netlist_srams $pin
    } else {
        lappend netlist_registers $pin
    }
}
if {![llength $netlist_registers]} {
    error "flat timing: no register in the netlists"
}
proc timed {pins} {
    lmap pin $pins { expr {[rising_arrival $pin] eq "" ? [continue] : $pin} }
}
set registers [timed $netlist_registers]
set srams [timed $netlist_srams]
set untimed [expr {[llength $netlist_registers] - [llength $registers]}]
if {$untimed} {
    lappend failures "$untimed registers without a rising clock arrival"
}
if {[llength $srams] != [llength $netlist_srams]} {
    lappend failures "[expr {[llength $netlist_srams] - [llength $srams]}] SRAM clock pins without a rising clock arrival"
}

# The reference that the layout makes, the mean arrival at the top's own registers, as sign-off
# takes it with the slices as blocks
set top_registers [timed [reference_registers $slices]]
set reference_mean [clock_reference $top_registers]
set reference [lindex [reference_register $top_registers] 0]
set reference_name [get_full_name $reference]

# The die pins' port delays count from the clock of the neighbours' registers, the configuration's
# figure for the corner, and not from the layout's reference, so that a move of the layout's
# reference shows in the die-pin slacks. Each delay stands on the top's register nearest the mean,
# as sign-off's do, and moves by the figure less that register's arrival. The neighbours' clock so
# keeps the early and late arrivals of a register on the tree, with its midpoint on the figure.
if {![info exists ::env(CLOCK_REFERENCE)] || ![dict exists $::env(CLOCK_REFERENCE) $corner]} {
    error "flat timing: CLOCK_REFERENCE gives no figure for the $corner corner"
}
set neighbours [dict get $::env(CLOCK_REFERENCE) $corner]
if {![string is double -strict $neighbours]} {
    error "flat timing: the $corner figure of CLOCK_REFERENCE is '$neighbours'"
}
set channel [open $prefix.read.sdc]
set port_delays [lsearch -all -inline -regexp [split [read $channel] \n] {^set_(input|output)_delay }]
close $channel
if {![llength $port_delays]} {
    error "flat timing: the constraints set no port delay"
}
set offset [expr {$neighbours - [clock_arrival $reference]}]
set delayed [dict create input {} output {}]
set moved {}
foreach line $port_delays {
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) (-clock \[get_clocks \{clk\}\] .*\[get_ports \{(.*)\}\])$} $line -> direction delay rest port] ||
        [string match "* -reference_pin *" $line]} {
        error "flat timing: unread port delay: $line"
    }
    dict lappend delayed $direction $port
    set delay [expr {$direction eq "input" ? $delay + $offset : $delay - $offset}]
    set at [string first " \[get_ports " $rest]
    lappend moved "set_${direction}_delay $delay [string range $rest 0 $at-1] -reference_pin \[get_pins [list $reference_name]\][string range $rest $at end]"
}
unset_input_delay -clock clk [get_ports [lsort -unique [dict get $delayed input]]]
unset_output_delay -clock clk [get_ports [lsort -unique [dict get $delayed output]]]
foreach command $moved {
    eval $command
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
puts $levels [format "without a rising clock arrival: %d of %d registers" $untimed [llength $netlist_registers]]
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
if {$setup < 0} {
    lappend failures "setup WNS below 0"
}
if {$hold < 0} {
    lappend failures "hold WNS below 0"
}
set result [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
set test [expr {$held_gate eq "" ? "" : ", clock gate $held_gate held by a test"}]
puts [format "flat timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, registers timed %d of %d, SRAM clocks timed %d of %d, die pins from %.1f ps, layout reference %.1f ps (top netlist %s, top wires %s%s): %s" \
          $mode $corner $setup_ps $tns_ps $hold_ps [llength $registers] [llength $netlist_registers] [llength $srams] \
          [llength $netlist_srams] $neighbours $reference_mean [file tail [lindex $::env(FLAT_NETLISTS) 0]] $top_wires $test $result]
set summary [open $prefix.summary w]
puts $summary [format "%s %s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f top_wires %s registers_timed %d registers %d sram_clocks_timed %d srams %d die_pin_reference_ps %.1f layout_reference_ps %.1f result %s" \
                   $mode $corner $setup_ps $tns_ps $hold_ps [string map {" " _} $top_wires] [llength $registers] \
                   [llength $netlist_registers] [llength $srams] [llength $netlist_srams] $neighbours $reference_mean \
                   [expr {[llength $failures] ? "FAIL" : "PASS"}]]
close $summary
exit [expr {[llength $failures] ? 1 : 0}]
