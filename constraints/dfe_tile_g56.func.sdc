# Equalizer tile, 56 GBd grade, functional mode (ps, fF)

# Compute clock
create_clock -name clk -period 857.1 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers. Figures
# at SS: top register clock-to-output 80, 280 um of M6 with three BUFx4
# repeaters 250, 250 um 233, lane port buffer and 10 um 45, port buffer with
# fan-out two and 50 um 62, input buffer 30, register setup 35. Tentative
# decisions reach five tiles (250 um) at the most.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Equalizer word
# 349 = 304 lane budget + 45 port buffer below the tile
set_input_delay {*}$outside -max 349 [get_ports x_i*]
# 366 = max(304 lane budget + 62 buffer and 50 um from the western tile's port, 80 + 250 from the staging register for tile 0)
set_input_delay {*}$outside -max 366 [get_ports ov_i*]
# 330 = 80 + 250 from the control unit's selector register
set_input_delay {*}$outside -max 330 [get_ports sel_i]
set_input_delay {*}$outside -min 0 [get_ports {x_i* ov_i* sel_i}]

# Tentative decisions between tiles
# 345 = max(80 + 30 output buffer + 233 from five tiles west, 80 + 250 from the staging registers)
set_input_delay {*}$outside -max 345 [get_ports td_i*]
set_input_delay {*}$outside -min 0 [get_ports td_i*]
# 300 = max(233 to five tiles east + 30 + 35, 250 to the staging registers + 35)
set_output_delay {*}$outside -max 300 [get_ports td_o*]
set_output_delay {*}$outside -min 0 [get_ports td_o*]

# Boundary resolver
# 435 = 250 + 150 for three map compositions before R8 + 35
set_output_delay {*}$outside -max 435 [get_ports map_o*]
# 330 = 80 + 250 from the R9 registers
set_input_delay {*}$outside -max 330 [get_ports hyp_i*]
set_output_delay {*}$outside -min 0 [get_ports map_o*]
set_input_delay {*}$outside -min 0 [get_ports hyp_i*]

# Decisions and error signs
# 387 = 342 lane budget + 45 port buffer above the tile
set_output_delay {*}$outside -max 387 [get_ports {dec_o* err_o*}]
set_output_delay {*}$outside -min 0 [get_ports {dec_o* err_o*}]

# Coefficient writes, correlation counters and controls from the control unit
# 330 = 80 + 250 from the control unit's registers
set_input_delay {*}$outside -max 330 [get_ports {cw_* cc_clear_i cc_count_i cc_index_i* ctl_enable_i}]
set_input_delay {*}$outside -min 0 [get_ports {cw_* cc_clear_i cc_count_i cc_index_i* ctl_enable_i}]
# 285 = 250 + 35, registered in the adaptation unit straight after the wire
set_output_delay {*}$outside -max 285 [get_ports cc_data_o*]
set_output_delay {*}$outside -min 0 [get_ports cc_data_o*]

# Histogram sample
# 330 = 80 + 250 from the SAMPLE register
set_input_delay {*}$outside -max 330 [get_ports mon_symbol_i*]
set_input_delay {*}$outside -min 0 [get_ports mon_symbol_i*]
# 365 = 250 + 80 for the histogram's tile select + 35
set_output_delay {*}$outside -max 365 [get_ports {mon_level_o* mon_bin_o*}]
set_output_delay {*}$outside -min 0 [get_ports {mon_level_o* mon_bin_o*}]

# Reset
# 330 = 80 + 250 from the last stage of the top's reset tree
set_input_delay {*}$outside -max 330 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
# scan_en is held at 0 in operation but stays free here, so that the flow
# times the shift paths for hold. It is bounded as a top net.
# 330 = 80 + 250 through the top's scan_en tree
set_input_delay {*}$outside -max 330 [get_ports scan_en]
# 349 = 304 taken from eq_i + 45 port buffer below the tile
set_input_delay {*}$outside -max 349 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
# 487 = 342 taken from dec_o + 45 port buffer + 100 for 140 um down to the lane's scan port
set_output_delay {*}$outside -max 487 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
