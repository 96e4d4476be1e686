{
  "top": "dde_verify",
  "files": [
    "rtl/dde_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/secded_decode.sv",
    "rtl/common/secded_encode.sv",
    "rtl/verify/dde_verify.sv",
    "rtl/verify/verify_compare.sv",
    "rtl/verify/verify_hold_check.sv",
    "rtl/verify/verify_outcome.sv",
    "rtl/verify/verify_readback.sv",
    "rtl/verify/verify_reprobe.sv",
    "rtl/verify/verify_scheduler.sv",
    "rtl/verify/verify_slot_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dde_top_tb",
    "files": [
      "rtl/bank/dde_bank.sv",
      "rtl/bank/dde_bank_buffer.sv",
      "rtl/bank/dde_bank_clear.sv",
      "rtl/bank/dde_bank_first_set.sv",
      "rtl/bank/dde_bank_index.sv",
      "rtl/bank/dde_bank_victim.sv",
      "rtl/top/buffer_crossbar.sv",
      "rtl/top/crc32c.sv",
      "rtl/top/csr.sv",
      "rtl/top/dde_top.sv",
      "rtl/top/fifo.sv",
      "rtl/top/index_router.sv",
      "rtl/top/ingest.sv",
      "rtl/top/pass_through.sv",
      "rtl/top/placement.sv",
      "rtl/top/result_sequencer.sv",
      "tb/model/sram_fault_pkg.sv",
      "tb/model/fakeram_256x128.sv",
      "tb/dde_ref_pkg.sv",
      "tb/dde_stream_source.sv",
      "tb/dde_pass_sink.sv",
      "tb/dde_ftl_model.sv",
      "tb/dde_readback_memory.sv",
      "tb/dde_desc_sink.sv",
      "tb/dde_axil_master.sv",
      "tb/dde_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_verify",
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
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dde_verify.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
