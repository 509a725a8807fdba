# Runs of the sign-off command and the project's own short checks, for the landing check and make signoff

SIGNOFF_OUT := build/signoff-runs

.PHONY: ci-function reset-xcheck

# testbench, its coverage and mutants, design description and lock on the RTL
CI_TARGETS += ci-function
ci-function:
	signoff run signoff/$(TOP_LEVEL).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function-$(TOP_LEVEL)

# no control output unknown after the minimum reset, in four-state simulation
CI_TARGETS += reset-xcheck
reset-xcheck:
	tools/run_reset_xcheck.sh

# the project's own checks after both levels' sign-off runs: scan shift, flat timing, targets
.PHONY: own-checks
signoff-config: own-checks
own-checks: signoff-top
	$(MAKE) scan-shift
	$(MAKE) -j 2 flat-timing
	$(MAKE) targets
