# Tool command lines of the flow. The root Makefile includes this file and names no tool itself.

THREADS := 8

# synthesis
SYNTH_RUN = gatesyn tools/synth.tcl

# place and route: a script of OpenROAD commands, run once and then left
PNR_RUN = laypnr -threads $(THREADS) -no_init -no_splash -exit

# pictures and DEF reading
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# equivalence of a database's netlist with the RTL
EQUIV_RUN = bash tools/eqcheck.sh

# equivalence of recoded slice units with their form at a base commit
UNIT_EQUIV_RUN = bash tools/eqcheck_units.sh

# unit testbenches against the reference model
UNIT_TEST_RUN = bash tools/run_unit_tests.sh

# versions, for the run records
TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; openroad -version

# Messages in a layout log that stop the flow: a constraint that names nothing, or an exception
# left empty by it
PNR_LOG_FAILURES = \[WARNING STA-03[0-9][0-9]\] .* not found|\[WARNING STA-0473\]
