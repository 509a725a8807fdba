# sbc_top: libraries and settings that every stage reads
set build $::env(TOP_BUILD)
set reports $build/reports
set platform $::env(PLATFORM_DIR)
file mkdir $reports
set_thread_count $::env(THREADS)

# layout views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(TOP_SLICE_LEF)

# timing views: slow for setup, fast for hold, the slices by their own views
define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Cells the top never uses. Port buffers are most of the top's cells, so the top stays in LVT to
# keep SLVT under a quarter of its cells, and buys speed by size instead.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*}

# Top signals stop at M7 and M8 and M9 carry power only. The clock keeps off M2 and M3.
set signal_layers M2-M7
set clock_layers M4-M7

# The slices leave M7 tracks 0 to 15 of every 160 free of edge pins, so columns 1.024 um wide
# every 10.24 um are open for power through M7. Their centres are given in slice coordinates.
# The top's M5, M7 and M9 straps stand in them, one net a column, and the slice pitch is a
# multiple of the column pitch.
set power_column_pitch 10.24
set power_column_offset 0.496
set power_column_half_width 0.48

# cells of the top's own logic
set port_buffer_cell BUFx4_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L

proc load_stage {db} {
    global platform dont_use_cells signal_layers clock_layers
    read_db $db
    read_sdc $::env(TOP_FUNC_SDC)
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Cells that repair, scan or the clock tree added join the strip they stand in, or the nearest
# one. Every free site of the die lies in some strip, so the legalizer would carry a cell of no
# strip far away, as it did with the broadcast's repair buffers.
proc hold_new_cells {} {
    set block [ord::get_db_block]
    set strips {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend strips [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set held 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest {}
        foreach strip $strips {
            lassign $strip region x0 y0 x1 y1
            set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
            set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
            set distance [expr {$dx + $dy}]
            if {$nearest eq {} || $distance < [lindex $nearest 1]} {
                set nearest [list $region $distance]
            }
        }
        [lindex $nearest 0] addInst $inst
        incr held
    }
    return $held
}

proc slice_instances {} {
    set slices {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sbc_slice"} {
            lappend slices [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $slices] { lindex $entry 1 }]
}

# Slack by interface at the slow corner, and the worst paths of each
proc report_stage_timing {stage} {
    global reports
    group_path -name north_inputs -from [get_ports -filter "direction == input" n_*]
    group_path -name north_outputs -to [get_ports -filter "direction == output" n_*]
    group_path -name south_inputs -from [get_ports -filter "direction == input" s_*]
    group_path -name south_outputs -to [get_ports -filter "direction == output" s_*]
    group_path -name scan_inputs -from [get_ports scan_in*]
    group_path -name scan_outputs -to [get_ports scan_out*]
    report_checks -path_delay max -scenes slow -format slack_only > $reports/${stage}_groups.rpt
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {capacitance slew} > $reports/${stage}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 3 > $reports/${stage}_hold.rpt
    set summary [open $reports/$stage.rpt w]
    puts $summary "worst setup slack [format %.1f [sta::worst_slack -max]] ps, total negative [format %.1f [sta::total_negative_slack -max]] ps"
    puts $summary "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
    close $summary
}
