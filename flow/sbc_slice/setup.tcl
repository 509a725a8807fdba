# Slice settings and libraries, sourced by every stage

set build $::env(SLICE_BUILD)
set reports $::env(SLICE_REPORTS)
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. lib stage.tcl]

# Corners: slow for setup, fast for hold. A session that writes timing views loads one corner
# only, since a view written with both loaded mixes them.
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# Floorplan. The slice outline follows from the top's die: two rows of SLICES/2 slices beside a
# top-logic strip, with channels between columns, a spine between the rows, edge gaps, and a
# die of 3:1.
set core_utilization 0.46
set core_margin 1.08
set top_strip 24.0
set column_channel 12.0
set die_margin_x 6.0
set spine 12.0
set edge_gap 4.0
set die_ratio 3.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
# Rows are cut 5.4 um beside each SRAM, which keeps a channel free of cells for the wires to the
# pins. The SRAMs lie against the core edge on their other side.
set macro_halo {5.4 1.08}

# routing
set min_routing_layer M2
set max_routing_layer M6

# Flops and clock buffers stay LVT. SLVT is loaded for later swaps and barred until a stage allows it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* ICG* *_ASAP7_75t_SL}
set scan_twins {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_chains 8
set scan_buffer BUFx4_ASAP7_75t_L
