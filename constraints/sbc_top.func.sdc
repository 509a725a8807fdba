# sbc_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift is off in functional mode. The chains and the clock gates' test enables are timed in
# the shift mode instead.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# A view that exists only at the typical corner gets twice the derate. The top instantiates no such
# view itself, and flat timing brings in the slices' SRAMs, so the rule is applied where it finds one.
set typical_only [get_lib_cells -quiet */fakeram*]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# port groups
set north_inputs [get_ports -filter "direction == input" n_*]
set north_outputs [get_ports -filter "direction == output" n_*]
set south_inputs [get_ports -filter "direction == input" s_*]
set south_outputs [get_ports -filter "direction == output" s_*]
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set control_outputs [get_ports scan_out*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 $north_outputs
set_load 4 $south_outputs
set_load 10 $control_outputs
set outside [at_mean_arrival clk]

# north edge, crossbar across a channel
set_input_delay {*}$outside -max 500 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 500 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# south edge, abutting L2 slices
set_input_delay {*}$outside -max 400 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 400 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# reset and scan
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 500 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# Scan inputs and the scan stages of the slice chains. A die scan_in port reaches only the SI pin of
# the first flop of one of the top's chains or the register at the west end of one slice chain's
# wire (slice_scan_in in the RTL), and that register feeds only a slice's scan_in pin, which reaches
# only the SI pin of that chain's first scan flop. The register at the other end (scan_out in the
# RTL) feeds only a die scan_out port, which no functional logic reads. With scan_en held at 0 no
# value on these paths reaches a functional register or port, so their setup in this mode is false.
# The wires to column 3 of the eight-slice die run 700 um. The shift mode times them at its 10 ns
# period, and hold is still checked here. The ports get two cycles rather than a false path, which
# would make them asynchronous inputs.
set_multicycle_path -setup 2 -from [get_ports {scan_in*}]
set_multicycle_path -hold 1 -from [get_ports {scan_in*}]
set_false_path -setup -from [get_cells {slice_scan_in*}]
set_false_path -setup -to [get_cells {scan_out*}]
