# sbc_top, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# The chains shift with scan_en held high. The case value stands on the scan flops' SE pins and not
# on scan_en, which also drives the clock gates' test enables: an OpenSTA-based timer passes no clock
# edge through the kit's clock gate whose SE is a constant 1, so every register behind a gate would
# lose its clock and its checks without an error. Found by cell, these are the level's own scan flops
# and, where the slices are read as netlists, theirs too.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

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

# drivers and loads, the tester's on every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# other ports, held by the tester during shift
set data_inputs [get_ports -filter "direction == input" {n_* s_* rst_n}]
set data_outputs [get_ports -filter "direction == output" {n_* s_*}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# scan_en, held high by the tester through the shift. The clock gates' test enables are not held by
# the case value above, so their checks are timed from this delay, and their enables' checks at the
# shift period, as the timer sees them.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
