# metal change 1 on the final revision's routed database: STATUS bit 2 OVERFLOW_SEEN and ID 0x49464303, on the
# spare cells of cluster spare_110 beside the register block. Each row moves one pin onto a net; a net that the
# database lacks is made. Net names are those of the final revision's layout from the same build.
set change_name "metal change 1"

# overflow seen: set by an overflow frame counted in OVERFLOWS, cleared by the restart, clocked as the span
# extractor is (the cluster's gate enabled by the datapath clock enable); next = counted | (seen & !restart)
set change_connections {
  spare_110_slgcp_1_0   GATE    _001872_
  spare_110_sdfrbpq_1_0 RESET_B net32403
  spare_110_sdfrbpq_1_0 Q       overflow_seen
  spare_110_a21oi_1_0   A1      overflow_seen
  spare_110_a21oi_1_0   A2      _001944_
  spare_110_a21oi_1_0   B1      _003081_
  spare_110_a21oi_1_0   Y       overflow_seen_next_n
  spare_110_inv_1_0     A       overflow_seen_next_n
  spare_110_inv_1_0     Y       overflow_seen_next
  spare_110_sdfrbpq_1_0 D       overflow_seen_next
  spare_110_mux2_1_0    A0      _006362_
  spare_110_mux2_1_0    A1      overflow_seen
  spare_110_mux2_1_0    S       _006272_
  spare_110_mux2_1_0    X       status_read_2
  _042910_              A2      status_read_2
  spare_110_mux2_1_1    A0      _006286_
  spare_110_mux2_1_1    A1      net33248
  spare_110_mux2_1_1    S       net33248
  spare_110_mux2_1_1    X       id_read_0
  _042837_              A1      id_read_0
}

# what each design net must be, checked before any pin moves, so that a different build of the final
# revision stops the stage instead of wiring the wrong nets
set change_anchors {
  _001872_ _038419_
  net32403 load_slew32403
  _001944_ _038491_
  _003081_ _039628_
  _006362_ _042909_
  _006272_ _042819_
  _006286_ _042833_
  net33248 rebuffer33248
}
