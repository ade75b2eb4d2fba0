{
  "top": "ete_slice",
  "files": [
    "rtl/ihp/ete_sram_512x64.sv",
    "rtl/ihp/ete_clock_gate.sv",
    "rtl/ete_parser.sv",
    "rtl/ete_hash.sv",
    "rtl/ete_xlate_table.sv",
    "rtl/ete_hold_buffer.sv",
    "rtl/ete_decision.sv",
    "rtl/ete_remap.sv",
    "rtl/ete_rewrite_control.sv",
    "rtl/ete_rewriter.sv",
    "rtl/ete_out_fifo.sv",
    "rtl/ete_slice_regs.sv",
    "rtl/ete_flow_control.sv",
    "rtl/ete_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ete_tb",
    "files": [
      "rtl/ihp/ete_sync.sv",
      "rtl/ihp/ete_reset_sync.sv",
      "rtl/ete_apb_slave.sv",
      "rtl/ete_core_bridge.sv",
      "rtl/ete_regs.sv",
      "rtl/ete_table_engine.sv",
      "rtl/ete_bank_arbiter.sv",
      "rtl/ete_counters.sv",
      "rtl/ete_spine.sv",
      "rtl/ete_reset_pipe.sv",
      "rtl/ete_top.sv",
      "model/ete_model.sv",
      "tb/ete_tb_pkg.sv",
      "tb/ete_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=tables",
      "+test=corner",
      "+test=stalls",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=4",
      "+test=reset_both +seed=5",
      "+test=resets +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ete_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ete_slice/config.mk",
    "sdc": [
      "sdc/ete_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
