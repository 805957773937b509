// Bindings of the checks to the kit's two-port macro, the lanes and the reciprocal unit.
bind RM_IHPSG13_2P_256x32_c2_bm_bist two_port_check two_port_checker (
  .clock(A_CLK),
  .a_enable(A_MEN),
  .a_write(A_WEN),
  .a_read(A_REN),
  .a_address(A_ADDR),
  .b_enable(B_MEN),
  .b_write(B_WEN),
  .b_read(B_REN),
  .b_address(B_ADDR)
);

// LANE AND RECIPROCAL NAMES
// These are the names that the checks expect in fdu_mac_lane and fdu_recip.
bind fdu_mac_lane lane_check #(.LANE(LANE)) lane_checker (
  .term_valid(term_valid),
  .operand_a(operand_a_q),
  .operand_b(operand_b_q),
  .recip_load(recip_load),
  .recip_value(recip_q)
);

bind fdu_recip pivot_monitor pivot_monitor_instance (
  .pivot_load(pivot_load),
  .pivot_knot(pivot_knot)
);
