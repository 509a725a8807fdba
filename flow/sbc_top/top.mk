# sbc_top flow: synthesis with the slices as black boxes, floorplan, pins, power grid, placement.
# Included by the root Makefile, ahead of its own settings, so rule inputs here name only files.

include tools/top.mk

TOP_B := build/$(TOP_LEVEL)
TOP_STAMP := $(TOP_B)/stamps
export TOP_BUILD := $(TOP_B)
export TOP_FUNC_SDC := constraints/sbc_top.func.sdc
TOP_SHIFT_SDC := constraints/sbc_top.shift.sdc

# The slices' views come from the slice flow. SLICE_VIEWS may point at another set of views.
SLICE_VIEWS ?= $(SLICE_BUILD)/views
SLICE_ABSTRACT := $(SLICE_VIEWS)/sbc_slice.lef
export TOP_SLICE_LEF := $(TOP_B)/sbc_slice.lef
TOP_SLICE_SLOW_LIB := $(SLICE_VIEWS)/sbc_slice_slow.lib
TOP_SLICE_FAST_LIB := $(SLICE_VIEWS)/sbc_slice_fast.lib
TOP_SLICE_TYPICAL_LIB := $(SLICE_VIEWS)/sbc_slice_typical.lib
export TOP_SLOW_LIBS = $(call lib_files,SS,LVT SLVT) $(TOP_SLICE_SLOW_LIB)
export TOP_FAST_LIBS = $(call lib_files,FF,LVT SLVT) $(TOP_SLICE_FAST_LIB)
export TOP_TYPICAL_LIBS = $(call lib_files,TT,LVT SLVT) $(TOP_SLICE_TYPICAL_LIB)
TOP_SYNTH_LIBS = $(call lib_files,SS,$(VT_SYNTH))

# The slice flow writes its timing views together with the abstract.
$(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB) $(TOP_SLICE_TYPICAL_LIB): $(SLICE_ABSTRACT) ;

# The top's copy of the abstract has the slice's pins cut out of its obstructions.
$(TOP_SLICE_LEF): $(SLICE_ABSTRACT) scripts/open_abstract_pins.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/open_abstract_pins.py --lef $< --out $@

TOP_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_DESIGN)'))['files']))")
TOP_SETUP := flow/sbc_top/setup.tcl scripts/clock_reference.tcl flow/sbc_top/top.mk flow/configurations.mk

# Every top stage runs on four threads, so that runs repeat. The setting is private, so a slice
# stage that a top target brings up to date keeps the slice's own thread count.
export TOP_THREADS := 4
$(TOP_B)/% top-picture top-signal-pictures flat-timing: private THREADS = $(TOP_THREADS)

.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-hold top-final top-gds top-picture top-pin-order \
	top-power-sources check-power-sources early-top top-hold-cells flat-timing supply-sensitivity ir-timing handoff signoff-top clean-top
top: top-gds

# synthesis
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_DESIGN) $(TOP_FUNC_SDC) $(TOP_SLICE_SLOW_LIB) tools/top_synth.tcl tools/top.mk
$(TOP_STAMP)/1_synth: $(TOP_SYNTH_INPUTS) FORCE
	$(call write_stamp,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_LIBS) $(SYNTH_DONT_USE))

# The slices stand in a generate loop of the RTL, as g_slice[i].u_slice. The netlist names them
# u_slice0 to u_slice<SLICES-1>, as release 1.0's did, which the layout scripts and sign-off's
# comparison with the RTL both take.
$(TOP_B)/1_synth.v: $(TOP_STAMP)/1_synth
	@mkdir -p $(TOP_B)/reports $(TOP_B)/logs $(TOP_B)/synth_stages
	SYNTH_TOP=sbc_top SYNTH_OUTPUT=$@ SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(TOP_SYNTH_LIBS)" \
	SYNTH_MACRO_LIBS="$(TOP_SLICE_SLOW_LIB)" SYNTH_BLACKBOXES=sbc_slice SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(TOP_B)/synth_stages SYNTH_REPORTS=$(TOP_B)/reports SYNTH_DEFINES="$(TOP_DEFINES)" \
	$(TOP_SYNTH_RUN) 2>&1 | tee $(TOP_B)/logs/1_synth.log
	sed -i -E 's/^  sbc_slice \\g_slice\[([0-9]+)\]\.u_slice  \(/  sbc_slice u_slice\1 (/' $@
	@test -s $@ && test $$(grep -c '^  sbc_slice u_slice[0-9]* (' $@) -eq $(SLICES)

top-synth: $(TOP_B)/1_synth.v

# floorplan: slices, die pin order, pins, taps and power grid
TOP_FLOORPLAN_INPUTS := $(TOP_B)/1_synth.v $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_SLICE_LEF) flow/sbc_top/floorplan.tcl \
	flow/sbc_top/pins.tcl flow/sbc_top/pdn.tcl scripts/die_pin_order.tcl
$(TOP_STAMP)/2_floorplan: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call write_stamp,$(TOP_FLOORPLAN_INPUTS),'power columns from M7 track $(POWER_COLUMN_SHIFT)' \
		'bump rows $(TOP_BUMP_ROWS)' 'edge-gap straps $(TOP_GAP_STRAPS)')

$(TOP_B)/2_floorplan.odb: $(TOP_STAMP)/2_floorplan
	@mkdir -p $(TOP_B)/reports $(TOP_B)/logs
	$(PNR_RUN) -log $(TOP_B)/logs/2_floorplan.log flow/sbc_top/floorplan.tcl
	@test -s $@ && test -s $(TOP_B)/2_floorplan.def && test -s $(TOP_B)/die_pin_order.csv

top-floorplan: $(TOP_B)/2_floorplan.odb

# port buffers, station regions and global placement
TOP_PLACE_INPUTS := $(TOP_B)/2_floorplan.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/sbc_top/place.tcl flow/sbc_top/scan.tcl
$(TOP_STAMP)/3_place: $(TOP_PLACE_INPUTS) FORCE
	$(call write_stamp,$(TOP_PLACE_INPUTS))

$(TOP_B)/3_place.odb: $(TOP_STAMP)/3_place
	@mkdir -p $(TOP_B)/reports $(TOP_B)/logs
	$(PNR_RUN) -log $(TOP_B)/logs/3_place.log flow/sbc_top/place.tcl
	@test -s $@ && test -s $(TOP_B)/3_place.def

top-place: $(TOP_B)/3_place.odb

# A file that a stage writes beside its database gets a recipe of its own, so that make reads its
# date again once the stage has run. Without one, the parasitics of 6_final were not extracted
# again when the GDS was made in the same call.
$(TOP_B)/3_place.def: $(TOP_B)/3_place.odb
	@test -s $@

# The generated pin order goes into the documents as the hand-off to both neighbours.
top-pin-order: $(TOP_B)/2_floorplan.odb
	{ echo "# Die pin order of sbc_top, generated by scripts/die_pin_order.tcl in the top's floorplan from"; \
	  echo "# the slice abstract $(SLICE_ABSTRACT) (sha256 $$(sha256sum $(SLICE_ABSTRACT) | cut -c1-16)). Do not edit."; \
	  cat $(TOP_B)/die_pin_order.csv; } > $(PIN_ORDER_DOC)

# picture of the top at a stage (TOP_PICTURE_STAGE, the final one by default)
TOP_PICTURE_STAGE ?= 6_final
top-picture: $(TOP_B)/$(TOP_PICTURE_STAGE).def
	@mkdir -p $(TOP_B)/pictures
	LAYOUT_DEF=$< LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF)" \
	LAYOUT_IMAGE=$(TOP_B)/pictures/sbc_top_$(TOP_PICTURE_STAGE).png $(VIEWER_RUN) scripts/layout_picture.tcl

# early sign-off on the placed top
early-top: $(TOP_B)/3_place.def
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_B)/3_place.def --out build/early-$(TOP_LEVEL)

# hold cells of a stage by class, as for the slice
HOLD_STAGE ?= 6_final
top-hold-cells: $(TOP_B)/$(HOLD_STAGE).odb
	@mkdir -p $(TOP_B)/reports $(TOP_B)/logs
	HOLD_DB=$< HOLD_OUT=$(TOP_B)/reports/$(HOLD_STAGE).hold_cells.txt \
	$(PNR_RUN) -log $(TOP_B)/logs/hold_cells_$(HOLD_STAGE).log scripts/hold_cells.tcl

clean-top:
	rm -rf $(TOP_B)/stamps $(TOP_B)/logs $(TOP_B)/reports $(TOP_B)/*.odb $(TOP_B)/*.def $(TOP_B)/*.v $(TOP_B)/*.spef \
		$(TOP_B)/*.gds $(TOP_B)/synth_stages $(TOP_B)/flat

# A stage after placement: $(1) stage name, $(2) script, $(3) inputs
define top_stage
$(TOP_STAMP)/$(1): $(3) FORCE
	$$(call write_stamp,$(3),$(4))

$(TOP_B)/$(1).odb: $(TOP_STAMP)/$(1)
	@mkdir -p $(TOP_B)/reports $(TOP_B)/logs
	$(PNR_RUN) -log $(TOP_B)/logs/$(1).log $(2)
	$$(call check_log,$(TOP_B)/logs/$(1).log)
	@test -s $$@ && test -s $(TOP_B)/$(1).def

$(TOP_B)/$(1).def: $(TOP_B)/$(1).odb
	@test -s $$@
endef

# Parasitics of a routed stage, extracted from its DEF with the kit's via resistances, and the
# stage's reports on them
TOP_EXTRACT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF)
$(TOP_B)/%.rcx.spef: $(TOP_B)/%.def flow/extract.tcl
	EXTRACT_LEFS="$(TOP_EXTRACT_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	$(EXTRACT_RUN) flow/extract.tcl > $(TOP_B)/logs/$*_extract.log 2>&1 || { tail $(TOP_B)/logs/$*_extract.log; exit 1; }
	@test -s $@
	sed -i 's/^\*DATE .*/*DATE ""/' $@

$(TOP_STAMP)/%_report: $(TOP_B)/%.odb $(TOP_B)/%.rcx.spef flow/sbc_top/report.tcl $(TOP_SETUP) $(TOP_SLICE_TYPICAL_LIB)
	TOP_REPORT_STAGE=$* $(PNR_RUN) -log $(TOP_B)/logs/$*_report.log flow/sbc_top/report.tcl
	@touch $@

# clock: trunk, taps, register trees and their delays, repair against the tree
$(eval $(call top_stage,4_cts,flow/sbc_top/clock.tcl,$(TOP_B)/3_place.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/sbc_top/clock.tcl flow/sbc_top/scan.tcl $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB),'clock reference $(CLOCK_REFERENCE)' 'routed shift $(CLOCK_ROUTED_SHIFT)'))
top-cts: $(TOP_B)/4_cts.odb

# global route on M2 to M7 and repair; the stage fails on overflow or setup far from met
$(eval $(call top_stage,5_1_grt,flow/sbc_top/global_route.tcl,$(TOP_B)/4_cts.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/sbc_top/global_route.tcl))
top-grt: $(TOP_B)/5_1_grt.odb

# detailed route
$(eval $(call top_stage,5_2_route,flow/sbc_top/route.tcl,$(TOP_B)/5_1_grt.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/sbc_top/route.tcl))
top-route: $(TOP_B)/5_2_route.odb $(TOP_STAMP)/5_2_route_report

# the trunk's and the groups' clock chains with the top's scan chains, the credit stations' clock
# trim, then repair, each on the extracted wires of the stage before and with only the touched
# nets routed again
$(eval $(call top_stage,5_3_chains,flow/sbc_top/clock_chains.tcl,$(TOP_B)/5_2_route.odb $(TOP_B)/5_2_route.rcx.spef $(TOP_SETUP) $(TOP_FUNC_SDC) flow/sbc_top/clock_chains.tcl flow/sbc_top/scan.tcl $(TOP_SLICE_TYPICAL_LIB),'clock reference $(CLOCK_REFERENCE)' 'final shift $(CLOCK_FINAL_SHIFT)' 'group final shift $(CLOCK_GROUP_FINAL_SHIFT)' 'late margin $(CLOCK_LATE_MARGIN)'))
$(eval $(call top_stage,5_3_clock,flow/sbc_top/clock_trim.tcl,$(TOP_B)/5_3_chains.odb $(TOP_B)/5_3_chains.rcx.spef $(TOP_SETUP) $(TOP_FUNC_SDC) flow/sbc_top/clock_trim.tcl $(TOP_SLICE_TYPICAL_LIB)))
$(eval $(call top_stage,5_4_eco,flow/sbc_top/eco.tcl,$(TOP_B)/5_3_clock.odb $(TOP_B)/5_3_clock.rcx.spef $(TOP_SETUP) $(TOP_FUNC_SDC) flow/sbc_top/eco.tcl))
top-eco: $(TOP_B)/5_4_eco.odb $(TOP_STAMP)/5_4_eco_report

# a hold round where the ECO's routed wires miss hold
$(eval $(call top_stage,5_5_hold,flow/sbc_top/hold.tcl,$(TOP_B)/5_4_eco.odb $(TOP_B)/5_4_eco.rcx.spef $(TOP_SETUP) $(TOP_FUNC_SDC) flow/sbc_top/hold.tcl))
top-hold: $(TOP_B)/5_5_hold.odb

# fill, final database and netlist
$(eval $(call top_stage,6_final,flow/sbc_top/finish.tcl,$(TOP_B)/5_5_hold.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/sbc_top/finish.tcl))
top-final: $(TOP_B)/6_final.odb $(TOP_STAMP)/6_final_report
$(TOP_B)/6_final.v: $(TOP_B)/6_final.odb
	@test -s $@
$(TOP_B)/5_1_grt.v: $(TOP_B)/5_1_grt.odb
	@test -s $@

# GDS: the final DEF with the slice's GDS and the kit's cell layouts
SLICE_GDS := $(SLICE_BUILD)/6_final.gds
$(TOP_B)/6_final.gds: $(TOP_B)/6_final.def $(SLICE_GDS) scripts/merge_top_gds.py
	$(PYTHON_EXE) scripts/merge_top_gds.py --def $< --lef "$(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF)" \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --gds "$(SLICE_GDS) $(CELL_GDS)" --out $@ 2>&1 | tee $(TOP_B)/logs/6_gds.log
top-gds: $(TOP_B)/6_final.gds top-final

# Abstract views of the top for the chip: a LEF from the final database, and a timing model of the
# functional mode per corner, each corner in a session of its own, from the final netlists of both
# levels and their extracted wires
TOP_VIEWS := $(TOP_B)/views

# The timer drops a coupling capacitor at a block's port node when it reads the block's wires under
# read_spef -path (0.88 fF on n_ld_data[200]), so the sessions that time both levels read this copy,
# in which those capacitors go to ground, as the timer takes every other one.
TOP_SLICE_FLAT_SPEF := $(TOP_VIEWS)/sbc_slice.flat.spef
$(TOP_SLICE_FLAT_SPEF): $(SLICE_BUILD)/6_final.rcx.spef scripts/harness_netlist.py
	@mkdir -p $(@D)
	python3 scripts/harness_netlist.py --slice-spef $< --flat-spef $@

TOP_VIEW_INPUTS := $(TOP_B)/6_final.odb $(TOP_B)/6_final.v $(TOP_B)/6_final.rcx.spef $(SLICE_BUILD)/6_final.v \
	$(TOP_SLICE_FLAT_SPEF) $(TOP_FUNC_SDC) flow/sbc_top/views.tcl flow/sbc_top/top.mk
$(TOP_STAMP)/views: $(TOP_VIEW_INPUTS) FORCE
	$(call write_stamp,$(TOP_VIEW_INPUTS))

top_view = VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_SLICE_NETLIST=$(SLICE_BUILD)/6_final.v VIEW_SLICE_SPEF=$(TOP_SLICE_FLAT_SPEF) \
	$(PNR_RUN) -log $(TOP_B)/logs/views_$(1).log flow/sbc_top/views.tcl

# The clock port alone loses its driving cell, so the data inputs keep the neighbours' drive.
$(TOP_VIEWS)/sbc_top.abstract.lef: $(TOP_STAMP)/views
	@mkdir -p $(TOP_VIEWS) $(TOP_B)/logs
	sed '/^ *set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' $(TOP_FUNC_SDC) > $(TOP_VIEWS)/sbc_top.views.sdc
	grep -q 'set_driving_cell .*all_inputs -no_clocks' $(TOP_VIEWS)/sbc_top.views.sdc
	VIEW_CORNER= $(PNR_RUN) -log $(TOP_B)/logs/views_abstract.log flow/sbc_top/views.tcl
	$(call top_view,slow,$(SLOW_LIBS))
	$(call top_view,typical,$(TYPICAL_LIBS))
	$(call top_view,fast,$(FAST_LIBS))
	@test -s $(TOP_VIEWS)/sbc_top_slow.lib && test -s $(TOP_VIEWS)/sbc_top_typical.lib && \
		test -s $(TOP_VIEWS)/sbc_top_fast.lib && test -s $@
$(TOP_VIEWS)/sbc_top_slow.lib $(TOP_VIEWS)/sbc_top_typical.lib $(TOP_VIEWS)/sbc_top_fast.lib: $(TOP_VIEWS)/sbc_top.abstract.lef ;

# The bump feed points go into sign-off as generated by the floorplan.
top-power-sources: $(TOP_B)/2_floorplan.odb
	cp $(TOP_B)/power_sources.toml signoff/$(TOP_LEVEL).power.toml

check-power-sources: $(TOP_B)/2_floorplan.odb
	cmp $(TOP_B)/power_sources.toml signoff/$(TOP_LEVEL).power.toml

# Flat timing across both levels: the top's final netlist and parasitics with every slice's,
# each mode and corner in a session of its own
FLAT_B := $(TOP_B)/flat
# The timer's searches run on FLAT_THREADS threads; its results do not depend on the count.
FLAT_THREADS ?= 4
FLAT_RUN = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_CASES := func.slow func.typical func.fast shift.slow shift.typical shift.fast
FLAT_LIBS.slow = $(call lib_files,SS,LVT SLVT) $(MACRO_LIBS)
FLAT_LIBS.typical = $(call lib_files,TT,LVT SLVT) $(MACRO_LIBS)
FLAT_LIBS.fast = $(call lib_files,FF,LVT SLVT) $(patsubst $(LIB_DIR)/%.lib,$(B)/libs/%_fast.lib,$(MACRO_LIBS))
# FLAT_TOP_STAGE=5_1_grt times the globally routed top, whose wires are not annotated.
FLAT_TOP_STAGE ?= 6_final
FLAT_TOP_SPEF := $(if $(filter 6_final 5_2_route,$(FLAT_TOP_STAGE)),$(TOP_B)/$(FLAT_TOP_STAGE).rcx.spef)
# The slices' wires come from the grounded copy above.
FLAT_INPUTS := $(TOP_B)/$(FLAT_TOP_STAGE).v $(FLAT_TOP_SPEF) $(SLICE_BUILD)/6_final.v $(TOP_SLICE_FLAT_SPEF)
$(FLAT_B)/stamps/%: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/clock_reference.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) FORCE
	$(call write_stamp,$(FLAT_INPUTS) scripts/flat_timing.tcl scripts/clock_reference.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC),$(CLOCK_REFERENCE))

# One case's settings: mode, corner and reports folder. The die pins count from CLOCK_REFERENCE,
# which the configuration exports.
flat_case = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) FLAT_LIBS="$(FLAT_LIBS.$(2))" \
	FLAT_NETLISTS="$(TOP_B)/$(FLAT_TOP_STAGE).v $(SLICE_BUILD)/6_final.v" FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" \
	FLAT_SLICE_SPEF=$(TOP_SLICE_FLAT_SPEF) FLAT_SDC=constraints/sbc_top.$(1).sdc

# The stamps are kept, or make would take them for intermediate files and run every case again.
.PRECIOUS: $(FLAT_B)/stamps/%
$(FLAT_B)/%.summary: $(FLAT_B)/stamps/%
	@mkdir -p $(FLAT_B)
	$(call flat_case,$(firstword $(subst ., ,$*)),$(lastword $(subst ., ,$*)),$(FLAT_B)) \
	$(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_B)/$*.log 2>&1 && status=0 || status=$$?; grep '^flat timing' $(FLAT_B)/$*.log; exit $$status

flat-timing: $(FLAT_CASES:%=$(FLAT_B)/%.summary)

# A case must fail where the timer gives a register no rising clock, as it did behind every clock
# gate in release 1.2's shift cases. The test holds the enable of one slice gate at 1, which stops
# the rising clock there, in the shift case at the fast corner, and passes only where that case
# fails on its count of registers.
FLAT_TEST_B := $(FLAT_B)/test
FLAT_TEST_GATE := u_slice0/u_windows.u_gate_port.u_icg
.PHONY: flat-timing-test
flat-timing-test: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/clock_reference.tcl $(TOP_SHIFT_SDC)
	@mkdir -p $(FLAT_TEST_B)
	$(call flat_case,shift,fast,$(FLAT_TEST_B)) FLAT_HELD_GATE=$(FLAT_TEST_GATE) \
	$(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_TEST_B)/shift.fast.log 2>&1 && status=0 || status=$$?; \
	line=$$(grep '^flat timing' $(FLAT_TEST_B)/shift.fast.log || true); echo "$$line"; \
	test $$status -ne 0 || { echo "flat timing test: the case passed with $(FLAT_TEST_GATE) held" >&2; exit 1; }; \
	grep -q ': FAIL (.*registers without a rising clock arrival' <<< "$$line" || \
		{ echo "flat timing test: the case did not fail on the register count" >&2; exit 1; }
	@echo "flat timing fails on a register that the timer gives no rising clock, as it should"

# The hand-off's shift constraints, each read as chip integration reads it: the top's on the top's and
# the slice's final netlists together, the slice's on the slice's alone. Each fails unless every
# register and SRAM clock pin of the netlists has a rising clock. The hand-off carries the report.
SHIFT_B := $(TOP_B)/shift_registers
SHIFT_RUN = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
shift_check = SHIFT_LIBS="$(FLAT_LIBS.slow)" SHIFT_LEVEL=$(1) SHIFT_TOP=$(2) SHIFT_NETLISTS="$(3)" SHIFT_SDC=$(4)
SHIFT_INPUTS := $(TOP_B)/6_final.v $(SLICE_BUILD)/6_final.v scripts/shift_registers.tcl scripts/clock_reference.tcl
$(SHIFT_B)/shift_registers.rpt: $(SHIFT_INPUTS) $(TOP_SHIFT_SDC) constraints/sbc_slice.shift.sdc
	@mkdir -p $(@D)
	status=0; \
	$(call shift_check,$(SLICE_LEVEL),sbc_slice,$(SLICE_BUILD)/6_final.v,constraints/sbc_slice.shift.sdc) \
		$(SHIFT_RUN) scripts/shift_registers.tcl > $(SHIFT_B)/slice.log 2>&1 || status=1; \
	$(call shift_check,$(TOP_LEVEL),sbc_top,$(TOP_B)/6_final.v $(SLICE_BUILD)/6_final.v,$(TOP_SHIFT_SDC)) \
		$(SHIFT_RUN) scripts/shift_registers.tcl > $(SHIFT_B)/top.log 2>&1 || status=1; \
	grep -h '^shift registers' $(SHIFT_B)/slice.log $(SHIFT_B)/top.log > $@.new || status=1; \
	sha256sum constraints/sbc_slice.shift.sdc $(TOP_SHIFT_SDC) >> $@.new; cat $@.new; \
	test $$(grep -c ': PASS:' $@.new) -eq 2 || status=1; \
	if [ $$status -eq 0 ]; then mv $@.new $@; else echo "shift registers: FAIL (logs in $(SHIFT_B))" >&2; exit 1; fi

.PHONY: shift-registers shift-registers-test
shift-registers: $(SHIFT_B)/shift_registers.rpt

# The check must fail on constraints that hold scan_en itself at 1, as release 1.3's did: the slice's
# with its case value moved back onto the port.
shift-registers-test: $(SHIFT_INPUTS) constraints/sbc_slice.shift.sdc
	@mkdir -p $(SHIFT_B)/test
	sed -e 's/^set_case_analysis 1 \[get_pins -of_objects $$scan_flops .*/set_case_analysis 1 [get_ports scan_en]/' \
		constraints/sbc_slice.shift.sdc > $(SHIFT_B)/test/held_scan_en.sdc
	grep -q '^set_case_analysis 1 \[get_ports scan_en\]$$' $(SHIFT_B)/test/held_scan_en.sdc || \
		{ echo "shift registers test: the case value was not moved onto scan_en" >&2; exit 1; }
	$(call shift_check,$(SLICE_LEVEL),sbc_slice,$(SLICE_BUILD)/6_final.v,$(SHIFT_B)/test/held_scan_en.sdc) \
		$(SHIFT_RUN) scripts/shift_registers.tcl > $(SHIFT_B)/test/slice.log 2>&1 && status=0 || status=$$?; \
	line=$$(grep '^shift registers' $(SHIFT_B)/test/slice.log || true); echo "$$line"; \
	test $$status -ne 0 || { echo "shift registers test: the check passed with scan_en held at 1" >&2; exit 1; }; \
	grep -q ': FAIL (.*registers without a rising clock arrival' <<< "$$line" || \
		{ echo "shift registers test: the check did not fail on the register count" >&2; exit 1; }
	@echo "the shift-register check fails on constraints that hold scan_en at 1, as it should"

# Supply sensitivity of the top's cells, simulated on the kit's cell netlists at each corner
SENSITIVITY_B := build/supply_sensitivity
$(SENSITIVITY_B)/stamp: scripts/supply_sensitivity.py FORCE
	$(call write_stamp,scripts/supply_sensitivity.py,$(PDK_ROOT)/asap7)

$(SENSITIVITY_B)/sensitivity.txt: $(SENSITIVITY_B)/stamp
	OMP_NUM_THREADS=1 python3 scripts/supply_sensitivity.py --out $(SENSITIVITY_B) > $(SENSITIVITY_B)/run.log 2>&1 \
		|| { tail $(SENSITIVITY_B)/run.log; exit 1; }
	cat $@

supply-sensitivity: $(SENSITIVITY_B)/sensitivity.txt

# Top timing with the static drop. The drop maps come from the power grid check of a sign-off run
# (signoff run signoff/sbc_top.toml --only ir --out FOLDER), which leaves them in FOLDER/ir.
# IR_RUN names that folder, and the run fails where it holds no readable map. The maps stop at the
# slices' supply pins, and IR_SLICE_DROP_PCT adds a drop inside the slices (VDD's and VSS's, in
# percent of the supply).
IR_RUN ?= $(SIGNOFF_TOP_OUT)
IR_SLICE_DROP_PCT ?= 0
IR_B := $(TOP_B)/ir_timing
IR_TIMING_RUN = openroad -no_init -no_splash -threads 1 -exit
IR_INPUTS := $(TOP_B)/6_final.def $(TOP_B)/6_final.rcx.spef $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB) \
	$(SENSITIVITY_B)/sensitivity.txt
$(IR_B)/func.%.summary: $(IR_INPUTS) scripts/ir_timing.tcl $(TOP_FUNC_SDC) FORCE
	@mkdir -p $(IR_B)
	IR_CORNER=$* IR_REPORTS=$(IR_B) IR_DROP_DIR=$(IR_RUN)/ir IR_SENSITIVITY=$(SENSITIVITY_B)/sensitivity.txt \
	IR_LIBS="$(if $(filter slow,$*),$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS))" IR_DEF=$(TOP_B)/6_final.def \
	IR_SPEF=$(TOP_B)/6_final.rcx.spef IR_SDC=$(TOP_FUNC_SDC) IR_SLICE_DROP_PCT=$(IR_SLICE_DROP_PCT) \
	$(IR_TIMING_RUN) scripts/ir_timing.tcl > $(IR_B)/func.$*.log 2>&1 || status=$$?; \
	sed -n '/^group /,$$p' $(IR_B)/func.$*.log; grep -m1 -i '^error\|ir timing' $(IR_B)/func.$*.log || true; exit $${status:-0}

ir-timing: $(IR_B)/func.slow.summary $(IR_B)/func.fast.summary

# Hand-off views, into build/handoff. The text views that views/ keeps come first, each opened
# with a line that names its generator in place of the one that the tool writes.
HANDOFF_SLICE_VIEWS := $(HANDOFF)/sbc_slice.lef $(HANDOFF)/sbc_slice_slow.lib $(HANDOFF)/sbc_slice_typical.lib \
	$(HANDOFF)/sbc_slice_fast.lib $(HANDOFF)/sbc_slice.port_budgets.csv
HANDOFF_TOP_VIEWS := $(HANDOFF)/sbc_top.lef $(HANDOFF)/sbc_top_slow.lib $(HANDOFF)/sbc_top_typical.lib \
	$(HANDOFF)/sbc_top_fast.lib $(HANDOFF)/die_pin_order.csv
define with_header
	@mkdir -p $(@D)
	{ echo "$(1)"; sed -e '1{/^#/d;/^\/\*.*\*\/$$/d}' $(2); } > $@
endef
SLICE_LEF_HEADER := \# sbc_slice abstract, generated by flow/sbc_slice/views.tcl from the final slice (make handoff). Do not edit.
SLICE_LIB_HEADER = /* sbc_slice timing model, $* corner, generated by flow/sbc_slice/views.tcl from the final slice (make handoff). Do not edit. */
TOP_LEF_HEADER := \# sbc_top abstract, generated by flow/sbc_top/views.tcl and scripts/abstract_power_pins.py from the final top (make handoff). Do not edit.
TOP_LIB_HEADER = /* sbc_top timing model of the functional mode, $* corner, generated by flow/sbc_top/views.tcl from the final top (make handoff). Do not edit. */
PIN_ORDER_HEADER := \# Die pin order of sbc_top, generated by scripts/die_pin_order.tcl in the top's floorplan (make handoff). Do not edit.

$(HANDOFF)/sbc_slice.lef: $(SLICE_ABSTRACT)
	$(call with_header,$(SLICE_LEF_HEADER),$<)

$(HANDOFF)/sbc_slice_%.lib: $(SLICE_VIEWS)/sbc_slice_%.lib
	$(call with_header,$(SLICE_LIB_HEADER),$<)

$(HANDOFF)/sbc_slice.port_budgets.csv: $(SLICE_ABSTRACT) constraints/sbc_slice.func.sdc constraints/sbc_slice.shift.sdc \
		scripts/port_budgets.py scripts/layout_text.py
	@mkdir -p $(@D)
	python3 scripts/port_budgets.py --lef $< --out $@ \
		--sdc func=constraints/sbc_slice.func.sdc shift=constraints/sbc_slice.shift.sdc

# The top's abstract gets its M8 and M9 supply straps as power pins.
$(HANDOFF)/sbc_top.lef: $(TOP_VIEWS)/sbc_top.abstract.lef $(TOP_B)/6_final.def scripts/abstract_power_pins.py \
		scripts/layout_text.py
	@mkdir -p $(@D)
	python3 scripts/abstract_power_pins.py --lef $< --def $(TOP_B)/6_final.def --layers "M8 M9" --out $@.pins
	$(call with_header,$(TOP_LEF_HEADER),$@.pins)
	rm $@.pins

$(HANDOFF)/sbc_top_%.lib: $(TOP_VIEWS)/sbc_top_%.lib
	$(call with_header,$(TOP_LIB_HEADER),$<)

$(HANDOFF)/die_pin_order.csv: $(TOP_B)/2_floorplan.odb
	$(call with_header,$(PIN_ORDER_HEADER),$(TOP_B)/die_pin_order.csv)

.PHONY: handoff-slice-views handoff-top-views committed-views check-abstract-pins check-abstract-pins-test
handoff-slice-views: $(HANDOFF_SLICE_VIEWS)
handoff-top-views: $(HANDOFF_TOP_VIEWS)

# The text views of moderate size are kept in views/, and sign-off holds them against the rebuilt
# ones. The top's timing models (20 MB each) stay in build/handoff only.
COMMITTED_VIEWS := sbc_slice.lef sbc_slice_slow.lib sbc_slice_typical.lib sbc_slice_fast.lib sbc_slice.port_budgets.csv \
	sbc_top.lef die_pin_order.csv
committed-views: $(COMMITTED_VIEWS:%=$(HANDOFF)/%)
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# Every pin shape of the top's abstract lies on its net's pin, or supply strap, in the final DEF.
# The test moves one pin of a copy by a track and expects the check to fail on it.
check-abstract-pins: $(HANDOFF)/sbc_top.lef $(TOP_B)/6_final.def
	python3 scripts/check_abstract_pins.py --lef $< --def $(TOP_B)/6_final.def

check-abstract-pins-test: $(HANDOFF)/sbc_top.lef $(TOP_B)/6_final.def
	@mkdir -p $(HANDOFF)/test
	python3 tests/move_abstract_pin.py --lef $< --pin 'n_ld_data[300]' --dy 0.144 --out $(HANDOFF)/test/sbc_top.moved.lef
	if python3 scripts/check_abstract_pins.py --lef $(HANDOFF)/test/sbc_top.moved.lef --def $(TOP_B)/6_final.def \
		> $(HANDOFF)/test/check.log; then cat $(HANDOFF)/test/check.log; echo "abstract pin check passed a moved pin" >&2; exit 1; fi
	grep -F 'n_ld_data[300]: M' $(HANDOFF)/test/check.log
	@echo "abstract pin check fails on the moved pin, as it should"

# Equivalence of the top's synthesized netlist with another netlist of the top, such as a
# release's: make top-netlist-equivalence GOLDEN_NETLIST=FILE. The slices are compared at their pins.
.PHONY: top-netlist-equivalence
top-netlist-equivalence: $(TOP_B)/1_synth.v $(TOP_SLICE_SLOW_LIB)
	@test -n "$(GOLDEN_NETLIST)" || { echo "top-netlist-equivalence: GOLDEN_NETLIST names no netlist" >&2; exit 1; }
	THREADS=$(TOP_THREADS) $(TOP_NETLIST_EQUIV_RUN) $(GOLDEN_NETLIST) $< $(TOP_B)/netlist_equivalence

# The slices' west-edge pins of both rows on the top's M4 and M6 tracks, after the floorplan and
# in the final layout
TOP_PINS_RUN = openroad -no_init -no_splash -threads 2 -exit
TOP_PINS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF)
TOP_PINS_STAGES := 2_floorplan 6_final
.PHONY: check-top-pins check-top-pins-test top-signal-pictures $(TOP_PINS_STAGES:%=check-top-pins-%)
check-top-pins: $(TOP_PINS_STAGES:%=check-top-pins-%)
$(TOP_PINS_STAGES:%=check-top-pins-%): check-top-pins-%: $(TOP_B)/%.def $(TOP_SLICE_LEF) scripts/check_top_pins.tcl
	@mkdir -p $(TOP_B)/reports
	TOP_PINS_DEF=$< TOP_PINS_LEFS="$(TOP_PINS_LEFS)" $(TOP_PINS_RUN) scripts/check_top_pins.tcl \
		| grep -v '^\[INFO ODB' | tee $(TOP_B)/reports/$*.top_pins.rpt

# The test moves the north row of a copy of the floorplan and expects the check to fail on that
# row alone. A case is the move (um), the layer whose pins it puts off their tracks and the layer
# whose pins stay on them: half an M6 track is two M4 tracks, and one M6 track is 4/3 of an M4 one.
TOP_PINS_TEST := $(TOP_B)/test/top_pins
TOP_PINS_CASES := 0.096:M6:M4 0.064:M4:M6
check-top-pins-test: $(TOP_B)/2_floorplan.def $(TOP_SLICE_LEF) scripts/check_top_pins.tcl tests/move_slice_row.py
	@mkdir -p $(TOP_PINS_TEST)
	for case in $(TOP_PINS_CASES); do \
		IFS=: read move off kept <<< "$$case"; log=$(TOP_PINS_TEST)/check_$$move.log; \
		python3 tests/move_slice_row.py --def $< --row north --dy $$move --out $(TOP_PINS_TEST)/moved.def \
			> $(TOP_PINS_TEST)/moved.txt; \
		if TOP_PINS_DEF=$(TOP_PINS_TEST)/moved.def TOP_PINS_LEFS="$(TOP_PINS_LEFS)" $(TOP_PINS_RUN) \
			scripts/check_top_pins.tcl > $$log 2>&1; then \
			cat $$log; echo "top pin check passed a row moved by $$move um" >&2; exit 1; fi; \
		echo "north row moved by $$move um:"; grep '^row at \|^fault: \|^top pin check' $$log; \
		grep '^off track: ' $$log | sed 's|^off track: \([^/]*\)/.*|\1|' | sort -u | diff - <(sort $(TOP_PINS_TEST)/moved.txt); \
		grep -q "^off track: .* $$off at " $$log; \
		if grep "^off track: .* $$kept at " $$log; then echo "$$kept pins reported off track" >&2; exit 1; fi; \
	done
	@echo "top pin check fails on the moved row's pins, as it should"

# Spare clusters of the top by region (full ones in the west strip, ones without flops along the
# spine, none in the edge gaps or channels, every cell of the strip and spine within 20 um of one on
# each axis) and every scan flop's SE on the enable tree, after placement and in the final layout
TOP_SPARES_STAGES := 3_place 6_final
.PHONY: check-top-spares check-top-spares-test $(TOP_SPARES_STAGES:%=check-top-spares-%)
check-top-spares: $(TOP_SPARES_STAGES:%=check-top-spares-%)
$(TOP_SPARES_STAGES:%=check-top-spares-%): check-top-spares-%: $(TOP_B)/%.odb scripts/check_spares.tcl scripts/spare_checks.tcl
	@mkdir -p $(TOP_B)/reports $(TOP_B)/logs
	SPARES_DB=$< $(PNR_RUN) -log $(TOP_B)/logs/$*.spares.log scripts/check_spares.tcl \
		| grep -v '^read \|^generated-by' | tee $(TOP_B)/reports/$*.spares.rpt

# The test removes the cluster nearest the most cells, then ties a spare flop's SE, in memory. The
# fault's line must pass on the layout as it is and fail with the fault.
TOP_SPARES_FAULTS := spare_cluster:spare_reach tied_enable:scan_enable
check-top-spares-test: $(TOP_B)/3_place.odb scripts/check_spares.tcl scripts/spare_checks.tcl
	@mkdir -p $(TOP_B)/test
	SPARES_DB=$< $(PNR_RUN) scripts/check_spares.tcl > $(TOP_B)/test/spares.intact.log 2>&1 || true
	for case in $(TOP_SPARES_FAULTS); do \
		fault=$${case%%:*}; line=$${case#*:}; log=$(TOP_B)/test/spares.$$fault.log; \
		grep -q "^PASS $$line " $(TOP_B)/test/spares.intact.log || \
			{ echo "spare check: $$line does not pass without a fault, so $$fault shows nothing" >&2; exit 1; }; \
		if CHECK_FAULT=$$fault SPARES_DB=$< $(PNR_RUN) scripts/check_spares.tcl > $$log 2>&1; then \
			cat $$log; echo "spare check passed with the fault $$fault" >&2; exit 1; fi; \
		grep '^fault: \|^FAIL \|^spare check' $$log; \
		grep -q "^FAIL $$line " $$log; \
	done
	@echo "spare check fails on each fault, as it should"

# Spare lists of both levels for the hand-off, from the final layouts
SPARE_LISTS := $(HANDOFF)/$(SLICE_LEVEL).spares.tsv $(HANDOFF)/$(TOP_LEVEL).spares.tsv
.PHONY: spare-lists
spare-lists: $(SPARE_LISTS)
$(HANDOFF)/$(SLICE_LEVEL).spares.tsv: $(SLICE_BUILD)/6_final.odb scripts/spare_list.tcl scripts/spare_checks.tcl
	@mkdir -p $(@D) $(SLICE_BUILD)/logs
	SPARES_DB=$< SPARES_LEVEL=$(SLICE_LEVEL) SPARES_OUT=$@ $(PNR_RUN) -log $(SLICE_BUILD)/logs/spare_list.log scripts/spare_list.tcl
$(HANDOFF)/$(TOP_LEVEL).spares.tsv: $(TOP_B)/6_final.odb scripts/spare_list.tcl scripts/spare_checks.tcl
	@mkdir -p $(@D) $(TOP_B)/logs
	SPARES_DB=$< SPARES_LEVEL=$(TOP_LEVEL) SPARES_OUT=$@ $(PNR_RUN) -log $(TOP_B)/logs/spare_list.log scripts/spare_list.tcl

# Pictures of the top's signal wires (M2 to M7) in the final layout: the whole die, one column with
# its channels and edge gaps, and the spine where it crosses a channel
top-signal-pictures: $(TOP_B)/6_final.def $(TOP_SLICE_LEF) scripts/signal_picture.tcl
	@mkdir -p $(TOP_B)/pictures
	LAYOUT_DEF=$< LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF)" \
	LAYOUT_IMAGE=$(TOP_B)/pictures/$(TOP_LEVEL)_signals.png $(VIEWER_RUN) scripts/signal_picture.tcl
	@ls -l $(TOP_B)/pictures/$(TOP_LEVEL)_signals*.png

# The top's timing models against flat timing. Neighbour registers on a sample of north, south,
# near-row and far-row data and credit pins, clocked at the clock reference (the mean arrival at the
# top's registers, which flat timing of the functional mode reports at each corner), are timed through the model of each corner, through the top's netlist with
# the slices' models, and through the flat netlists, each with its parasitics. Every slack of the
# model must agree with the flat one within 5 ps.
HARNESS_B := $(TOP_B)/harness
# The reference in ps from flat timing's clock report of the corner; the recipe fails where it finds none.
harness_insertion = insertion=$$(sed -n 's/^reference pin .*, mean of the top.s [0-9]* registers \([0-9.-]*\) ps$$/\1/p' \
	$(FLAT_B)/func.$(1).clock.rpt); test -n "$$insertion" || { echo "harness: no clock reference in $(FLAT_B)/func.$(1).clock.rpt" >&2; exit 1; };
harness_cells = $(call lib_files,$(if $(filter slow,$(1)),SS,FF),LVT SLVT)
harness_macros = $(if $(filter slow,$(1)),$(MACRO_LIBS),$(patsubst $(LIB_DIR)/%.lib,$(B)/libs/%_fast.lib,$(MACRO_LIBS)))

$(HARNESS_B)/sbc_harness.v $(HARNESS_B)/samples.tsv &: $(TOP_B)/6_final.v scripts/harness_netlist.py
	@mkdir -p $(@D)
	python3 scripts/harness_netlist.py --netlist $< --wrapper $(HARNESS_B)/sbc_harness.v --samples $(HARNESS_B)/samples.tsv

$(HARNESS_B)/model.%.tsv: $(HARNESS_B)/sbc_harness.v $(HARNESS_B)/samples.tsv $(HANDOFF)/sbc_top_%.lib scripts/model_against_flat.tcl \
		$(FLAT_B)/func.%.summary
	$(call harness_insertion,$*) HARNESS_VIEW=model HARNESS_CORNER=$* HARNESS_LIBS="$(call harness_cells,$*)" HARNESS_TOP_LIB=$(HANDOFF)/sbc_top_$*.lib \
	HARNESS_WRAPPER=$< HARNESS_SAMPLES=$(HARNESS_B)/samples.tsv HARNESS_INSERTION=$$insertion HARNESS_OUT=$@ \
	$(FLAT_RUN) scripts/model_against_flat.tcl > $(HARNESS_B)/model.$*.log 2>&1

# The top's netlist with the slices' models tells which level's model a difference comes from.
$(HARNESS_B)/slices.%.tsv: $(HARNESS_B)/samples.tsv $(TOP_B)/6_final.v $(TOP_B)/6_final.rcx.spef $(SLICE_VIEWS)/sbc_slice_%.lib \
		scripts/model_against_flat.tcl $(FLAT_B)/func.%.summary
	$(call harness_insertion,$*) HARNESS_VIEW=slices HARNESS_CORNER=$* HARNESS_LIBS="$(call harness_cells,$*)" HARNESS_SLICE_LIB=$(SLICE_VIEWS)/sbc_slice_$*.lib \
	HARNESS_NETLISTS=$(TOP_B)/6_final.v HARNESS_TOP_SPEF=$(TOP_B)/6_final.rcx.spef HARNESS_SAMPLES=$< \
	HARNESS_INSERTION=$$insertion HARNESS_OUT=$@ $(FLAT_RUN) scripts/model_against_flat.tcl > $(HARNESS_B)/slices.$*.log 2>&1

$(HARNESS_B)/flat.%.tsv: $(HARNESS_B)/samples.tsv $(TOP_B)/6_final.v $(TOP_B)/6_final.rcx.spef $(SLICE_BUILD)/6_final.v \
		$(TOP_SLICE_FLAT_SPEF) scripts/model_against_flat.tcl $(FLAT_B)/func.%.summary
	$(call harness_insertion,$*) HARNESS_VIEW=flat HARNESS_CORNER=$* HARNESS_LIBS="$(call harness_cells,$*) $(call harness_macros,$*)" \
	HARNESS_NETLISTS="$(TOP_B)/6_final.v $(SLICE_BUILD)/6_final.v" HARNESS_TOP_SPEF=$(TOP_B)/6_final.rcx.spef \
	HARNESS_SLICE_SPEF=$(TOP_SLICE_FLAT_SPEF) HARNESS_SAMPLES=$< HARNESS_INSERTION=$$insertion \
	HARNESS_OUT=$@ $(FLAT_RUN) scripts/model_against_flat.tcl > $(HARNESS_B)/flat.$*.log 2>&1

HARNESS_CASES := model.slow slices.slow flat.slow model.fast slices.fast flat.fast

.PHONY: model-against-flat
model-against-flat: $(HARNESS_CASES:%=$(HARNESS_B)/%.tsv) scripts/compare_model_flat.py
	python3 scripts/compare_model_flat.py --samples $(HARNESS_B)/samples.tsv --results $(HARNESS_B) \
		--out $(HARNESS_B)/model_against_flat.rpt

# Sign-off results of the top that go with the views: its static drop maps, the power of each
# instance on the workload and the bump feed points. The run must be of this final DEF.
TOP_SIGNOFF_RUN ?= $(SIGNOFF_TOP_OUT)
HANDOFF_SIGNOFF := $(TOP_SIGNOFF_RUN)/ir/VDD.voltage.csv $(TOP_SIGNOFF_RUN)/ir/VSS.voltage.csv $(TOP_SIGNOFF_RUN)/ir/VDD.log \
	$(TOP_SIGNOFF_RUN)/ir/VSS.log $(TOP_SIGNOFF_RUN)/power/instances.tsv $(TOP_SIGNOFF_RUN)/report.json

handoff: $(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS) spare-lists check-abstract-pins check-abstract-pins-test $(TOP_B)/6_final.gds \
		$(TOP_B)/6_final.v $(TOP_B)/6_final.rcx.spef $(SLICE_BUILD)/6_final.gds $(SLICE_BUILD)/6_final.v \
		$(SLICE_BUILD)/6_final.rcx.spef flat-timing $(HARNESS_CASES:%=$(HARNESS_B)/%.tsv) $(SHIFT_B)/shift_registers.rpt \
		shift-registers-test
	@for file in $(HANDOFF_SIGNOFF); do test -s $$file || { echo "handoff: $$file is missing" >&2; exit 1; }; done
	python3 -c 'import json, sys; sys.exit(json.load(open("$(TOP_SIGNOFF_RUN)/report.json"))["inputs"].get("$(TOP_B)/6_final.def") != sys.argv[1])' \
		$$(sha256sum $(TOP_B)/6_final.def | cut -d' ' -f1) || { echo "handoff: $(TOP_SIGNOFF_RUN) is not a run of this top" >&2; exit 1; }
	@mkdir -p $(HANDOFF)/flat_timing $(HANDOFF)/signoff
	cp $(TOP_B)/6_final.gds $(HANDOFF)/sbc_top.gds
	cp $(TOP_B)/6_final.v $(HANDOFF)/sbc_top.v
	cp $(TOP_B)/6_final.rcx.spef $(HANDOFF)/sbc_top.spef
	cp $(SLICE_BUILD)/6_final.gds $(HANDOFF)/sbc_slice.gds
	cp $(SLICE_BUILD)/6_final.v $(HANDOFF)/sbc_slice.v
	cp $(SLICE_BUILD)/6_final.rcx.spef $(HANDOFF)/sbc_slice.spef
	cp constraints/sbc_top.func.sdc constraints/sbc_top.shift.sdc constraints/sbc_slice.func.sdc constraints/sbc_slice.shift.sdc $(HANDOFF)/
	cp $(SHIFT_B)/shift_registers.rpt $(HANDOFF)/shift_registers.rpt
	cp signoff/$(TOP_LEVEL).power.toml $(HANDOFF)/sbc_top.bumps.toml
	cp $(TOP_SIGNOFF_RUN)/ir/VDD.voltage.csv $(HANDOFF)/signoff/sbc_top.VDD.drop.csv
	cp $(TOP_SIGNOFF_RUN)/ir/VSS.voltage.csv $(HANDOFF)/signoff/sbc_top.VSS.drop.csv
	cp $(TOP_SIGNOFF_RUN)/ir/VDD.log $(HANDOFF)/signoff/sbc_top.VDD.drop.rpt
	cp $(TOP_SIGNOFF_RUN)/ir/VSS.log $(HANDOFF)/signoff/sbc_top.VSS.drop.rpt
	cp $(TOP_SIGNOFF_RUN)/power/instances.tsv $(HANDOFF)/signoff/sbc_top.power.tsv
	cp $(TOP_SIGNOFF_RUN)/report.json $(HANDOFF)/signoff/sbc_top.signoff.json
	cp $(FLAT_CASES:%=$(FLAT_B)/%.summary) $(FLAT_CASES:%=$(FLAT_B)/%.setup.rpt) $(FLAT_CASES:%=$(FLAT_B)/%.hold.rpt) \
		$(FLAT_CASES:%=$(FLAT_B)/%.far_row.rpt) $(HANDOFF)/flat_timing/
	status=0; python3 scripts/compare_model_flat.py --samples $(HARNESS_B)/samples.tsv --results $(HARNESS_B) \
		--out $(HANDOFF)/model_against_flat.rpt || status=1; \
	cd $(HANDOFF) && sha256sum *.* signoff/* flat_timing/* > SHA256SUMS; exit $$status

# landing check: the top through synthesis and placement, early sign-off on the placed DEF, the
# slices' west pins on their tracks with its test, and the committed bump feed points against the
# floorplan's
CI_TARGETS += ci-top
.PHONY: ci-top
ci-top: top-synth early-top check-power-sources check-top-pins-2_floorplan check-top-pins-test check-top-spares-3_place check-top-spares-test

# Sign-off of the top, after the slice's own whole run ('levels' reads it)
signoff-config: signoff-top
signoff-top: $(TOP_B)/6_final.gds handoff-top-views signoff-slice
	signoff run signoff/$(TOP_LEVEL).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_TOP_OUT)

# Release runs on the layouts that make signoff built: the release bars, nothing open. `make
# release` runs all four levels, each with its own folder; release-config the configuration's two.
.PHONY: release release-6 release-8 release-config release-slice release-top drc-seed
release: release-6 release-8
release-6 release-8: release-%:
	$(MAKE) CONFIG=$* release-config
release-config: release-top
release-slice:
	signoff run signoff/$(SLICE_LEVEL).toml --release $(RELEASE_FLAGS) --out build/release-$(SLICE_LEVEL)
release-top: release-slice
	signoff run signoff/$(TOP_LEVEL).toml --release $(RELEASE_FLAGS) --out build/release-$(TOP_LEVEL)

# Further draws of the DRC windows on the built layouts: make drc-seed LEVEL=sbc_top SEED=2
drc-seed:
	signoff run signoff/$(LEVEL).toml --only drc --seed $(SEED) $(RELEASE_FLAGS) --out build/drc-$(LEVEL)-seed$(SEED)
