{
  "top": "im2c",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/product_former.sv",
    "rtl/branch_decimator.sv",
    "rtl/replica_filter.sv",
    "rtl/dsp_front.sv",
    "rtl/rls_lane.sv",
    "rtl/rls_reciprocal.sv",
    "rtl/rls_gain.sv",
    "rtl/rls_sequencer.sv",
    "rtl/rls_core.sv",
    "rtl/register_block.sv",
    "rtl/ring_node.sv",
    "rtl/im2c.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dsp", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "clk_ring", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_dsp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "im2c_tb",
    "files": ["tb/im2c_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=ring",
      "+test=align",
      "+test=adapt",
      "+test=skip",
      "+test=saturation",
      "+test=latency",
      "+test=ringreset",
      "+test=dcshift",
      "+test=clamp"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/im2c_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "step_cycles_over_budget", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
