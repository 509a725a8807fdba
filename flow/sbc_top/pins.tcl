# Die pins: north and south from the generated order, clock, reset and scan on the west edge

# north and south edges
set pin_sizes {M5 {0.024 0.300} M7 {0.032 0.300}}
set order_file [open $build/die_pin_order.csv]
gets $order_file
while {[gets $order_file line] >= 0} {
    lassign [split $line ,] edge position port layer x
    set y [expr {$edge eq "north" ? [to_um $die_height] : 0.0}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [dict get $pin_sizes $layer] \
        -force_to_die_boundary
}
close $order_file

# The clock enters in the spine, with reset and scan enable beside it. Scan ports of the north
# row's slices lie above it, those of the south row below, the top's own two chains nearest.
set spine_middle [expr {$south_y + $slice_height + $spine / 2}]
set west_pitch [to_dbu 0.384]
set west_pins {clk rst_n scan_en}
set top_chains [expr {$slice_count * 8}]
foreach chain [list $top_chains [expr {$top_chains + 1}]] {
    lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set above {}
set below {}
for {set index 0} {$index < $slice_count} {incr index} {
    for {set chain 0} {$chain < 8} {incr chain} {
        set bit [expr {$index * 8 + $chain}]
        if {$index < $columns} {
            lappend above "scan_in\[$bit\]" "scan_out\[$bit\]"
        } else {
            lappend below "scan_in\[$bit\]" "scan_out\[$bit\]"
        }
    }
}
set step 0
foreach port $west_pins {
    set y [expr {$spine_middle + (($step + 1) / 2) * ($step % 2 ? 1 : -1) * $west_pitch}]
    place_pin -pin_name $port -layer M4 -location [list 0 [to_um $y]] -pin_size {0.300 0.024} -force_to_die_boundary
    incr step
}
set offset [expr {(($step + 1) / 2 + 1) * $west_pitch}]
foreach port $above {
    place_pin -pin_name $port -layer M4 -location [list 0 [to_um [expr {$spine_middle + $offset}]]] -pin_size {0.300 0.024} -force_to_die_boundary
    set offset [expr {$offset + $west_pitch}]
}
set offset [expr {(($step + 1) / 2 + 1) * $west_pitch}]
foreach port $below {
    place_pin -pin_name $port -layer M4 -location [list 0 [to_um [expr {$spine_middle - $offset}]]] -pin_size {0.300 0.024} -force_to_die_boundary
    set offset [expr {$offset + $west_pitch}]
}

# every port placed
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "pins: [$bterm getName] is not placed"
        incr unplaced
    }
}
if {$unplaced} {
    error "pins: $unplaced ports without a place"
}
