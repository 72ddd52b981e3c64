{
  "top": "scdma_fec",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_sp_1024x64.v",
    "rtl/sram_sp_512x64.v",
    "rtl/sram_sp_64x64.v",
    "rtl/sram_dp_512x32.v",
    "rtl/gf_mul.v",
    "rtl/apb_slave.v",
    "rtl/apb_bridge_core.v",
    "rtl/csr_block.v",
    "rtl/sym_ingress.v",
    "rtl/frame_pool.v",
    "rtl/frame_reader.v",
    "rtl/burst_sequencer.v",
    "rtl/tcm_viterbi.v",
    "rtl/descrambler.v",
    "rtl/rs_syndrome.v",
    "rtl/rs_solver.v",
    "rtl/rs_chien_forney.v",
    "rtl/rs_decoder.v",
    "rtl/out_stage.v",
    "rtl/scdma_fec.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.43, "target_ns": 9.43},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "scdma_fec_tb",
    "files": ["tb/scdma_fec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=aligned",
      "+test=park",
      "+test=latency",
      "+test=order",
      "+test=profile",
      "+test=misframe",
      "+test=corners",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=registers",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/scdma_fec.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
