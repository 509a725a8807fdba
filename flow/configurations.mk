# Configurations of the block: what differs between the six-slice one of release 1.0 and the
# eight-slice derivative. Every make target builds the configuration that CONFIG names (6 by
# default); `make signoff` and `make release` run both. The scripts are the same for both and take
# what they need from here and from the levels' design descriptions.
CONFIG ?= 6

ifeq ($(CONFIG),6)
SLICE_LEVEL := sbc_slice
TOP_LEVEL := sbc_top
SLICE_DESIGN := designs/sbc_slice.json
TOP_DESIGN := design.json
SIGNOFF_SLICE_OUT := build/signoff-slice
SIGNOFF_TOP_OUT := build/signoff-top
HANDOFF := build/handoff
# the hand-off's text views kept in the repository
VIEWS_DIR := views
PIN_ORDER_DOC := doc/die_pin_order.csv
# The slice's outline follows from a die of this ratio (width over height).
SLICE_DIE_RATIO := 2.9
# The slice outline of release 1.3 (width and height, um), kept so that the slice pins, the die, its
# pins and bumps stay where they are. The floorplan fails if the starting utilization then moves more
# than half a point from the plan's 46%. Empty, the outline is derived from the ratio.
SLICE_OUTLINE := 235.764 121.77
# The clock reference that the neighbours are clocked at, release 1.2's, in ps at the slow,
# typical and fast corners. The top's trunk is set to bring the slices' registers to it, and flat
# timing counts the die pins' port delays from it. make targets holds the layout's reference to at
# most 10 ps before it and at most CLOCK_LATE_LIMIT after it, the neighbours' early window at that
# corner less 5 ps, since a later reference makes the neighbours early.
CLOCK_REFERENCE := slow 654.0 typical 500.2 fast 411.8
CLOCK_LATE_LIMIT := slow 28.5 typical 17.3 fast 5.1
# Per column, for the west strip's groups and for the trunk (the slices' registers): how much
# later (ps, slow corner) the routed and extracted clock reaches them than the global route's
# estimate.
CLOCK_ROUTED_SHIFT := west_gated 58 west_free 47 trunk -68 0 0 1 -35 2 -26
# How much later (ps at the slow, typical and fast corners) the slices' registers come in the final
# layout than on the routed wires where the trunk is trimmed.
CLOCK_FINAL_SHIFT := slow 0 typical 0 fast 0
# The same for the top's groups, whose chain buffers are swapped on those wires and routed again
# after (the west strip's gated group of the first spare-cell build, against its trim's prediction).
CLOCK_GROUP_FINAL_SHIFT := slow 6.4 typical 5.3 fast 4.9
# The top's groups are trimmed to the slices within the reference's band less this much (ps) at
# its late end. The west strip's chains come late at the fast corner when level at the slow one, so
# a larger figure puts the reference early at the slow corner: with 6 ps the six-slice one ended
# 10.9 ps before release 1.2's there, with 3 ps 5.9 ps.
CLOCK_LATE_MARGIN := 3
# bump rows a rail, from the top's drop
TOP_BUMP_ROWS := 6
# The power-via columns start this many M7 tracks into every slice, and every 160 tracks after.
# The drop analysis feeds a slice at its centre, which this shift puts within 0.2 um of a column.
POWER_COLUMN_SHIFT := 80
# A second M6 pair in each edge gap, beside the slices (flow/sbc_top/pdn.tcl): 0 or 1.
TOP_GAP_STRAPS := 0
else ifeq ($(CONFIG),8)
SLICE_LEVEL := sbc8_slice
TOP_LEVEL := sbc8_top
SLICE_DESIGN := designs/sbc8_slice.json
TOP_DESIGN := designs/sbc8_top.json
SIGNOFF_SLICE_OUT := build/signoff-sbc8_slice
SIGNOFF_TOP_OUT := build/signoff-sbc8_top
HANDOFF := build/handoff8
VIEWS_DIR := views/sbc8
PIN_ORDER_DOC := doc/sbc8_die_pin_order.csv
SLICE_DIE_RATIO := 3.0
SLICE_OUTLINE := 206.658 138.78
CLOCK_REFERENCE := slow 717.4 typical 548.3 fast 451.8
CLOCK_LATE_LIMIT := slow 20.0 typical 13.8 fast 4.3
CLOCK_ROUTED_SHIFT := west_gated 58 west_free 47 trunk -96 0 0 1 -35 2 -26 3 -26
# Two eight-slice builds of release 1.2 put the slices 4.9 and 5.2 ps later at the slow corner in the
# final layout than the routed trim had them, 3.9 and 2.7 at the typical one and 3.2 and 1.4 at the fast
# one. The six-slice trunk lands within 2 ps without the shift.
CLOCK_FINAL_SHIFT := slow 5.0 typical 3.3 fast 2.3
CLOCK_GROUP_FINAL_SHIFT := slow 3.7 typical 2.7 fast 2.5
# With 3 ps the eight-slice reference ended on the fast corner's limit, with 6 ps 2.0 ps inside it.
CLOCK_LATE_MARGIN := 6
# Six rows a rail dropped 2.02% (VDD) and 2.21% (VSS) with the slices at 49.4 mW.
TOP_BUMP_ROWS := 7
# The drop analysis feeds a slice at its centre, which this shift puts within 0.1 um of a column.
POWER_COLUMN_SHIFT := 16
# The north edge gap dropped 2.15% without the second pair.
TOP_GAP_STRAPS := 1
else
$(error CONFIG is 6 or 8, not $(CONFIG))
endif

# The slice count comes from the define SBC_SLICES in the top level's design description, which
# the RTL and the testbench read too.
TOP_DEFINES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_DESIGN)')).get('defines', [])))")
SLICES := $(patsubst SBC_SLICES=%,%,$(filter SBC_SLICES=%,$(TOP_DEFINES)))
ifeq ($(SLICES),)
$(error $(TOP_DESIGN) sets no SBC_SLICES)
endif
COLUMNS := $(shell echo $$(( $(SLICES) / 2 )))

export CONFIG SLICES COLUMNS SLICE_LEVEL TOP_LEVEL SLICE_DIE_RATIO SLICE_OUTLINE CLOCK_REFERENCE CLOCK_LATE_LIMIT CLOCK_ROUTED_SHIFT CLOCK_FINAL_SHIFT CLOCK_GROUP_FINAL_SHIFT CLOCK_LATE_MARGIN TOP_BUMP_ROWS POWER_COLUMN_SHIFT TOP_GAP_STRAPS

# build folders of the configuration's levels
SLICE_BUILD := build/$(SLICE_LEVEL)
