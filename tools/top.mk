# Tool command lines of the top's flow (flow/sbc_top/top.mk includes this file)
TOP_SYNTH_RUN = gatesyn tools/top_synth.tcl
