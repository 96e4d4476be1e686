# Index bank settings

# Outline
# The SRAM row along the north edge sets the width, and 63% utilization the
# height.
set die_width 260.0
set utilization 0.63
set core_margin 1.08
set macro_halo {4.0 2.0}
set logic_band_min 20.0

# SRAM row
# Six mirrored pairs, pin edges facing an 8 um channel. The buffer ranks
# take the east end, next to the ports.
set macro_channel 8.0
set buffer_macros *g_buffer_ram*

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Ports
# One group along the south edge, ending at the east end. The buffer buses
# lie under the buffer ranks, the index ports west of them, and the clock
# between the two.
set pin_pitch 0.144
set pin_groups {
  {bottom east {
    scan_in scan_out scan_en rst_n
    idx_req_valid idx_req_op idx_req_bucket idx_req_tag idx_req_block idx_req_way
    idx_rsp_valid idx_rsp_hit idx_rsp_way idx_rsp_block idx_rsp_ecc idx_ready
    buf_valid buf_write buf_row buf_write_data
    buf_read_valid buf_read_data
  }}
}

# Clock pin
# The clock enters at 46% of the south edge (119.6 um), midway between the
# outer branch points of the clock tree (35 and 204 um on the placement of
# release 1.2), rather than beside the data ports.
set clock_pin_group {bottom 0.46 {clk}}
lappend pin_groups $clock_pin_group

# Power grid
set pdn_pin_layers M6
# The M5 offset keeps every strap 0.76 um or more from the SRAMs' pin
# edges. A strap at an edge puts its M4 via 33 nm from a pin's wire (M4.S.2).
set pdn_straps {
  {M5 0.12 0.072 5.4 1.596}
  {M6 0.288 0.096 5.4 0.513}
}

# Taps
set tap_distance 25

# Scan
# Chains never end on a reset synchronizer's first stage.
set scan_chains 8
set scan_sync_pattern *reset_sync*stage1*

# Placement
set place_density 0.65

# Clock tree and routing
set setup_margin 10
set hold_margin 10
set clock_skew 25
set sram_clock_lift 1

# Clock distribution
# Four roots at the pin each feed one branch point at the centre of a
# quarter of the registers, and the tree builder makes the leaves from there
# with SLVT buffers of the two largest sizes. The clock gates take nets of
# their own at each branch point, and are SLVT, since the gated registers are
# the tree's latest. A gate whose registers span more than clock_gate_span um
# gets a copy for each cluster.
set clock_design branches
set clock_branches 4
set clock_root_cell BUFx16f_ASAP7_75t_SL
set clock_buffer_vt SL
set clock_leaf_cells {BUFx12f BUFx16f}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_gate_span 25.0
set clock_gate_vt SL

# Global routing derates
set route_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.15 M6 0.15}
