# Die pin order of the north and south edges, from the placed slices' edge pins.
# A near-row slice's port takes M5 straight over its slice pin, a far-row slice's port the nearest
# M7 track at the same place. Written to $build/die_pin_order.csv, and read back by the pin script.

set order_block [ord::get_db_block]
set order_units [$order_block getDefUnits]
set m7_offset 16
set m7_pitch 64

# slice bus widths, from the slice's own pins
set bus_width [dict create]
foreach mterm [[[lindex $slices 0] getMaster] getMTerms] {
    set name [$mterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        if {![dict exists $bus_width $base] || [dict get $bus_width $base] <= $bit} {
            dict set bus_width $base [expr {$bit + 1}]
        }
    } else {
        dict set bus_width $name 1
    }
}

set column_pitch_units [expr {round($power_column_pitch * $order_units)}]
set column_origin [expr {round($power_column_offset * $order_units) + [lindex [[lindex $slices 0] getLocation] 0]}]
# A column's M7 straps fill its whole width, and its M5 strap with the vias onto it only the middle
# half. The columns drift against the slices of the far columns by up to 0.048 um at four columns,
# which can bring a near-row pin, whose M5 track lies up to 0.02 um nearer the column than its M7
# slot, into the column's outer part on M5, where nothing of the grid stands.
set column_half_units [dict create M7 [expr {round($power_column_half_width * $order_units)}] \
                           M5 [expr {round($power_column_half_width / 2 * $order_units)}]]
proc in_power_column {x {layer M7}} {
    global column_pitch_units column_half_units column_origin
    set half [dict get $column_half_units $layer]
    set offset [expr {($x - $column_origin) % $column_pitch_units}]
    expr {$offset <= $half || $column_pitch_units - $offset <= $half}
}

set die_pins {}
set order_faults 0
foreach inst $slices {
    regexp {(\d+)$} [$inst getName] -> index
    set row [expr {$index < $columns ? "north" : "south"}]
    set origin_x [lindex [$inst getLocation] 0]
    set height [[$inst getMaster] getHeight]
    foreach mterm [[$inst getMaster] getMTerms] {
        set name [$mterm getName]
        set edge [string map {n_ north s_ south} [string range $name 0 1]]
        if {$edge ni {north south}} continue
        set box [$mterm getBBox]
        set at_edge [expr {[$box yMax] == $height ? "north" : ([$box yMin] == 0 ? "south" : "inside")}]
        if {$at_edge ne $edge} {
            puts "die pin order: $name of [$inst getName] is on its $at_edge edge, not the $edge edge"
            incr order_faults
            continue
        }
        set x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            set port "$base\[[expr {$index * [dict get $bus_width $base] + $bit}]\]"
        } else {
            set port "$name\[$index\]"
        }
        if {[$order_block findBTerm $port] eq "NULL"} {
            puts "die pin order: no port $port for $name of [$inst getName]"
            incr order_faults
            continue
        }
        if {$row eq $edge} {
            set layer M5
        } else {
            set layer M7
            set x [expr {$m7_offset + round(double($x - $m7_offset) / $m7_pitch) * $m7_pitch}]
        }
        # A far-row pin whose nearest M7 track falls in a power column takes the next track out,
        # since the columns move a little against the slices of the far columns.
        if {$layer eq "M7" && [in_power_column $x]} {
            foreach step [list $m7_pitch -$m7_pitch [expr {2 * $m7_pitch}] [expr {-2 * $m7_pitch}]] {
                if {![in_power_column [expr {$x + $step}]]} {
                    set x [expr {$x + $step}]
                    break
                }
            }
        }
        if {[in_power_column $x $layer]} {
            puts "die pin order: $name of [$inst getName] lies in a power column on $layer"
            incr order_faults
        }
        lappend die_pins [list $edge $x $layer $port $index $name]
    }
}
if {$order_faults} {
    error "die pin order: $order_faults faults"
}

set order_file [open $build/die_pin_order.csv w]
puts $order_file "edge,position,port,layer,x_um,slice,slice_pin"
foreach edge {north south} {
    set position 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $die_pins $edge]] {
        lassign $pin edge x layer port index name
        puts $order_file [join [list $edge $position $port $layer [format %.3f [expr {double($x) / $order_units}]] $index $name] ,]
        incr position
    }
    puts "die pin order: $position pins on the $edge edge"
}
close $order_file
