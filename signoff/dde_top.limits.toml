# Trochus-DDE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000                       # top logic alone; twice its estimate of 30,000

[limits]
ir_drop_pct = 2.0                   # the top's share of 3% per rail; each partition has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: first entry that matches binds
[[timing.clock]]
name = "axil_clk"                   # core clock divided by 2, synchronous
modes = ["func"]
period_ns = 1.4815
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407                  # 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                     # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.022]

# Port budgets in func, each for both directions of its interface's handshake
[[timing.port]]
name = "ingest_*"
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "pass_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "rb_r*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "rb_ar*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["desc_*", "place_*"]
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]

[[timing.port]]
name = "csr_*"                      # against axil_clk
modes = ["func"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]

# Port budgets in scan shift: 40% of the 5 ns tester period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput: one block every 128 cycles with read-backs at 1,500 cycles
[[goal]]
figure = "bench_cycles_per_block"
max = 128

[[goal]]
figure = "bench_readback_cycles"
min = 1500

# Outline fixed at RTL freeze: the partitions at their outlines (143,920 um2)
# and the top's cells (7,608.9 um2) at 63% utilization give an L of 240,521
# um2 in a bounding box of 520.0 x 596.8 um (310,340 um2); the figure is the
# bounding box, within 1.5% for the row grid
[[goal]]
figure = "die_area_um2"
min = 305700
max = 315000
