# outside drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# ddc samples
set ddc_inputs [get_ports {ddc_data[*] ddc_valid}]
set_input_delay {*}$core_clock -max 2.667 $ddc_inputs
set_input_delay {*}$core_clock -min 0.0 $ddc_inputs
set_output_delay {*}$core_clock -max 2.667 [get_ports ddc_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ddc_ready]

# egress stream
set_input_delay {*}$core_clock -max 3.2 [get_ports egress_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports egress_tready]
set egress_outputs [get_ports {egress_tdata[*] egress_tkeep[*] egress_tlast egress_tvalid}]
set_output_delay {*}$core_clock -max 3.2 $egress_outputs
set_output_delay {*}$core_clock -min 0.0 $egress_outputs

# aggregation bus
set_input_delay {*}$core_clock -max 3.645 [get_ports {agg_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {agg_in[*]}]
set_output_delay {*}$core_clock -max 3.645 [get_ports {agg_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {agg_out[*]}]
