{
  "top": "vpc",
  "files": [
    "build/eco/src/rtl/vpc_sync.sv",
    "build/eco/src/rtl/vpc_clock_gate.sv",
    "build/eco/src/rtl/vpc_rf_128x64.sv",
    "build/eco/src/rtl/vpc_rf_64x64.sv",
    "build/eco/src/rtl/vpc_rf_32x46.sv",
    "build/eco/src/rtl/vpc_fp_mul.sv",
    "build/eco/src/rtl/vpc_recip.sv",
    "build/eco/src/rtl/vpc_snap.sv",
    "build/eco/src/rtl/vpc_xform.sv",
    "build/eco/src/rtl/vpc_vtx_queue.sv",
    "build/eco/src/rtl/vpc_idx_queue.sv",
    "build/eco/src/rtl/vpc_vbuf.sv",
    "build/eco/src/rtl/vpc_assembly.sv",
    "build/eco/src/rtl/vpc_smallprim.sv",
    "build/eco/src/rtl/vpc_cull_lane.sv",
    "build/eco/src/rtl/vpc_out_pack.sv",
    "build/eco/src/rtl/vpc_release.sv",
    "build/eco/src/rtl/vpc_clip_queue.sv",
    "build/eco/src/rtl/vpc_regs.sv",
    "build/eco/src/rtl/vpc_cfg_cdc.sv",
    "build/eco/src/rtl/vpc.sv"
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
    "files": ["build/eco/src/tb/vpc_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=powerup,mix,backpressure +cases=build/eco/src/tests/cases",
      "+test=clip_strip,release,core_reset +cases=build/eco/src/tests/cases",
      "+test=cfg_reset,config,arith +cases=build/eco/src/tests/cases",
      "+test=status_poll +cases=build/eco/src/tests/cases",
      "+test=sample_single +cases=build/eco/src/tests/cases",
      "+test=sample_center +cases=build/eco/src/tests/cases",
      "+test=sample_edge +cases=build/eco/src/tests/cases",
      "+test=sample_switch +cases=build/eco/src/tests/cases",
      "+test=sample_regs +cases=build/eco/src/tests/cases",
      "+test=sample_resets +cases=build/eco/src/tests/cases",
      "+test=sample_first_cycle +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/vpc_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/vpc/config.mk", "sdc": ["constraints/vpc_func.sdc"]},
  "goal": {"figure": "bench_prims_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
