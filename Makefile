# Kalyke-SBC build: slice implementation flow, its checks and views. Tool command lines are in tools/.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/configurations.mk
include tools/tools.mk
include tools/extract.mk
-include flow/sbc_top/top.mk
include signoff/checks.mk
include signoff/targets.mk

export THREADS
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SLICE_BUILD
export SLICE_REPORTS := $(SLICE_BUILD)/reports

B := $(SLICE_BUILD)
STAMP := $(B)/stamps

.PHONY: all slice synth floorplan place cts grt route eco final gds views equivalence unit-equivalence unit-tests ci ci-6 ci-8 ci-config ci-slice check-floorplan check-floorplan-test \
	early-slice pictures hold-cells clean-slice tool-versions signoff signoff-config signoff-slice signoff-slice-quick FORCE
all: slice
slice: gds views

# RTL of the slice, in the order of its design description. A missing file stops the build,
# unless RTL_MISSING_OK=1 is given while the RTL is being written.
SLICE_RTL_LISTED := $(shell python3 -c "import json; print(' '.join(json.load(open('$(SLICE_DESIGN)'))['files']))")
ifeq ($(RTL_MISSING_OK),1)
SLICE_RTL := $(wildcard $(SLICE_RTL_LISTED))
else
SLICE_RTL := $(SLICE_RTL_LISTED)
endif

# libraries: slow corner for synthesis and setup, fast corner for hold
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
VT_SYNTH ?= LVT
lib_files = $(foreach vt,$(2),$(foreach group,$(CELL_GROUPS),$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))
MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram_256x64.lib
export SLOW_LIBS := $(call lib_files,SS,LVT SLVT) $(MACRO_LIBS)
export FAST_LIBS := $(call lib_files,FF,LVT SLVT) $(patsubst $(LIB_DIR)/%.lib,$(B)/libs/%_fast.lib,$(MACRO_LIBS))
export TYPICAL_LIBS := $(call lib_files,TT,LVT SLVT) $(MACRO_LIBS)
SYNTH_LIBS := $(call lib_files,SS,$(VT_SYNTH)) $(MACRO_LIBS)

# Cells that synthesis must not use: the kit's bars, flops without a scan twin, latches and
# scan cells, which come in only by the scan swap
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*

# The SRAMs have one typical view. The fast corner reads a copy under another library name,
# since a library name is read only once.
$(B)/libs/%_fast.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed -e 's/^library *( *$*/library ($*_fast/' $< > $@

# layout libraries
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

export SLICE_FUNC_SDC := constraints/sbc_slice.func.sdc
export SLICE_SHIFT_SDC := constraints/sbc_slice.shift.sdc

# Each stage has a stamp that holds the content hashes of its inputs. The stamp is rewritten only
# when a hash changes, so a stage reruns for new content and never for a new date alone.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# A stage fails on the log messages that tools/tools.mk lists.
define check_log
	@if grep -E '$(PNR_LOG_FAILURES)' $(1); then echo "$(1): constraint faults above" >&2; exit 1; fi
endef

FLOW_LIB := $(wildcard flow/lib/*.tcl)
SETUP := flow/sbc_slice/setup.tcl $(FLOW_LIB)

# synthesis
$(STAMP)/1_synth: $(SLICE_RTL) $(SLICE_FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call write_stamp,$(SLICE_RTL) $(SLICE_FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(B)/1_synth.v: $(STAMP)/1_synth
	@mkdir -p $(SLICE_REPORTS) $(B)/logs $(B)/synth_stages
	SYNTH_TOP=sbc_slice SYNTH_OUTPUT=$@ SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_FUNC_SDC) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$(B)/synth_stages SYNTH_REPORTS=$(SLICE_REPORTS) \
	$(SYNTH_RUN) 2>&1 | tee $(B)/logs/1_synth.log
	@test -s $@

synth: $(B)/1_synth.v

# floorplan: die, macros, pins, taps, power grid, scan flops
# The outline follows the configuration's slice count and die ratio (flow/configurations.mk).
FLOORPLAN_INPUTS := $(B)/1_synth.v $(SETUP) $(SLICE_FUNC_SDC) flow/sbc_slice/floorplan.tcl \
	flow/sbc_slice/pins.tcl flow/sbc_slice/pdn.tcl flow/lib/scan.tcl
$(STAMP)/2_floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),'parameter int SLICES = $(SLICES)' 'ratio $(SLICE_DIE_RATIO)' 'outline $(SLICE_OUTLINE)' 'power columns from M7 track $(POWER_COLUMN_SHIFT)' $(SLOW_LIBS) $(FAST_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

$(B)/2_floorplan.odb: $(STAMP)/2_floorplan | $(FAST_LIBS)
	@mkdir -p $(SLICE_REPORTS) $(B)/logs
	$(PNR_RUN) -log $(B)/logs/2_floorplan.log flow/sbc_slice/floorplan.tcl
	$(call check_log,$(B)/logs/2_floorplan.log)
	@test -s $@ && test -s $(B)/2_floorplan.def

floorplan: $(B)/2_floorplan.odb

# global placement, scan stitching and repair
PLACE_INPUTS := $(B)/2_floorplan.odb $(SETUP) $(SLICE_FUNC_SDC) flow/sbc_slice/place.tcl flow/lib/scan.tcl
$(STAMP)/3_place: $(PLACE_INPUTS) FORCE
	$(call write_stamp,$(PLACE_INPUTS))

$(B)/3_place.odb: $(STAMP)/3_place | $(FAST_LIBS)
	@mkdir -p $(SLICE_REPORTS) $(B)/logs
	$(PNR_RUN) -log $(B)/logs/3_place.log flow/sbc_slice/place.tcl
	$(call check_log,$(B)/logs/3_place.log)
	@test -s $@ && test -s $(B)/3_place.def

place: $(B)/3_place.odb

# A stage from the routed side of the flow: $(1) stage name, $(2) script, $(3) inputs
define layout_stage
$(STAMP)/$(1): $(3) FORCE
	$$(call write_stamp,$(3))

$(B)/$(1).odb: $(STAMP)/$(1) | $(FAST_LIBS)
	@mkdir -p $(SLICE_REPORTS) $(B)/logs
	$(PNR_RUN) -log $(B)/logs/$(1).log $(2)
	$$(call check_log,$(B)/logs/$(1).log)
	@test -s $$@ && test -s $(B)/$(1).def

$(B)/$(1).def: $(B)/$(1).odb
endef

# clock tree, timing repair against it
$(eval $(call layout_stage,4_cts,flow/sbc_slice/clock.tcl,$(B)/3_place.odb $(SETUP) $(SLICE_FUNC_SDC) flow/sbc_slice/clock.tcl flow/lib/checks.tcl))
cts: $(B)/4_cts.odb

# The clock tree stage stitches the scan chains again, and the scan shift simulation reads its
# chain file.
export SLICE_SCAN_CHAINS := $(B)/4_cts.scan_chains.tsv
$(SLICE_SCAN_CHAINS): $(B)/4_cts.odb

# global route and repair; the stage fails on overflow or setup far from met
$(eval $(call layout_stage,5_1_grt,flow/sbc_slice/global_route.tcl,$(B)/4_cts.odb $(SETUP) $(SLICE_FUNC_SDC) flow/sbc_slice/global_route.tcl flow/lib/checks.tcl))
grt: $(B)/5_1_grt.odb

# detailed route
$(eval $(call layout_stage,5_2_route,flow/sbc_slice/route.tcl,$(B)/5_1_grt.odb $(SETUP) $(SLICE_FUNC_SDC) flow/sbc_slice/route.tcl))
route: $(B)/5_2_route.odb
$(B)/5_2_route.spef: $(B)/5_2_route.odb

# repair of the last hold, slew and setup misses on the routed slice
$(eval $(call layout_stage,5_3_eco,flow/sbc_slice/eco.tcl,$(B)/5_2_route.odb $(B)/5_2_route.spef $(SETUP) $(SLICE_FUNC_SDC) flow/sbc_slice/eco.tcl))
eco: $(B)/5_3_eco.odb

# fill, final database, netlist and parasitics
$(eval $(call layout_stage,6_final,flow/sbc_slice/finish.tcl,$(B)/5_3_eco.odb $(SETUP) $(SLICE_FUNC_SDC) flow/sbc_slice/finish.tcl flow/lib/checks.tcl))
final: $(B)/6_final.odb
$(B)/6_final.v $(B)/6_final.spef: $(B)/6_final.odb

# GDS: the final DEF with the kit's cell layouts merged in. The SRAMs have no layout and stay
# empty cells, as signoff takes them for black boxes.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(B)/6_final.gds: $(B)/6_final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --tech-lef $(TECH_LEF) --lef "$(CELL_LEFS) $(MACRO_LEFS)" \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --gds "$(CELL_GDS)" --empty 'fakeram*' --out $@ 2>&1 | tee $(B)/logs/6_gds.log
gds: $(B)/6_final.gds

# Parasitics of the final slice for its views, flat timing and the hand-off, extracted from its
# DEF with the kit's via resistances as sign-off does. The stages' own extraction takes the cuts
# as shorts. The date line is blanked, so that an extraction of the same layout gives the same
# file and the stages that read it are not run again.
SLICE_RCX_SPEF := $(B)/6_final.rcx.spef
$(SLICE_RCX_SPEF): $(B)/6_final.def flow/extract.tcl
	EXTRACT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	$(EXTRACT_RUN) flow/extract.tcl > $(B)/logs/6_final_extract.log 2>&1 || { tail $(B)/logs/6_final_extract.log; exit 1; }
	@test -s $@
	sed -i 's/^\*DATE .*/*DATE ""/' $@

# Abstract views for the top, from the final slice database: a LEF, and a timing model per
# corner, each corner in a session of its own. VIEW_STAGE=3_place gives early views. The source is
# set here, not taken from the environment, where a make of the other configuration exports its own.
VIEW_STAGE ?= 6_final
export VIEW_SOURCE := $(B)/$(VIEW_STAGE).odb
export VIEW_SPEF := $(if $(filter $(B)/6_final.odb,$(VIEW_SOURCE)),$(SLICE_RCX_SPEF))
VIEW_INPUTS := $(VIEW_SOURCE) $(SETUP) $(SLICE_FUNC_SDC) flow/sbc_slice/views.tcl $(VIEW_SPEF)
$(STAMP)/views: $(VIEW_INPUTS) FORCE
	$(call write_stamp,$(VIEW_INPUTS))

$(B)/views/sbc_slice.lef: $(STAMP)/views | $(FAST_LIBS)
	@mkdir -p $(B)/views $(B)/logs
	grep -v '^ *set_driving_cell' $(SLICE_FUNC_SDC) > $(B)/views/sbc_slice.views.sdc
	VIEW_CORNER=slow $(PNR_RUN) -log $(B)/logs/views_slow.log flow/sbc_slice/views.tcl
	VIEW_CORNER=typical $(PNR_RUN) -log $(B)/logs/views_typical.log flow/sbc_slice/views.tcl
	VIEW_CORNER=fast $(PNR_RUN) -log $(B)/logs/views_fast.log flow/sbc_slice/views.tcl
	@test -s $(B)/views/sbc_slice_slow.lib && test -s $(B)/views/sbc_slice_typical.lib && \
		test -s $(B)/views/sbc_slice_fast.lib && test -s $@

views: $(B)/views/sbc_slice.lef

# floorplan and scan targets of the placed slice
check-floorplan: $(B)/3_place.odb
	CHECK_STAGE=floorplan $(PNR_RUN) -log $(B)/logs/check_floorplan.log scripts/check_floorplan.tcl
	CHECK_STAGE=place $(PNR_RUN) -log $(B)/logs/check_placed.log scripts/check_floorplan.tcl

# The placed check again with a spare cluster removed, and with a scan flop's SE tied, in memory.
# The fault's line must pass on the layout as it is and fail with the fault.
FLOORPLAN_FAULTS := spare_cluster:spare_clusters tied_enable:scan_enable
check-floorplan-test: $(B)/3_place.odb
	CHECK_STAGE=place $(PNR_RUN) -log $(B)/logs/check_placed.intact.log scripts/check_floorplan.tcl > /dev/null 2>&1 || true
	for case in $(FLOORPLAN_FAULTS); do \
		fault=$${case%%:*}; line=$${case#*:}; log=$(B)/logs/check_placed.$$fault.log; \
		grep -q "^PASS $$line " $(B)/logs/check_placed.intact.log || \
			{ echo "floorplan check: $$line does not pass without a fault, so $$fault shows nothing" >&2; exit 1; }; \
		if CHECK_FAULT=$$fault CHECK_STAGE=place $(PNR_RUN) -log $$log scripts/check_floorplan.tcl > /dev/null 2>&1; then \
			echo "floorplan check passed with the fault $$fault" >&2; exit 1; fi; \
		grep '^fault: \|^FAIL ' $$log; \
		grep -q "^FAIL $$line " $$log; \
	done
	@echo "floorplan check fails on each fault, as it should"

# hold cells of a stage by class, with its placed cells and their area
HOLD_STAGE ?= 6_final
hold-cells: $(B)/$(HOLD_STAGE).odb
	@mkdir -p $(SLICE_REPORTS) $(B)/logs
	HOLD_DB=$< HOLD_OUT=$(SLICE_REPORTS)/$(HOLD_STAGE).hold_cells.txt \
	$(PNR_RUN) -log $(B)/logs/hold_cells_$(HOLD_STAGE).log scripts/hold_cells.tcl

# early sign-off on the placed slice
early-slice: $(B)/3_place.def
	signoff run signoff/$(SLICE_LEVEL).toml --early $(B)/3_place.def --out build/early-$(SLICE_LEVEL)

$(B)/3_place.def: $(B)/3_place.odb

# equivalence of the placed netlist with the RTL
equivalence: $(B)/equivalence/passed
$(B)/equivalence/passed: $(B)/3_place.odb $(SLICE_RTL)
	$(EQUIV_RUN) $(B)/3_place.odb "$(SLICE_RTL)" $(B)/equivalence
	@touch $@

# equivalence of the recoded slice units with their form in release 1.1, registers paired in either
# polarity (results in $(B)/unit-equivalence/results.tsv)
UNIT_EQUIV_BASE := f7c6c90d3927b3cccb8ef60a969255778ae05fb6
unit-equivalence:
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(UNIT_EQUIV_RUN) $(UNIT_EQUIV_BASE) $(B)/unit-equivalence $(UNITS)

# unit testbenches of tests/ against the reference model
CI_TARGETS += unit-tests
unit-tests:
	$(UNIT_TEST_RUN) $(B)/unit_tests

# pictures of the placed and the final slice
pictures: $(B)/3_place.def $(B)/6_final.def
	@mkdir -p $(B)/pictures
	$(VIEWER_RUN) flow/sbc_slice/picture.tcl
	PICTURE_STAGE=6_final $(VIEWER_RUN) flow/sbc_slice/picture.tcl

# landing check: the slice through global placement, its floorplan check, early sign-off and equivalence
CI_TARGETS += ci-slice
ci: ci-6 ci-8
ci-6 ci-8: ci-%:
	$(MAKE) CONFIG=$* ci-config
ci-config: $(CI_TARGETS)
ci-slice: place check-floorplan check-floorplan-test early-slice equivalence

# Sign-off of the slice, from a clean build to GDS with its ECO: the whole run, and a quick one
# of slack and electrical checks between layouts
# SIGNOFF_FLAGS passes options to both levels' whole runs (--record, -j N).
# `make signoff` runs both configurations, each in a make of its own (side by side with -j 2);
# signoff-config runs the one that CONFIG names.
SIGNOFF_FLAGS ?=
signoff: signoff-6 signoff-8
signoff-6 signoff-8: signoff-%:
	$(MAKE) CONFIG=$* signoff-config
signoff-config: signoff-slice
signoff-slice: gds views handoff-slice-views
	signoff run signoff/$(SLICE_LEVEL).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_SLICE_OUT)

signoff-slice-quick: gds
	signoff run signoff/$(SLICE_LEVEL).toml --only slack,electrical --out $(SIGNOFF_SLICE_OUT)-quick

clean-slice:
	rm -rf $(B)

FORCE:

tool-versions:
	@$(TOOL_VERSIONS)
