{
  "top": "vpc",
  "files": [
    "rtl/vpc_sync.sv",
    "rtl/vpc_clock_gate.sv",
    "rtl/vpc_rf_128x64.sv",
    "rtl/vpc_rf_64x64.sv",
    "rtl/vpc_rf_32x46.sv",
    "rtl/vpc_fp_mul.sv",
    "rtl/vpc_recip.sv",
    "rtl/vpc_snap.sv",
    "rtl/vpc_xform.sv",
    "rtl/vpc_vtx_queue.sv",
    "rtl/vpc_idx_queue.sv",
    "rtl/vpc_vbuf.sv",
    "rtl/vpc_assembly.sv",
    "rtl/vpc_smallprim.sv",
    "rtl/vpc_cull_lane.sv",
    "rtl/vpc_out_pack.sv",
    "rtl/vpc_release.sv",
    "rtl/vpc_clip_queue.sv",
    "rtl/vpc_regs.sv",
    "rtl/vpc_cfg_cdc.sv",
    "rtl/vpc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "cfg_clk", "period_ns": 3.333, "target_ns": 3.333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "vpc_tb",
    "files": ["tb/vpc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mix",
      "+test=backpressure",
      "+test=clip_strip",
      "+test=release",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=config",
      "+test=powerup",
      "+test=arith",
      "+test=status_poll"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vpc_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/vpc/config.mk", "sdc": ["constraints/vpc_func.sdc"]},
  "goal": {"figure": "bench_prims_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
