# core clock
create_clock -name clk_core -period 7.233 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# ring clock, through the clock mux
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
if {[info exists timed_test_inputs]} {
  # synthesis times test_mode as an input instead, see the resets below, and the clock mux's test arc is cut
  set_disable_timing -from A1 -to X [get_cells u_ring_clock_mux.u_cell]
} else {
  # hold test_mode low, so that the clock mux passes clk_ring and both reset synchronizers stay in the path
  set_case_analysis 0 [get_ports test_mode]
}
# hold scan_en low, so that every scan flip-flop and clock gate takes its functional input
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# register ring
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_clock -max 18.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# scan chains
# the chains carry no data in this mode, and their pins take the 2.667 ns of the other pins on the south edge
set_input_delay {*}$core_clock -max 2.667 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 2.667 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# crossings between core and ring
# bound each direction by one core period instead of timing it as a synchronous path, because the request and
# acknowledge toggles pass two-stage synchronizers and the command, address and data are held until they are seen
set_max_delay -ignore_clock_latency 7.233 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency 7.233 -from [get_clocks clk_ring] -to [get_clocks clk_core]
# no hold check between the two clocks, which have no phase relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# asynchronous resets
if {[info exists timed_test_inputs]} {
  # every register's reset passes the synchronizers' test bypass, and synthesis gates the clock of no register
  # whose reset path holds a pin under case analysis or set_max_delay, so these pins are timed as inputs there
  set_input_delay {*}$core_clock -max 0.0 [get_ports {rst_core_n test_mode}]
  set_input_delay {*}$ring_clock -max 0.0 [get_ports rst_ring_n]
} else {
  # bound the wire from each reset pin to its synchronizer by one core period, because the reset is asserted at
  # any time and released by the synchronizer in its own domain
  set_max_delay -ignore_clock_latency 7.233 -from [get_ports {rst_core_n rst_ring_n}]
}
# no hold check on the reset pins, for the same reason
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
