# metal change 2 on metal change 1's routed database: CONTROL bit 2 CONTEXT_ONLY, frame status bit 5 and ID
# 0x49464305, on the spare cells of clusters spare_043, spare_051, spare_078, spare_089, spare_110 and spare_113, in
# Metal1 to Metal3 alone. Each row moves one pin onto a net; a net that the database lacks is made. Net names are those of
# metal change 1's layout from the same build.
set change_name "metal change 2"

# CONTROL.CONTEXT_ONLY, a core register beside the response register: the cluster's gate is enabled by the CONTROL
# write decode of the other two bits, so the flip-flop needs no hold multiplexer
set change_connections {
  spare_043_slgcp_1_0   GATE    _033782_
  spare_043_sdfrbpq_1_0 D       {u_ring.request_data[2]}
  spare_043_sdfrbpq_1_0 RESET_B net32403
  spare_043_sdfrbpq_1_0 Q       context_only

  spare_043_mux2_1_0    A0      status_read_2
  spare_043_mux2_1_0    A1      context_only
  spare_043_mux2_1_0    S       _006270_
  spare_043_mux2_1_0    X       control_read_2
  spare_043_mux2_1_1    A0      net33248
  spare_043_mux2_1_1    A1      control_read_2
  spare_043_mux2_1_1    S       net31501
  spare_043_mux2_1_1    X       register_read_2
  _042910_              A2      register_read_2

  spare_051_mux2_1_0    A1      _006348_
  spare_051_mux2_1_0    S       net31501
  spare_051_mux2_1_0    X       register_read_1
  _042898_              A1      register_read_1

  spare_113_slgcp_1_0   GATE    net29643
  spare_113_sdfrbpq_1_0 D       frame_context_only_next
  spare_113_sdfrbpq_1_0 RESET_B net32407
  spare_113_sdfrbpq_1_0 Q       frame_context_only
  spare_113_mux2_1_0    A0      frame_context_only
  spare_113_mux2_1_0    A1      context_only
  spare_113_mux2_1_0    S       _002270_
  spare_113_mux2_1_0    X       frame_context_only_next

  spare_113_mux2_1_1    A0      _030831_
  spare_113_mux2_1_1    A1      frame_context_only
  spare_113_mux2_1_1    S       frame_context_only
  spare_113_mux2_1_1    X       frame_without_data
  _067379_              A_N     frame_without_data
  _070493_              A       frame_without_data

  spare_089_mux2_1_0    A0      _007636_
  spare_089_mux2_1_0    A1      frame_context_only
  spare_089_mux2_1_0    S       net34852
  spare_089_mux2_1_0    X       status_word_5
  {u_packer.egress_write_data[37]$_DFF_P_} D status_word_5

  spare_043_buf_2_0     A       scan_enable_0_340
  spare_043_buf_2_0     X       scan_enable_spare_043
  {u_ring.request_data[2]$_DFFE_PP_} SCE scan_enable_spare_043
  spare_043_slgcp_1_0   SCE     scan_enable_spare_043
  spare_043_sdfrbpq_1_0 SCE     scan_enable_spare_043
  spare_043_sdfrbpq_1_0 SCD     net36024
  {u_ring.request_data[2]$_DFFE_PP_} SCD context_only

  spare_110_buf_2_0     A       scan_enable_0_568
  spare_110_buf_2_0     X       scan_enable_spare_110
  {u_regs.response_data[4]$_DFFE_PP_} SCE scan_enable_spare_110
  spare_110_slgcp_1_0   SCE     scan_enable_spare_110
  spare_110_sdfrbpq_1_0 SCE     scan_enable_spare_110
  spare_110_sdfrbpq_1_0 SCD     {u_regs.response_data[6]}
  {u_regs.response_data[4]$_DFFE_PP_} SCD overflow_seen

  spare_078_buf_2_0     A       scan_enable_0_694
  spare_078_buf_2_0     X       scan_enable_spare_113
  {u_packer.packet_length[2]$_DFFE_PP_} SCE scan_enable_spare_113
  spare_113_slgcp_1_0   SCE     scan_enable_spare_113
  spare_113_sdfrbpq_1_0 SCE     scan_enable_spare_113
  spare_113_sdfrbpq_1_0 SCD     {u_packer.packet_length[1]}
  {u_packer.packet_length[2]$_DFFE_PP_} SCD frame_context_only
}

# what each design net must be, checked before any pin moves, so that a different build stops the stage
set change_anchors {
  _033782_                  _070329_
  {u_ring.request_data[2]}  {u_ring.request_data[2]$_DFFE_PP_}
  net32403                  load_slew32403
  status_read_2             spare_110_mux2_1_0
  _006270_                  _042817_
  net33248                  rebuffer33248
  net31501                  fanout31501
  _006348_                  _042895_
  net29643                  load_slew29643
  net32407                  load_slew32407
  _002270_                  _038817_
  _030831_                  _067378_
  _007636_                  _044183_
  net34852                  rebuffer34852
  scan_enable_0_340         scan_enable_buffer_0_340
  scan_enable_0_568         scan_enable_buffer_0_568
  scan_enable_0_694         scan_enable_buffer_0_694
  net36024                  hold36024
  {u_regs.response_data[6]} {u_regs.response_data[6]$_DFFE_PP_}
  {u_packer.packet_length[1]} {u_packer.packet_length[1]$_DFFE_PP_}
}

# the new flip-flops on the scan chains: chain, the flip-flop that the spare follows, the spare
set change_chains {
  1 {u_spans.first_2$_DFF_P_}            spare_043_sdfrbpq_1_0
  2 {u_regs.response_data[6]$_DFFE_PP_}  spare_110_sdfrbpq_1_0
  3 {u_packer.packet_length[1]$_DFFE_PP_} spare_113_sdfrbpq_1_0
}

# where a new pin joins its net at another kept pin than the nearest, because the router finds no clean access at
# the nearest one: net, new pin, kept pin
set change_attach {
  {u_ring.request_data[2]} spare_043_sdfrbpq_1_0 D fanout30331 A
  net31501 spare_051_mux2_1_0 S rebuffer33248 A
}
