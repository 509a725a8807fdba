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
# top-logic strip, with channels between columns, a spine between the rows, edge gaps, and the
# configuration's die ratio.
set core_utilization 0.46
set core_margin 1.08
set top_strip 24.0
set column_channel 12.0
set die_margin_x 6.0
set spine 12.0
set edge_gap 4.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
# Rows are cut 5.4 um beside each SRAM, which keeps a channel free of cells for the wires to the
# pins. The SRAMs lie against the core edge on their other side.
set macro_halo {5.4 1.08}

# clock tree, in ps. The platform's clock wire estimate is far above M5, on which the tree's
# upper levels run. The skew bound holds a reserve for routing under the 30 ps that the port
# registers may stray from the mean, and the slew aim at the slow corner keeps the typical corner
# under its 60 ps limit.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set clock_max_slew 50
set clock_leaf_sinks 24
# The SRAMs' clock gates drive the macro's heavy clock pin (25 fF), which an ICGx2 gave a 160 ps
# slew. They are hung one level up, since the gate adds a stage beside the SRAM.
set sram_clock_gate ICGx5_ASAP7_75t_L
set sram_clock_levels_up 1

# Spare clusters: grid pitch, the pin-access band kept clear along the west edge, and how far
# beyond an SRAM's halo a cluster moves when its grid point falls inside it (um)
set spare_pitch 30.0
set spare_west_band 5.0
set spare_margin 2.5
# every place of the standard-cell area within this of a cluster on each axis (um), against the
# 20 um that the floorplan check allows a cell
set spare_reach 18.0

# Setup repair margin in ps
set setup_margin 10

# Input port registers miss hold at the fast corner, since the inputs' minimum delay counts from
# the mean arrival (13 ps where a die pin feeds the input, 0 elsewhere), and so do scan links and
# pipeline stages between gated branches and the SRAMs' data inputs. The kit's delay cells, which
# the bar on *xp* cells takes out, serve there with fewer cells than buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The ECO on the routed slice repairs what extraction shows to these margins, in ps. Hold is
# repaired there alone, and only at the ends under the margin: by default repair also pads ends
# that meet it narrowly, and with a margin of 10 ps on the placement's and the global route's
# estimates as well, release 1.1 left its port inputs 16 to 47 ps of hold at the fast corner. The
# margin covers the few ps that flat timing at the top reads worse than the block alone, and the
# gap between the flow's extraction and sign-off's minimum-RC corner: with 5 ps, the six-slice
# slice with spares met hold by 5.1 ps in the flow and missed by 1.7 ps in sign-off at the fast
# corner, on 32 die-pin inputs.
set eco_setup_margin 0
set eco_hold_margin 10
# least setup slack (ps) that a register's input keeps when the ECO takes the register one tree
# level earlier
set skew_margin 20

# fill
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# routing; detailed routing starts only above this setup WNS at global route (ps). With the spare
# flops on the clock the eight-slice global route read -24.1 and -34.1 ps (TNS -835 and -504 ps) on
# the store-in head's clock-gate enable, against -17.9 at release 1.2, and the first of them met
# +12.7 ps in the flow once routed and repaired.
set min_routing_layer M2
set max_routing_layer M6
set grt_wns_floor -40

# Flops and clock buffers stay LVT. SLVT is loaded for later swaps and barred until a stage allows it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* ICG* *_ASAP7_75t_SL}
set scan_twins {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_chains 8
set scan_buffer BUFx4_ASAP7_75t_L
