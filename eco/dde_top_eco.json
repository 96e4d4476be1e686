{
  "top": "dde_top",
  "files": [
    "build/eco/src/rtl/dde_pkg.sv",
    "build/eco/src/rtl/bank/dde_bank.sv",
    "build/eco/src/rtl/bank/dde_bank_buffer.sv",
    "build/eco/src/rtl/bank/dde_bank_clear.sv",
    "build/eco/src/rtl/bank/dde_bank_first_set.sv",
    "build/eco/src/rtl/bank/dde_bank_index.sv",
    "build/eco/src/rtl/bank/dde_bank_victim.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/secded_decode.sv",
    "build/eco/src/rtl/common/secded_encode.sv",
    "build/eco/src/rtl/common/sram_256x128.sv",
    "build/eco/src/rtl/top/buffer_crossbar.sv",
    "build/eco/src/rtl/top/crc32c.sv",
    "build/eco/src/rtl/top/csr.sv",
    "build/eco/src/rtl/top/dde_top.sv",
    "build/eco/src/rtl/top/fifo.sv",
    "build/eco/src/rtl/top/index_router.sv",
    "build/eco/src/rtl/top/ingest.sv",
    "build/eco/src/rtl/top/pass_through.sv",
    "build/eco/src/rtl/top/placement.sv",
    "build/eco/src/rtl/top/result_sequencer.sv",
    "build/eco/src/rtl/verify/dde_verify.sv",
    "build/eco/src/rtl/verify/verify_compare.sv",
    "build/eco/src/rtl/verify/verify_hold_check.sv",
    "build/eco/src/rtl/verify/verify_outcome.sv",
    "build/eco/src/rtl/verify/verify_readback.sv",
    "build/eco/src/rtl/verify/verify_reprobe.sv",
    "build/eco/src/rtl/verify/verify_scheduler.sv",
    "build/eco/src/rtl/verify/verify_slot_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "axil_clk",
      "period_ns": 1.4815,
      "target_ns": 1.4815
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dde_top_tb",
    "files": [
      "build/eco/src/tb/icg_cell_model.sv",
      "build/eco/src/tb/model/sram_fault_pkg.sv",
      "build/eco/src/tb/model/fakeram_256x128.sv",
      "build/eco/src/tb/dde_ref_pkg.sv",
      "build/eco/src/tb/dde_stream_source.sv",
      "build/eco/src/tb/dde_pass_sink.sv",
      "build/eco/src/tb/dde_ftl_model.sv",
      "build/eco/src/tb/dde_readback_memory.sv",
      "build/eco/src/tb/dde_desc_sink.sv",
      "build/eco/src/tb/dde_axil_master.sv",
      "build/eco/src/tb/dde_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=unique",
      "+test=duplicate",
      "+test=stale_run",
      "+test=rb_errors",
      "+test=framing",
      "+test=backpressure",
      "+test=aging",
      "+test=ecc",
      "+test=csr",
      "+test=resets",
      "+test=reuse"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "dde_bank",
    "dde_verify"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dde_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
