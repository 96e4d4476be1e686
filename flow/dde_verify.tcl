# Verify partition settings

# Outline
# A fixed square at 63% utilization of the cell area that the routed
# partition needed at RTL freeze (6,587 um2), since the synthesized area
# alone gives a smaller one.
set utilization 0.63
set core_margin 1.08
set die_width 102.3
set die_height 102.3

# Routing
# M6 and M7 stay free for the top's wires across the inside corner.
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Ports
# The read-back port takes the north-east corner, which faces the notch. The
# buffer port faces the north arm and the crossbar, the index port the east
# arm. Ingest and configuration face the top's west side, pass-through,
# placement and results its south side. Each group runs from the start of
# its span along the edge, west to east or south to north.
set pin_pitch 0.096
set pin_groups {
  {top 0.35 {
    cmp_rd_valid cmp_rd_row buf_cmp_bank cmp_rd_data
  }}
  {top east {
    rb_arvalid rb_arready rb_araddr rb_arlen rb_arsize rb_arburst
  }}
  {right north {
    rb_rvalid rb_rready rb_rresp rb_rlast rb_rdata
  }}
  {right 0.1 {
    idx_req_valid idx_req_bank idx_req_op idx_req_bucket idx_req_tag idx_req_block idx_req_way
    idx_rsp_valid idx_rsp_hit idx_rsp_way idx_rsp_block idx_rsp_ecc
  }}
  {left 0.3 {
    scan_in scan_out scan_en rst_n clk
    cfg_cache_base
    alloc_valid alloc_slot alloc_take
    blk_valid blk_slot blk_crc blk_beats blk_start blk_ferr
  }}
  {bottom 0.2 {
    pt_req_valid pt_req_slot pt_req_flags pt_done_valid pt_done_slot
    plc_valid plc_slot plc_block
    res_valid res_slot res_flags res_block res_taken_valid res_taken_slot
    idle
  }}
}

# Power grid
set pdn_pin_layers M5
set pdn_straps {
  {M5 0.12 0.072 5.4 0.3}
}

# Taps
set tap_distance 25

# Scan
# Chains never end on a reset synchronizer's first stage.
set scan_chains 8
set scan_sync_pattern *reset_sync*stage1*

# Placement
set place_density 0.68

# Clock tree and routing
set setup_margin 10
set hold_margin 10
set clock_skew 25

# Global routing derates
set route_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.15}
