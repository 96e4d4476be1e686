include = "signoff/dde_top.limits.toml"
design = "eco/dde_top_eco.json"
related_clocks = [["clk", "axil_clk"]]

[vars]
stage = "eco"

[files]
synth = "build/dde_top_eco/synth.v"
def = "build/dde_top_eco/$stage.def"
gds = "build/dde_top_eco/eco.gds"

# Released top as the start
[frozen]
start = "build/dde_top/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_csr.force_unique$_DFFE_PP_"]
reason = "the new CTRL register is a new sink of the register group's clock leaf, which the change adds to the tree on purpose"

[[mode]]
name = "func"
sdc = ["constraints/dde_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dde_top_shift.sdc"]

# Scan ports in func: half the core period, as at the partitions' ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[macro]]
name = "fakeram_256x128"
model = ["tb/model/sram_fault_pkg.sv", "tb/model/fakeram_256x128.sv"]

[[macro]]
name = "dde_bank"
lef = "build/dde_bank/views/dde_bank.lef"
gds = "build/dde_bank/eco.gds"
lib = { slow = "build/dde_bank/views/dde_bank_slow.lib", typical = "build/dde_bank/views/dde_bank_typical.lib", fast = "build/dde_bank/views/dde_bank_fast.lib" }

[[macro]]
name = "dde_verify"
lef = "build/dde_verify/views/dde_verify.lef"
gds = "build/dde_verify/eco.gds"
lib = { slow = "build/dde_verify/views/dde_verify_slow.lib", typical = "build/dde_verify/views/dde_verify_typical.lib", fast = "build/dde_verify/views/dde_verify_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the port and reaches only the core clock's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
modes = ["func"]
reason = "the register reset is asynchronous at the port and reaches only the register clock's two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; functional mode holds scan_en low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches join each chain's core clock segment to its register clock segment in scan shift, and functional mode cuts their paths"

[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp", "rb_arlen", "rb_arsize", "rb_arburst"]
reason = "every register access answers OKAY, and every read-back is one INCR burst of 128 beats of 32 bytes"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]"]
reason = "registers are 32-bit words at word addresses, and no register holds bits 8 to 11"

# The change as planned: no start cell moves, none is removed, and the
# additions and rerouted nets stay within the plan's counts
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 19

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 33
