--timescale 1ns/1ps
../../rtl/dde_pkg.sv
../../tb/model/sram_fault_pkg.sv
../../tb/model/fakeram_256x128.sv
../../rtl/common/clock_gate.sv
../../rtl/common/sram_256x128.sv
../../rtl/common/secded_encode.sv
../../rtl/common/secded_decode.sv
../../rtl/bank/dde_bank_first_set.sv
../../rtl/bank/dde_bank_victim.sv
../../rtl/bank/dde_bank_clear.sv
../../rtl/bank/dde_bank_buffer.sv
../../rtl/bank/dde_bank_index.sv
../../rtl/bank/dde_bank.sv
bank_tb.sv
