include = ["signoff/dde_bank.limits.toml", "signoff/dde_bank.budgets.toml"]
design = "designs/dde_bank.json"

[files]
synth = "build/dde_bank/synth.v"
def = "build/dde_bank/eco.def"
gds = "build/dde_bank/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/dde_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dde_bank_shift.sdc"]

# Scan ports in func keep the first even split; the other functional
# ports' budgets come from flat timing, in the included budgets file.
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3703]
output_ns = [0.0, 0.3703]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SRAM power: 5 mW at an access every cycle, scaled by the busiest SRAM's
# access rate in the workload (buffer rank 0, 29.9% of cycles). The key takes
# one figure for every instance, so the index SRAMs (1.6%) are overstated.
[power]
macro_mw.fakeram_256x128 = 1.5

[[macro]]
name = "fakeram_256x128"
model = ["tb/model/sram_fault_pkg.sv", "tb/model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; functional mode holds scan_en low"
