# core clock at the tester's shift rate
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# hold test_mode high, so that the clock mux passes clk_core to the ring domain and both reset synchronizers are
# bypassed. The block is then on one clock, and the paths between the two domains get hold checks.
set_case_analysis 1 [get_ports test_mode]
# hold the functional ring clock low, because the tester leaves it idle while clk_core stands in for it
set_case_analysis 0 [get_ports clk_ring]

source [file join [file dirname [info script]] ports.sdc]

# register ring, on the core clock
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$core_clock -max 18.0 $ring_inputs
set_input_delay {*}$core_clock -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$core_clock -max 18.0 $ring_outputs
set_output_delay {*}$core_clock -min 0.0 $ring_outputs

# scan chains and scan enable
# the tester drives the scan inputs 20 ns after the rising edge and strobes the scan outputs at 20 ns, 40% of the
# shift cycle, so a scan output must settle within 20 ns of the edge that launches it (an output delay of 30 ns).
# scan_en has no case analysis, so shift and capture are both timed.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_clock -max 20.0 $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max 30.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# asynchronous resets
# bound each reset pin by one functional core period and skip the hold check, because with test_mode high the
# pin reaches its registers directly and the tester holds it inactive while the clock runs
set_max_delay -ignore_clock_latency 7.233 -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
