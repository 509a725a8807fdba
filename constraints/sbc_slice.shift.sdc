# sbc_slice, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# The chains shift only with the scan enable held high, and the clock gates then pass the clock.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# ports as in the functional mode
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set die_pin_inputs [get_ports {n_st_valid n_st_data* n_st_be* n_st_hdr* s_ld_valid s_ld_data* s_ld_hdr*}]
set data_inputs [get_ports {n_ld_credit s_st_credit cfg_in_* rst_n}]
set data_outputs [get_ports -filter "direction == output" {n_* s_* cfg_*}]
set outside [at_mean_arrival clk]

# scan chains, the tester on both ends
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Other ports, held by the tester during shift. The inputs that die pins feed keep the functional
# mode's hold budget, since the same die-pin buffer and wire stand before them.
set_input_delay {*}$outside -max 4000 $die_pin_inputs
set_input_delay {*}$outside -min 13 $die_pin_inputs
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
