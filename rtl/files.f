rtl/dde_pkg.sv
rtl/bank/dde_bank.sv
rtl/bank/dde_bank_buffer.sv
rtl/bank/dde_bank_clear.sv
rtl/bank/dde_bank_first_set.sv
rtl/bank/dde_bank_index.sv
rtl/bank/dde_bank_victim.sv
rtl/common/clock_gate.sv
rtl/common/reset_sync.sv
rtl/common/secded_decode.sv
rtl/common/secded_encode.sv
rtl/common/sram_256x128.sv
rtl/top/buffer_crossbar.sv
rtl/top/crc32c.sv
rtl/top/csr.sv
rtl/top/dde_top.sv
rtl/top/fifo.sv
rtl/top/index_router.sv
rtl/top/ingest.sv
rtl/top/pass_through.sv
rtl/top/placement.sv
rtl/top/result_sequencer.sv
rtl/verify/dde_verify.sv
rtl/verify/verify_compare.sv
rtl/verify/verify_hold_check.sv
rtl/verify/verify_outcome.sv
rtl/verify/verify_readback.sv
rtl/verify/verify_reprobe.sv
rtl/verify/verify_scheduler.sv
rtl/verify/verify_slot_table.sv
