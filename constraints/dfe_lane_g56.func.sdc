# Lane top, 56 GBd grade, functional mode (ps, fF)

set compute_period 857.1
set ring_period 4000.0

# Compute clock
create_clock -name clk -period $compute_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan enable
# Held low in functional operation. The scan flops keep unconditional arcs on
# SI, so the shift paths stay timed for hold in this mode as well.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Equalizer word, south edge
set_input_delay {*}$compute -max 304 [get_ports {eq_i[*]}]
set_input_delay {*}$compute -min 0 [get_ports {eq_i[*]}]

# Decisions and error signs, north edge
set_output_delay {*}$compute -max 342 [get_ports {dec_o[*] err_o[*]}]
set_output_delay {*}$compute -min 0 [get_ports {dec_o[*] err_o[*]}]

# Raw-sample bus, west in and east out
set_input_delay {*}$compute -max 470 [get_ports {raw_i[*]}]
set_input_delay {*}$compute -min 0 [get_ports {raw_i[*]}]
set_output_delay {*}$compute -max 470 [get_ports {raw_o[*]}]
set_output_delay {*}$compute -min 0 [get_ports {raw_o[*]}]

# Register ring, west in and east out
set_input_delay {*}$ring -max 2000 [get_ports {ring_i[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_i[*]}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_o[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_o[*]}]

# Scan chains
# With scan_en low every scan flop takes D, so the chain ports carry nothing.
# Their paths are bounded to one compute period like those of an asynchronous
# port, and have no hold check.
set_max_delay $compute_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay $compute_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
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
