include = ["signoff/dde_verify.limits.toml", "signoff/dde_verify.budgets.toml"]
design = "designs/dde_verify.json"

[files]
synth = "build/dde_verify/synth.v"
def = "build/dde_verify/eco.def"
gds = "build/dde_verify/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/dde_verify.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dde_verify_shift.sdc"]

[[timing.port]]
name = "rb_ar*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "rb_r*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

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

[[macro]]
name = "fakeram_256x128"
model = ["tb/model/sram_fault_pkg.sv", "tb/model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; functional mode holds scan_en low"

[[allow]]
what = "constant_output"
names = ["rb_arlen", "rb_arsize", "rb_arburst"]
reason = "every read-back is one INCR burst of 128 beats of 32 bytes, so the burst fields are fixed"

[[allow]]
what = "unread_input"
names = ["blk_beats", "idx_rsp_ecc"]
reason = "the beat count is read only by the assertion that a block without a framing error brought 128 beats, and the banks' correction flags are counted by the registers at the top"
