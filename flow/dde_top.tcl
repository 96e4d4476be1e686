# Engine top settings

# Outline
# The die is an L whose north-east notch holds the DRAM controller. Its
# sizes come from the partition outlines in their LEFs, read at the
# floorplan, and are snapped to the 0.27 um rows. The east arm starts 8 nm
# beyond the bank width, which puts the pins of its turned banks on the
# top's M5 tracks. The channels are the largest whole number of rows under
# 12 um, and the strip is the smallest over 60 um.
set channel_max 12.0
set strip_min 60.0

# Verify
# Verify is placed 30 um west of C with its top 10 um under the strip's
# floor. Nearer to C it either blocked M1 to M5 across the strip's mouth
# or left a gap to bank3 that filled with repeaters and router violations.
set verify_gap 30.0
set verify_below_strip 10.0

# Partition placement grid
# Verify keeps its M5 and M4 pins on the top's tracks and its rows in step
# with the top's. The banks' grid follows from their pins at the floorplan.
set verify_grid_x 0.432
set verify_grid_y 2.16

# Halo
# Rows stop this far from every partition, so the top's cells keep clear of
# its pins and of the wires that turn into them.
set partition_halo {2.16 2.16}

# Routing
# Top signals use M2 to M7. The banks block M1 to M6 and verify M1 to M5, so
# wires to bank1 cross bank0 on M7, and wires to bank2 reach it through the
# channel and across bank3 on M7.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Ports
# The clocks enter at 225 um, where the runs to bank1 and to bank2 are
# equal. Each group runs from a fraction of its edge, west edge south to north,
# south edge west to east, and the notch edge east from C. Within a group
# the ports of each prefix follow in turn, single bits first, then every bus
# in bit order. Ingest sits high on the west edge, close to the crossbar.
# Pass-through takes the south edge's east end, the nearest to the crossbar
# that feeds it, and results and placement lie west of it under verify's
# result and placement pins. The read-back port starts next to C, address
# first, since verify's address pins face north and its data pins east.
set pin_pitch 0.144
set notch_pin_inset 0.1
set pin_groups {
  {west 0.02 {scan_en scan_in scan_out}}
  {west 0.12 {csr_aw csr_w csr_b csr_ar csr_r}}
  {west 0.36 {axil_rst_n rst_n}}
  {west 0.682 {axil_clk clk}}
  {west 0.50 {ingest_}}
  {south 0.50 {desc_ place_}}
  {south 0.74 {pass_}}
  {notch 0.01 {rb_ar rb_r}}
}

# Power grid
# Rails run on M1 and M2 and straps on M5 and M6 over the rows. M7 covers
# the whole L to reach the banks' M6 pins, and M8 and M9 carry the supply.
# Verify's M5 pins take the M6 straps that cross it. M5 to M7 repeat every
# 5.4 um, as in the banks, and M8 every 10.8 um at its widest, because at
# 10.8 um for M5 to M7 the static drop at the clock buffers north of
# verify and at the banks' supply pins went over the top's 2% share.
set pdn_rails {M1 M2}
set pdn_straps {
  {M5 0.12 0.072 5.4 2.0}
  {M6 0.288 0.096 5.4 2.0}
  {M7 0.544 0.128 5.4 2.7}
  {M8 2.0 1.0 10.8 4.0}
  {M9 1.6 1.0 21.6 4.0}
}
set pdn_pin_layers M9

# Via cut pitches above M5
# The default via arrays break the deck's V6 spacing and its wires on V8.
set pdn_cut_pitch {M6 M7 0.078 M8 M9 0.114}

# Taps
set tap_distance 25

# Scan
# Chains never end on a reset synchronizer's first stage.
set scan_chains 8
set scan_sync_pattern *reset_sync*stage1*

# Placement
# The top's cells take about 7% of the rows, and at a target of 0.60 the
# logic at C filled it, after which the hold buffers of the clock tree and
# route stages took it to 80%. The target leaves room for them.
set place_density 0.45

# Link registers
# Registers that the top keeps next to each bank, by name and number of
# copies. Copy k of a fourfold register serves bank k, copy k of a twofold
# one both banks of arm k, and the reset pipeline's copies 0 to 3 go to the
# banks. The east arm's copies are fenced into the strip, from C to this far
# east of the banks' last pin, so that wires to bank2 cross bank3 on M7
# rather than crowd its channel.
set link_registers {
  u_crossbar.bank_valid 4
  u_crossbar.bank_write 4
  u_crossbar.bank_row 4
  u_crossbar.arm_write_data 2
  u_crossbar.link_read_valid 4
  u_crossbar.link_read_data 4
  u_router.link_valid 4
  u_router.link_request 4
  u_router.link_rsp_valid 4
  u_router.link_ready 4
  u_router.link_response 4
  reset_stage1 6
  reset_stage2 6
}
set fence_margin 20.0

# Wires across the banks
# Each is driven by one buffer of this cell and left out of repair. A wire
# that bends by more than corner_reach um both ways gets a second one where
# it turns.
set crossing_buffer BUFx12f_ASAP7_75t_L
set corner_reach 60

# Port budgets on extracted wires
# The constraints are read again after each extraction, so that the port
# budgets count from a register near the extracted tree's mean arrival, as
# in sign-off. Picked on the tree without wires, the register was clocked
# 16 ps early, and port paths read up to 20 ps better than in sign-off.
set extracted_budgets 1

# ECO
# The ECO stage splits slow nets of many loads, which the top's scan enable
# tree left after the route stage, since that skips repair_design here, and
# the slow wires of hold buffers, two of which sign-off read at 344 ps.
set eco_split_fanouts 1
set eco_split_hold_buffers 1

# Gates whose registers still see slow edges after routing drive them
# through a buffer, since two pins behind gates read 63 ps at TT in
# sign-off, over the 60 ps limit.
set eco_buffer_slow_gates 1

# Mend in up to five rounds
# Each round halves the sinks of a slow clock leaf, and a leaf that still
# held a spare flop 135 um from its buffer after three rounds read 69.4 ps
# at TT in sign-off.
set eco_rounds 5

# Repair setup to 32 ps on the routed top
# Flat timing, which reads the flow's extraction, must not fall under the
# +30.8 ps of release 1.0, and sign-off must read at least 15 ps. The flow
# still reads up to 5.7 ps more setup slack than sign-off on the top's
# worst endpoints, since its extraction gives some long M6 wires less load
# than sign-off's, so the flat figure binds.
set eco_setup_aim 32

# Fill
# Decap cells fill the wide gaps, since half the top's rows are empty and
# the smallest fillers alone came to 2.9 million cells.
set fill_decaps 1

# Clock tree and routing
set setup_margin 10
set hold_margin 10
set clock_skew 25

# No SRAM sits at the top, so no clock gate is lifted.
set sram_clock_lift 0

# Clock distribution
# The trunk and branch buffers stand this far west of verify at the
# junction, and route under a rule of twice the width and spacing.
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set junction_gap 15.0
set clock_rule_layers {M4 M5 M6 M7}

# The strip's tap stands this far east of C.
set strip_tap_inset 20.0

# Gates whose registers spread wider than this drive them through a buffer.
set gated_tree_span 40.0

# Leaf clusters of up to this many loads, and this wide in um
set clock_cluster_size 24
set clock_cluster_diameter 80

# Clock balance
# Each early tap gets cells of clock_delay_cell, each worth clock_delay_step
# ps at SS, until its registers' mean arrival is nearest the latest tap's.
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_delay_step 26

# Lead of the earliest register of a leaf over the top's mean, in ps, beyond
# which the leaf gets delay cells
set clock_leaf_lead 35

# Partitions are delayed to the top's mean only while their latest
# register stays within this many ps of the clock port at SS, 25 ps inside
# the 420 ps that the engine allows. At 415 ps a delay cell that the
# balance on extracted wires gave bank3 took its latest register to
# 434.9 ps in the clock check, since the check reads the view at the pin's
# own slew.
set clock_insertion_limit 395

# Global routing derates
set route_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# Routing repairs
# Slew and wire length are not repaired after global routing at the top.
set route_design_repair 0

# Setup is repaired again on the extracted wires before the last hold repair.
set routed_setup_repair 1

# Edges are aimed at 180 ps after routing, well under the 320 ps limit,
# because sign-off's extraction reads long nets' edges slower.
set routed_slew_aim 180
