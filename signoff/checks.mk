# Runs of the sign-off command and the project's own short checks, for the landing check and make signoff

SIGNOFF_OUT := build/signoff-runs

.PHONY: ci-function reset-xcheck sram-gate-test

# testbench, its coverage and mutants, design description and lock on the RTL
CI_TARGETS += ci-function
ci-function:
	signoff run signoff/$(TOP_LEVEL).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function-$(TOP_LEVEL)

# no control output unknown after the minimum reset, in four-state simulation
CI_TARGETS += reset-xcheck
reset-xcheck:
	tools/run_reset_xcheck.sh

# SRAM wrappers with gated clocks against the macro models, and a copy with closed gates that
# must fail
CI_TARGETS += sram-gate-test
sram-gate-test:
	tools/run_sram_gate_test.sh

# the project's own checks after both levels' sign-off runs: scan shift, flat timing, targets. A
# flat timing case of the six-slice block held 9.5 GB, and the eight-slice one a third more, so a
# run of both configurations side by side gives each FLAT_JOBS=1.
FLAT_JOBS ?= 2
.PHONY: own-checks
signoff-config: own-checks
own-checks: signoff-top
	$(MAKE) scan-shift
	$(MAKE) -j $(FLAT_JOBS) flat-timing
	$(MAKE) targets
