{
  "top": "ifc",
  "files": [
    "build/fast/src/rtl/ifc_pkg.sv",
    "build/fast/src/rtl/ifc.sv",
    "build/fast/src/rtl/ifc_agg.sv",
    "build/fast/src/rtl/ifc_clock_gate.sv",
    "build/fast/src/rtl/ifc_clock_mux.sv",
    "build/fast/src/rtl/ifc_detector.sv",
    "build/fast/src/rtl/ifc_egress.sv",
    "build/fast/src/rtl/ifc_fft.sv",
    "build/fast/src/rtl/ifc_fft_butterfly.sv",
    "build/fast/src/rtl/ifc_fft_eighth_rotator.sv",
    "build/fast/src/rtl/ifc_fft_rotator.sv",
    "build/fast/src/rtl/ifc_fft_scale.sv",
    "build/fast/src/rtl/ifc_fft_shift_delay.sv",
    "build/fast/src/rtl/ifc_fft_sram_delay.sv",
    "build/fast/src/rtl/ifc_fft_twiddles.sv",
    "build/fast/src/rtl/ifc_fft_word_delay.sv",
    "build/fast/src/rtl/ifc_framer.sv",
    "build/fast/src/rtl/ifc_packer.sv",
    "build/fast/src/rtl/ifc_regs.sv",
    "build/fast/src/rtl/ifc_reset_sync.sv",
    "build/fast/src/rtl/ifc_ring.sv",
    "build/fast/src/rtl/ifc_spans.sv",
    "build/fast/src/rtl/ifc_spans_scan.sv",
    "build/fast/src/rtl/ifc_sram_1p.sv",
    "build/fast/src/rtl/ifc_sram_2p.sv",
    "build/fast/src/rtl/ifc_sync.sv",
    "build/fast/src/rtl/ifc_rs_encoder.sv",
    "build/fast/src/rtl/ifc_rs_matrix.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.233,
      "target_ns": 7.233
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ifc_tb",
    "files": [
      "build/fast/src/tb/ifc_model_pkg.sv",
      "build/fast/src/tb/ifc_tb_pkg.sv",
      "build/fast/src/tb/ifc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=7.233",
      "+test=random +seed=2 +period_ns=7.233",
      "+test=backpressure +seed=3 +period_ns=7.233",
      "+test=ddc +seed=4 +period_ns=7.233",
      "+test=ring +seed=5 +period_ns=7.233",
      "+test=config +seed=6 +period_ns=7.233",
      "+test=core_reset +seed=7 +period_ns=7.233",
      "+test=ring_reset +seed=8 +period_ns=7.233",
      "+test=resets +seed=9 +period_ns=7.233",
      "+test=enable +seed=10 +period_ns=7.233",
      "+test=overflow +seed=11 +period_ns=7.233",
      "+test=spans +seed=12 +period_ns=7.233"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fast/src/tb/ifc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fast/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
