# Lane top, 56 GBd grade, scan shift mode (ps, fF)

# Both clocks shift at 100 MHz. The crossing and reset bounds keep their
# functional values, which the layout meets in either mode.
set shift_period 10000.0
set compute_period 857.1
set ring_period 4000.0

# Compute clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan enable
# Held high while the chains shift. It also forces every clock gate open and
# holds the histogram SRAM's enable off.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The histogram SRAM has a typical view only, so it takes 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Functional ports
# While the chains shift every scan flop takes SI, so the functional ports
# carry nothing. Their paths are bounded to one shift period and have no
# hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {eq_i[*] raw_i[*] ring_i[*]}]
set_false_path -hold -from [get_ports {eq_i[*] raw_i[*] ring_i[*]}]
set_max_delay $shift_period -ignore_clock_latency -to [get_ports {dec_o[*] err_o[*] raw_o[*] ring_o[*]}]
set_false_path -hold -to [get_ports {dec_o[*] err_o[*] raw_o[*] ring_o[*]}]

# Scan chains
# The specification gives the chain ports no budget. Their paths are bounded
# to one shift period and have no hold check at the port, which leaves the
# tester's timing to the chip.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay $shift_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Asynchronous resets
# Each reset port reaches only its own two-flop synchronizer, which clears
# at once and releases in step with its clock. The path is bounded to one
# period of that clock, and it has no hold check.
set_max_delay $compute_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The ring node and the control unit exchange requests and responses by a
# four-phase handshake. Request and acknowledge pass two-flop synchronizers,
# and the data beside them is held while the line is up. Every crossing path
# is bounded to one compute period, so the held data has settled before the
# far side can see the synchronized line. Such paths have no hold check.
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Boundary loop
set loop_registers {}
foreach register [all_registers -cells] {
  if {[string match {*u_resolver*d_last*} [get_full_name $register]]} {
    lappend loop_registers $register
  }
}
if {![llength $loop_registers]} {
  error "boundary loop: no d_last register under u_resolver"
}

# The resolver's d_last register feeds itself through the three group maps
# in one cycle, and its paths are reported as a group of their own.
group_path -name boundary_loop -from $loop_registers -to $loop_registers
