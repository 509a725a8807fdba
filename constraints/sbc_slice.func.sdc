# sbc_slice, functional mode (ps, fF)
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

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Ports are driven and loaded as at the top. South outputs take the 10 fF of the slice's own
# limits rather than the top's 4 fF, since the top's pin wire to the L2 adds to the neighbour's load.
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# port groups
set north_inputs [get_ports {n_st_valid n_st_data* n_st_be* n_st_hdr*}]
set north_credit_inputs [get_ports {n_ld_credit}]
set north_outputs [get_ports {n_st_credit n_ld_valid n_ld_data* n_ld_hdr*}]
set south_inputs [get_ports {s_ld_valid s_ld_data* s_ld_hdr*}]
set south_credit_inputs [get_ports {s_st_credit}]
set south_outputs [get_ports {s_st_valid s_st_data* s_st_hdr* s_ld_credit s_ld_merge_credit}]
set config_inputs [get_ports {cfg_in_*}]
set config_outputs [get_ports {cfg_out_*}]
set outside [at_mean_arrival clk]

# North edge, crossbar across a channel. A die pin reaches the slice through its buffer and wire
# at the top, which take at least 13 ps at the fast corner, so the inputs that die pins feed are
# padded for hold from there, and the top checks each such path against the figure. The credit
# input comes from a station of the top and keeps 0.
set_input_delay {*}$outside -max 600 $north_inputs
set_input_delay {*}$outside -min 13 $north_inputs
set_input_delay {*}$outside -max 600 $north_credit_inputs
set_input_delay {*}$outside -min 0 $north_credit_inputs
set_output_delay {*}$outside -max 600 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# south edge, abutting L2 slice, with the same hold budget as the north edge
set_input_delay {*}$outside -max 500 $south_inputs
set_input_delay {*}$outside -min 13 $south_inputs
set_input_delay {*}$outside -max 500 $south_credit_inputs
set_input_delay {*}$outside -min 0 $south_credit_inputs
set_output_delay {*}$outside -max 500 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# configuration to and from the top
set_input_delay {*}$outside -max 500 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 500 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# reset and scan
set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
