--timescale 1ns/1ps
../../rtl/dde_pkg.sv
../../rtl/verify/verify_slot_table.sv
../../rtl/verify/verify_hold_check.sv
../../rtl/verify/verify_scheduler.sv
../../rtl/verify/verify_readback.sv
../../rtl/verify/verify_compare.sv
../../rtl/verify/verify_reprobe.sv
../../rtl/verify/verify_outcome.sv
../../rtl/verify/dde_verify.sv
verify_tb.sv
