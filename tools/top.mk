# Tool command lines of the top's flow (flow/sbc_top/top.mk includes this file)
TOP_SYNTH_RUN = gatesyn tools/top_synth.tcl

# equivalence of two netlists of the top, the slices compared at their pins
TOP_NETLIST_EQUIV_RUN = bash tools/eqcheck_netlists.sh
