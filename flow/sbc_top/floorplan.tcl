# sbc_top floorplan: two rows of slices, pins at their edges, taps and power grid
source flow/sbc_top/setup.tcl

read_verilog $build/1_synth.v
link_design sbc_top
read_sdc $::env(TOP_FUNC_SDC)
source $platform/setRC.tcl

# Sizes are worked in database units. Slice origins sit on the M5 track grid, so that slice pins
# stay on the top's tracks.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc to_dbu {microns} { expr {round($microns * $::dbu)} }
proc to_um {units} { expr {double($units) / $::dbu} }
set track_grid [to_dbu 0.384]
set row_height [to_dbu 0.270]
set slices [slice_instances]
set slice_count [llength $slices]
set columns [expr {$slice_count / 2}]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]

# Pitch of the slices' M6 straps, which the top's M8 straps lie over
set strap_rows {}
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getName] ne "VDD"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend strap_rows [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set strap_rows [lsort -integer -index 0 $strap_rows]
if {[llength $strap_rows] < 2} {
    error "sbc_slice has fewer than two VDD straps on M6"
}
set slice_strap_pitch [expr {[lindex $strap_rows 1 0] - [lindex $strap_rows 0 0]}]

# West strip, channels, spine and edge gaps. The channel is the widest up to 12 um that keeps the
# slice pitch a multiple of the power columns. The spine is the widest up to 12 um that keeps both
# rows' straps on one pitch and both rows' west pins on their tracks. Where no such spine is 6 um
# or more (h + s must be a multiple of 43.2 um for both), each row's straps take their own offset,
# and the spine is the narrowest of at least $min_spine um that keeps the pins on their tracks.
set column_pitch [to_dbu $power_column_pitch]
set west_strip [expr {round(double([to_dbu 24]) / $track_grid) * $track_grid}]
set slice_pitch_x [expr {(($slice_width + [to_dbu 12]) / $column_pitch) * $column_pitch}]
# The slices' north and south pins stand on their own M5 tracks, 0.048 um apart, so the pitch is
# cut to a whole number of them. A pitch of 256 um left columns 1 and 2 a third of a track off, and
# the router met every one of their pins with a via patch that breaks the M5 rules. The power
# columns then drift by 0.016 um a column, well inside their 0.24 um of room on each side.
set m5_pitch [to_dbu 0.048]
set slice_pitch_x [expr {($slice_pitch_x / $m5_pitch) * $m5_pitch}]
set channel [expr {$slice_pitch_x - $slice_width}]
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
# The slices' west-edge pins lie on M4 and M6 tracks of their own, 0.048 and 0.064 um apart, so
# a slice row stands on a multiple of 0.192 um.
set pin_grid [to_dbu 0.192]
set strap_pitch_rows [expr {$slice_strap_pitch / [gcd $slice_strap_pitch $row_height] * $row_height}]
set row_pitch_grid [expr {$strap_pitch_rows / [gcd $strap_pitch_rows $pin_grid] * $pin_grid}]
set slice_pitch_y [expr {(($slice_height + [to_dbu 12]) / $row_pitch_grid) * $row_pitch_grid}]
set row_straps shared
if {$slice_pitch_y - $slice_height < [to_dbu 6]} {
    set row_straps own
    set slice_pitch_y [expr {(($slice_height + [to_dbu $min_spine] + $pin_grid - 1) / $pin_grid) * $pin_grid}]
}
set spine [expr {$slice_pitch_y - $slice_height}]
set edge_gap [expr {(([to_dbu 4] + $row_height - 1) / $row_height) * $row_height}]
set east_gap [to_dbu 4]
if {$channel < [to_dbu 6] || $spine < [to_dbu 6] || $channel > [to_dbu 12] || $spine > [to_dbu 12]} {
    error "slice size [to_um $slice_width] x [to_um $slice_height] leaves a channel of [to_um $channel] and a spine of [to_um $spine] um"
}

# The core stands one row inside the die, so that the outer rails and straps end within it.
set site_width [to_dbu 0.054]
set core_margin $row_height
set die_width [expr {$west_strip + ($columns - 1) * $slice_pitch_x + $slice_width + $east_gap + $core_margin}]
set die_width [expr {(($die_width + $site_width - 1) / $site_width) * $site_width}]
# The south row stands on the pin grid, and the die grows to whole rows above the north row.
set south_y [expr {(($core_margin + $edge_gap + $pin_grid - 1) / $pin_grid) * $pin_grid}]
set core_height [expr {$south_y + $slice_pitch_y + $slice_height + $edge_gap - $core_margin}]
set core_height [expr {(($core_height + $row_height - 1) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 [to_um $die_width] [to_um $die_height]] \
    -core_area [list [to_um $core_margin] [to_um $core_margin] [to_um [expr {$die_width - $core_margin}]] \
                    [to_um [expr {$die_height - $core_margin}]]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Slices: north row 0 to columns-1, south row below it, column c holding c and c+columns, all R0
set north_y [expr {$south_y + $slice_pitch_y}]
foreach inst $slices {
    regexp {(\d+)$} [$inst getName] -> index
    set column [expr {$index % $columns}]
    set y [expr {$index < $columns ? $north_y : $south_y}]
    place_macro -macro_name [$inst getName] -location [list [to_um [expr {$west_strip + $column * $slice_pitch_x}]] [to_um $y]] \
        -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

set floorplan_report [open $reports/floorplan.rpt w]
puts $floorplan_report "slice [to_um $slice_width] x [to_um $slice_height] um, straps on M6 every [to_um $slice_strap_pitch] um"
puts $floorplan_report "die [to_um $die_width] x [to_um $die_height] um, ratio [format %.2f [expr {double($die_width) / $die_height}]]"
puts $floorplan_report "west strip [to_um $west_strip] um, channels [to_um $channel] um, spine [to_um $spine] um, edge gaps [to_um $edge_gap] um, east gap [to_um [expr {$die_width - $core_margin - $west_strip - ($columns - 1) * $slice_pitch_x - $slice_width}]] um, core margin [to_um $core_margin] um"
puts $floorplan_report "slice pitch [to_um $slice_pitch_x] um across ([expr {$slice_pitch_x / double($column_pitch)}] power columns), [to_um $slice_pitch_y] um between the rows, rows at [to_um $south_y] and [to_um [expr {$south_y + $slice_pitch_y}]] um, straps over the rows: $row_straps"
close $floorplan_report

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0.432 -halo_width_y 0.27 -row_min_width 0

source scripts/die_pin_order.tcl
source flow/sbc_top/pins.tcl
source flow/sbc_top/pdn.tcl

report_design_area
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
