{
  "top": "mgt_top",
  "files": [
    "build/revision_d_block/src/rtl/mgt_axi_regs.v",
    "build/revision_d_block/src/rtl/mgt_revision.v",
    "build/revision_d_block/src/rtl/mgt_clock_gate.v",
    "build/revision_d_block/src/rtl/mgt_link_in.v",
    "build/revision_d_block/src/rtl/mgt_lookup.v",
    "build/revision_d_block/src/rtl/mgt_lookup_bitmap.v",
    "build/revision_d_block/src/rtl/mgt_lookup_check.v",
    "build/revision_d_block/src/rtl/mgt_lookup_dense.v",
    "build/revision_d_block/src/rtl/mgt_lookup_expand.v",
    "build/revision_d_block/src/rtl/mgt_lookup_fetch.v",
    "build/revision_d_block/src/rtl/mgt_lookup_ingress.v",
    "build/revision_d_block/src/rtl/mgt_lookup_output.v",
    "build/revision_d_block/src/rtl/mgt_lookup_pointer.v",
    "build/revision_d_block/src/rtl/mgt_lookup_record_read.v",
    "build/revision_d_block/src/rtl/mgt_lookup_rotate.v",
    "build/revision_d_block/src/rtl/mgt_lookup_run_decoder.v",
    "build/revision_d_block/src/rtl/mgt_lookup_table_write.v",
    "build/revision_d_block/src/rtl/mgt_mask_out.v",
    "build/revision_d_block/src/rtl/mgt_reset_sync.v",
    "build/revision_d_block/src/rtl/mgt_scrub_queue.v",
    "build/revision_d_block/src/rtl/mgt_scrubber.v",
    "build/revision_d_block/src/rtl/mgt_sram_1r1w_128x64.v",
    "build/revision_d_block/src/rtl/mgt_sram_1r1w_64x64.v",
    "build/revision_d_block/src/rtl/mgt_sram_sp_256x64.v",
    "build/revision_d_block/src/rtl/mgt_sram_sp_64x256.v",
    "build/revision_d_block/src/rtl/mgt_table_ctrl.v",
    "build/revision_d_block/src/rtl/mgt_top.v",
    "build/revision_d_block/src/rtl/mgt_word_step.v"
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
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mgt_tb",
    "files": [
      "build/revision_d_block/src/tb/mgt_tb.sv"
    ],
    "inc": [
      "build/revision_d_block/src/tb"
    ],
    "data": [
      "build/revision_d_block/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
      "+test=idle",
      "+test=irq_lookup_error",
      "+test=irq_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revision_d_block/src/model/mgt_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_64x256",
    "mgt_lookup"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mgt_top_1125d/config.mk",
    "sdc": [
      "constraints/mgt_top_1125.sdc",
      "constraints/macro_checks.sdc"
    ]
  },
  "goal": {
    "figure": "lookups_gps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
