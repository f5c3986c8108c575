# func mode for synthesis, with test_mode and the reset pins timed as inputs
set timed_test_inputs 1
source [file join [file dirname [info script]] func.sdc]
