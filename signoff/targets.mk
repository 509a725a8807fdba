# The project's own checks: scan shift through every chain, and the targets that sign-off does
# not measure. Layers, latency and the slice's port register skew are judged by sign-off itself.

export CHECKS := build/checks-$(TOP_LEVEL)
CHECK_RUN = openroad -no_init -no_splash -threads 2 -exit
CHECK_STAGES := 3_place 4_cts 5_1_grt 5_2_route 5_3_eco 5_3_chains 5_3_clock 5_4_eco 5_5_hold 6_final
latest_def = $(lastword $(wildcard $(CHECK_STAGES:%=$(1)/%.def)))
check_spef = $(firstword $(wildcard $(basename $(1)).rcx.spef $(basename $(1)).spef))

.PHONY: scan-shift targets targets-test

# both levels run, and either failing fails the target
scan-shift:
	@status=0; \
	tools/run_scan_shift.sh slice || status=1; \
	tools/run_scan_shift.sh top || status=1; \
	exit $$status

# Figures of each level come from a session of their own. A session that fails leaves no figures,
# and the table then lists its targets as not run. The clock of both levels, the reference of the
# port budgets among it, is read in flat timing at the slow, typical and fast corners (make
# flat-timing), which the table takes as it stands.
targets: SLICE_DEF = $(call latest_def,$(SLICE_BUILD))
targets: TOP_DEF = $(call latest_def,$(TOP_B))
targets:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/floorplan.figures $(CHECKS)/slice.figures $(CHECKS)/top.figures
	-CHECK_LEVEL=floorplan CHECK_DEF=$(B)/2_floorplan.def CHECK_OUT=$(CHECKS)/floorplan.figures \
	CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	$(CHECK_RUN) scripts/check_targets.tcl > $(CHECKS)/floorplan.log 2>&1
	-$(if $(SLICE_DEF),CHECK_LEVEL=slice CHECK_DEF=$(SLICE_DEF) CHECK_OUT=$(CHECKS)/slice.figures \
	CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" CHECK_LIBS="$(SLOW_LIBS)" \
	CHECK_SDC=$(SLICE_FUNC_SDC) CHECK_SPEF="$(call check_spef,$(SLICE_DEF))" \
	$(CHECK_RUN) scripts/check_targets.tcl > $(CHECKS)/slice.log 2>&1,true)
	-$(if $(TOP_DEF),CHECK_LEVEL=top CHECK_DEF=$(TOP_DEF) CHECK_OUT=$(CHECKS)/top.figures \
	CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF)" \
	$(CHECK_RUN) scripts/check_targets.tcl > $(CHECKS)/top.log 2>&1,true)
	python3 scripts/check_targets.py $(TARGETS_ARGUMENTS) --flat $(FLAT_B) --out $(CHECKS)/targets.txt

TARGETS_ARGUMENTS = --checks $(CHECKS) --slices $(SLICES) --reference "$(CLOCK_REFERENCE)" --late-limit "$(CLOCK_LATE_LIMIT)" \
	--slice-signoff $(SIGNOFF_SLICE_OUT)/report.json --top-signoff $(SIGNOFF_TOP_OUT)/report.json

# The test moves every clock arrival of one corner in a copy of flat timing's reports, so that the
# reference stands a given distance from the configuration's figure, and runs the table on the
# copy. At each corner the reference goes onto the figure, 10.5 and 9.5 ps before it, and 0.5 ps
# within and beyond the late limit after it. Beyond either bound the row must read FAIL. Within
# them it must read as with the reference on the figure, since a uniform move leaves the registers'
# spread as it is. The row must also give the moved reference with its own verdict.
TARGETS_TEST := $(CHECKS)/test
targets-test: scripts/check_targets.py tests/move_clock_reference.py
	@mkdir -p $(TARGETS_TEST)
	python3 scripts/check_targets.py $(TARGETS_ARGUMENTS) --flat $(FLAT_B) --out $(TARGETS_TEST)/unmoved.txt \
		> /dev/null || true
	declare -A rows=([slow]=SS [typical]=TT [fast]=FF); declare -A figures=($(CLOCK_REFERENCE)); \
	declare -A late=($(CLOCK_LATE_LIMIT)); \
	for corner in slow typical fast; do \
		test -n "$${figures[$$corner]}" -a -n "$${late[$$corner]}" || \
			{ echo "targets test: no clock reference or late limit for the $$corner corner" >&2; exit 1; }; \
		row="clock reference and port registers, $${rows[$$corner]}"; \
		echo "unmoved at $$corner: $$(grep "^$$row " $(TARGETS_TEST)/unmoved.txt || echo "no row '$$row'")"; \
		within=; \
		for case in 0:same -10.5:FAIL -9.5:same $$(awk -v limit=$${late[$$corner]} \
				'BEGIN { printf "%+.1f:same %+.1f:FAIL", limit - 0.5, limit + 0.5 }'); do \
			IFS=: read offset expected <<< "$$case"; \
			python3 tests/move_clock_reference.py --flat $(FLAT_B) --corner $$corner --figure $${figures[$$corner]} \
				--offset $$offset --out $(TARGETS_TEST)/flat > /dev/null; \
			python3 scripts/check_targets.py $(TARGETS_ARGUMENTS) --flat $(TARGETS_TEST)/flat \
				--out $(TARGETS_TEST)/moved.txt > /dev/null || true; \
			line=$$(grep "^$$row " $(TARGETS_TEST)/moved.txt || true); verdict=$$(awk '{print $$NF}' <<< "$$line"); \
			test -n "$$within" || within=$$verdict; \
			want=$$(test "$$expected" = same && echo $$within || echo FAIL); \
			echo "reference $$offset ps from $${figures[$$corner]} at $$corner: $$line"; \
			test -n "$$verdict" -a "$$verdict" = "$$want" || \
				{ echo "targets test: '$$row' reads '$$verdict', where $$want is due" >&2; exit 1; }; \
			part=$$(test "$$expected" = same && echo PASS || echo FAIL); \
			grep -qF -e "$$(printf '%+.1f' $$offset) from $${figures[$$corner]} ($$part)" <<< "$$line" || \
				{ echo "targets test: the row does not give the moved reference as $$part" >&2; exit 1; }; \
		done; \
	done
	@echo "the reference check fails on a reference more than 10 ps before the configuration's figure or beyond the late limit after it, as it should"

# The floorplan picture of the documents, generated by scripts/floorplan_picture.py from the
# final DEF and the bump feed points
.PHONY: floorplan-picture
floorplan-picture: $(TOP_B)/6_final.def $(TOP_SLICE_LEF) signoff/$(TOP_LEVEL).power.toml scripts/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/floorplan_picture.py --def $(TOP_B)/6_final.def \
		--slice-lef $(TOP_SLICE_LEF) --power signoff/$(TOP_LEVEL).power.toml --slices $(SLICES) \
		--out doc/images/$(TOP_LEVEL)_floorplan.png

# Figures that the plan and the integration notes quote for the stated risks, the clock reference
# and scan: the final layouts of both levels, the flow's final clock report, the flat timing reports
# of make flat-timing at the slow, typical and fast corners, and the top's sign-off folder (its
# report and bench logs). Like the targets, they are read as they stand, and a missing or
# unreadable one stops the script.
.PHONY: report-figures
FIGURES_SIGNOFF ?= $(SIGNOFF_TOP_OUT)
report-figures: $(TOP_STAMP)/6_final_report
	python3 scripts/report_figures.py --top-def $(TOP_B)/6_final.def --slice-def $(B)/6_final.def \
		--slice-lef $(TOP_SLICE_LEF) --top-chains $(TOP_B)/sbc_top.scan_chains.tsv \
		--slice-chains $(SLICE_SCAN_CHAINS) --flow-clock $(TOP_B)/reports/6_final_clock_levels.rpt \
		--flat $(FLAT_B) --bench $(FIGURES_SIGNOFF)/bench --signoff-report $(FIGURES_SIGNOFF)/report.json \
		--slices $(SLICES) --out $(CHECKS)/figures

# Cells, area and workload power of both levels by unit and by class, from the final layouts and a
# sign-off power run of each level (signoff run signoff/LEVEL.toml --only power --out build/pw-LEVEL).
# An empty BREAKDOWN_SLICE_POWER or BREAKDOWN_TOP_POWER leaves that level's power out.
.PHONY: breakdown
BREAKDOWN := build/breakdown
BREAKDOWN_SLICE_POWER ?= build/pw-$(SLICE_LEVEL)
BREAKDOWN_TOP_POWER ?= build/pw-$(TOP_LEVEL)
breakdown_power = $(if $(1),--power $(1) --config signoff/$(2).toml)
breakdown: $(SLICE_BUILD)/6_final.odb $(TOP_B)/6_final.odb
	@mkdir -p $(BREAKDOWN)
	BREAKDOWN_DB=$(SLICE_BUILD)/6_final.odb BREAKDOWN_OUT=$(BREAKDOWN)/$(SLICE_LEVEL).cells.tsv \
	$(PNR_RUN) -log $(BREAKDOWN)/$(SLICE_LEVEL).log scripts/breakdown.tcl
	BREAKDOWN_DB=$(TOP_B)/6_final.odb BREAKDOWN_OUT=$(BREAKDOWN)/$(TOP_LEVEL).cells.tsv \
	$(PNR_RUN) -log $(BREAKDOWN)/$(TOP_LEVEL).log scripts/breakdown.tcl
	python3 scripts/breakdown.py --level $(SLICE_LEVEL) --cells $(BREAKDOWN)/$(SLICE_LEVEL).cells.tsv \
		$(call breakdown_power,$(BREAKDOWN_SLICE_POWER),$(SLICE_LEVEL)) --out $(BREAKDOWN)/$(SLICE_LEVEL) > /dev/null
	python3 scripts/breakdown.py --level $(TOP_LEVEL) --cells $(BREAKDOWN)/$(TOP_LEVEL).cells.tsv \
		$(call breakdown_power,$(BREAKDOWN_TOP_POWER),$(TOP_LEVEL)) --out $(BREAKDOWN)/$(TOP_LEVEL) > /dev/null
	@echo "breakdown: $(BREAKDOWN)/$(SLICE_LEVEL).txt $(BREAKDOWN)/$(TOP_LEVEL).txt"
