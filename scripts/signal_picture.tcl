# Signal wires of the top (M2 to M7) from a routed DEF: the die, one column and the spine at a channel.
# LAYOUT_DEF is read with LAYOUT_LEFS. LAYOUT_IMAGE names the die's picture, and the close-ups are
# written beside it with _column and _spine added. LAYOUT_COLUMN picks the column (1 by default).
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set image $::env(LAYOUT_IMAGE)
set column [expr {[info exists ::env(LAYOUT_COLUMN)] ? $::env(LAYOUT_COLUMN) : 1}]
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# rows and columns of the slices
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set columns [lsort -real -unique [lmap box $boxes { lindex $box 0 }]]
set rows [lsort -real -unique [lmap box $boxes { lindex $box 1 }]]
if {[llength $rows] != 2 || $column < 0 || $column >= [llength $columns]} {
    error "the DEF has [llength $rows] rows and [llength $columns] columns of slices, no column $column"
}
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set slice_width [expr {[lindex $boxes 0 2] - [lindex $boxes 0 0]}]
set slice_height [expr {[lindex $boxes 0 3] - [lindex $boxes 0 1]}]
set column_x0 [lindex $columns $column]
set west_x [expr {$column == 0 ? 0.0 : [lindex $columns $column-1] + $slice_width}]
set east_x [expr {$column == [llength $columns] - 1 ? $die_x1 : [lindex $columns $column+1]}]
set spine_y0 [expr {[lindex $rows 0] + $slice_height}]
set spine_y1 [lindex $rows 1]

# A DEF before detailed routing would give empty pictures.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "$::env(LAYOUT_DEF) has no routed signal wires"
}

# One color a layer. M7 is drawn partly transparent, so that the spine's M5 and M6 show
# through the far-row wires that cross it.
set colors {M2 #8c8cff M3 #3cc83c M4 #ff8c1e M5 #1ec8ff M6 #ffdc1e M7 #ff50ffb4}

# slice names at their centres
proc slice_labels {size} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set centre [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
            add_label -position $centre -anchor center -color white -size $size [$inst getName]
        }
    }
}

# A legend of the layers in a strip below the die, in the area's own scale
proc legend {x0 y size step} {
    gui::clear_labels
    slice_labels $size
    set x $x0
    foreach {layer color} $::colors {
        add_label -position [list $x $y] -anchor "left center" -color [string range $color 0 6] -size $size $layer
        set x [expr {$x + $step}]
    }
    add_label -position [list $x $y] -anchor "left center" -color white -size $size "signal wires, supplies not drawn"
}

set draw {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    foreach layer {M1 V1 M8 V8 M9 V9 Pad} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    foreach {layer color} $colors {
        gui::set_display_controls "Layers/$layer" color $color
    }
    # The viewer marks each instance's orientation with a stroke across its lower left corner,
    # which over a slice looks like a diagonal wire. Instances are hidden and the slices named
    # by labels instead.
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Blockages/*" visible false

    # whole die
    set margin [expr {0.05 * $die_y1}]
    legend 0 [expr {-$margin / 2}] 14 [expr {0.04 * $die_x1}]
    save_image -area [list 0 [expr {-$margin}] $die_x1 $die_y1] -width 1400 $image

    # one column between its channels, the full height of the die
    set width [expr {$east_x - $west_x}]
    legend $west_x [expr {-$margin / 2}] 14 [expr {0.09 * $width}]
    save_image -area [list $west_x [expr {-$margin}] $east_x $die_y1] -width 900 [file rootname $image]_column.png

    # The spine where it crosses the west channel of the column, at a scale that shows single
    # wires. Wires fill the whole area, so it has no legend.
    gui::clear_labels
    set centre_x [expr {($west_x + $column_x0) / 2}]
    set centre_y [expr {($spine_y0 + $spine_y1) / 2}]
    save_image -area [list [expr {$centre_x - 12}] [expr {$centre_y - 10}] [expr {$centre_x + 20}] [expr {$centre_y + 10}]] \
        -width 1000 [file rootname $image]_spine.png
}
gui::show $draw false
