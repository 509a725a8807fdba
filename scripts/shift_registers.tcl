# Registers that a level's scan-shift constraints time, as chip integration reads them: the
# constraints on the level's final netlists (the top's with the slice's beside it, the slice's
# alone), the clock propagated, at the slow corner without parasitics. SHIFT_LEVEL names the level,
# SHIFT_TOP its module, SHIFT_NETLISTS the netlists (top first), SHIFT_LIBS the cell and SRAM
# libraries and SHIFT_SDC the constraints. Prints one line and exits 1 unless every register and
# SRAM clock pin of the netlists, every slice copy counted, has a rising clock arrival.
source scripts/clock_reference.tcl
set level $::env(SHIFT_LEVEL)
set sdc $::env(SHIFT_SDC)

foreach lib $::env(SHIFT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(SHIFT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(SHIFT_TOP)

# As the constraints are read before a tree is built: every port delay on the clock alone
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]

# Registers and SRAMs, found from the cells' functions and not from the clock, so that one that the
# clock does not reach is counted too. Clock gates are no registers here.
set registers {}
set srams {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        lappend srams $pin
    } else {
        lappend registers $pin
    }
}
if {![llength $registers]} {
    error "shift registers $level: no register in the netlists"
}
proc timed {pins} {
    lmap pin $pins { expr {[rising_arrival $pin] eq "" ? [continue] : $pin} }
}
set timed_registers [llength [timed $registers]]
set timed_srams [llength [timed $srams]]
set failures {}
if {$timed_registers != [llength $registers]} {
    lappend failures "[expr {[llength $registers] - $timed_registers}] registers without a rising clock arrival"
}
if {$timed_srams != [llength $srams]} {
    lappend failures "[expr {[llength $srams] - $timed_srams}] SRAM clock pins without a rising clock arrival"
}
set verdict [expr {[llength $failures] ? "FAIL ([join $failures {; }])" : "PASS"}]
puts [format "shift registers %s: %s: %d of %d registers and %d of %d SRAM clock pins timed by %s" $level $verdict \
          $timed_registers [llength $registers] $timed_srams [llength $srams] $sdc]
exit [expr {[llength $failures] ? 1 : 0}]
