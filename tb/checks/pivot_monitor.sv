// Reciprocal unit monitor: records when each pivot must reach its knot's lanes.
module pivot_monitor (
  input logic pivot_load,
  input logic pivot_knot
);

  timeunit 1ns;
  timeprecision 1ps;

  import lane_check_pkg::*;

  int edges;

  always @(posedge lecco_fdu_tb.clk) begin
    edges++;
  end

  // SAMPLED BEFORE THE EDGE THAT LOADS THE RECIP INPUT REGISTER
  always @(negedge lecco_fdu_tb.clk) begin
    if (pivot_load === 1'b1) begin
      load_edge[pivot_knot].push_back(edges + 1 + PIVOT_TO_LANES);
    end
  end

endmodule
