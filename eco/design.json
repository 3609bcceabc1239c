{
  "top": "ssu",
  "files": [
    "build/ssu_eco/src/rtl/ssu_pkg.sv",
    "build/ssu_eco/src/rtl/ssu_clock_gate.sv",
    "build/ssu_eco/src/rtl/ssu_sync.sv",
    "build/ssu_eco/src/rtl/ssu_clock_mux.sv",
    "build/ssu_eco/src/rtl/ssu_sram_32x46.sv",
    "build/ssu_eco/src/rtl/ssu_seq_port.sv",
    "build/ssu_eco/src/rtl/ssu_agu.sv",
    "build/ssu_eco/src/rtl/ssu_tlb_port.sv",
    "build/ssu_eco/src/rtl/ssu_conflict.sv",
    "build/ssu_eco/src/rtl/ssu_merge.sv",
    "build/ssu_eco/src/rtl/ssu_wbuf.sv",
    "build/ssu_eco/src/rtl/ssu_drain.sv",
    "build/ssu_eco/src/rtl/ssu_probe.sv",
    "build/ssu_eco/src/rtl/ssu_ring.sv",
    "build/ssu_eco/src/rtl/ssu_wrapper.sv",
    "build/ssu_eco/src/rtl/ssu_mbist.sv",
    "build/ssu_eco/src/rtl/ssu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "wrck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "wrstn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ssu_tb",
    "files": ["build/ssu_eco/src/tb/ssu_ref_pkg.sv", "build/ssu_eco/src/tb/ssu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=oneline",
      "+test=probes",
      "+test=wrapper",
      "+test=resets",
      "+test=ring",
      "+test=backpressure",
      "+test=malformed",
      "+test=multiline",
      "+test=reuse",
      "+test=ordering",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/ssu_eco/src/tb/ssu_ref_pkg.sv",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["flow/constraints/ssu.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
