{
  "top": "mgt_lookup",
  "files": [
    "rtl/mgt_clock_gate.v",
    "rtl/revision_c/mgt_lookup.v",
    "rtl/mgt_lookup_bitmap.v",
    "rtl/mgt_lookup_check.v",
    "rtl/mgt_lookup_dense.v",
    "rtl/revision_c/mgt_lookup_expand.v",
    "rtl/mgt_lookup_fetch.v",
    "rtl/mgt_lookup_ingress.v",
    "rtl/mgt_lookup_output.v",
    "rtl/mgt_lookup_pointer.v",
    "rtl/mgt_lookup_record_read.v",
    "rtl/mgt_lookup_rotate.v",
    "rtl/mgt_lookup_run_decoder.v",
    "rtl/mgt_lookup_table_write.v",
    "rtl/revision_c/mgt_sram_1r1w_128x64.v",
    "rtl/revision_c/mgt_sram_1r1w_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mgt_tb",
    "files": [
      "rtl/mgt_axi_regs.v",
      "rtl/mgt_link_in.v",
      "rtl/mgt_mask_out.v",
      "rtl/mgt_reset_sync.v",
      "rtl/mgt_scrub_queue.v",
      "rtl/mgt_scrubber.v",
      "rtl/mgt_sram_sp_256x64.v",
      "rtl/mgt_sram_sp_64x256.v",
      "rtl/mgt_table_ctrl.v",
      "rtl/mgt_top.v",
      "rtl/mgt_word_step.v",
      "tb/mgt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lookup0",
    "plusargs": [
      "+test=formats",
      "+test=full_table",
      "+test=updates",
      "+test=parity",
      "+test=collisions",
      "+test=links",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=workload",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mgt_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mgt_lookup_1125c/config.mk",
    "sdc": [
      "constraints/mgt_lookup_1125.sdc"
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
