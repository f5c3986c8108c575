# func mode for synthesis, with test_mode and the reset pins timed as inputs
set timed_test_inputs 1
source [file join [file dirname [info script]] func.sdc]

# synthesis margin
# at the first synthesis the routed layout lost up to 0.42 ns against synthesis's own estimate, in the FFT's
# adders and rotators behind the clock gates and their delay buffers, so synthesis sizes for 0.4 ns more
set_clock_uncertainty -setup 0.65 [get_clocks clk_core]
