# Trochus-DDE verify partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000                      # twice its estimate of 30,000

[limits]
ir_drop_pct = 1.0                   # the partition's share of 3% per rail; the top has 2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Clocks: first entry that matches binds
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

# Drivers and loads in every mode; port budgets come from flat timing
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Outline fixed at RTL freeze: cells (6,587.0 um2) at 63% utilization give
# 10,456 um2, about 102.3 um square; within 1.5% for the row grid
[[goal]]
figure = "die_area_um2"
min = 10300
max = 10610
