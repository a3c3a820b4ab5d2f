# Equalizer tile, 56 GBd grade, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Every register shifts and every clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The wires outside the tile are those of the functional mode, so the
# budgets are the functional figures, derived in that mode's constraints.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chain
set_input_delay {*}$outside -max 349 [get_ports scan_in]
set_output_delay {*}$outside -max 487 [get_ports scan_out]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Functional inputs
set_input_delay {*}$outside -max 349 [get_ports x_i*]
set_input_delay {*}$outside -max 366 [get_ports ov_i*]
set_input_delay {*}$outside -max 345 [get_ports td_i*]
set_input_delay {*}$outside -max 330 [get_ports {sel_i hyp_i* cw_* cc_clear_i cc_count_i cc_index_i* ctl_enable_i mon_symbol_i* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {x_i* ov_i* sel_i td_i* hyp_i* cw_* cc_clear_i cc_count_i cc_index_i* ctl_enable_i mon_symbol_i* rst_n}]

# Functional outputs
set_output_delay {*}$outside -max 300 [get_ports td_o*]
set_output_delay {*}$outside -max 285 [get_ports cc_data_o*]
set_output_delay {*}$outside -max 435 [get_ports map_o*]
set_output_delay {*}$outside -max 387 [get_ports {dec_o* err_o*}]
set_output_delay {*}$outside -max 365 [get_ports {mon_level_o* mon_bin_o*}]
set_output_delay {*}$outside -min 0 [get_ports {td_o* cc_data_o* map_o* dec_o* err_o* mon_level_o* mon_bin_o*}]
