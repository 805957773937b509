`timescale 1ns / 1ps

// DELAYED FLOPS
// The kit's flop models switch Q in the time step of the clock edge. Behind a tree of zero-delay
// clock buffers and gates the edge reaches flops in different delta cycles, so a late flop could
// capture its neighbour's new value. The netlist copy names these wrappers instead, and 100 ps on
// Q keeps every capture on the value from before the edge.

module delayed_sg13g2_sdfrbpq_1 (
  output wire Q,
  input wire CLK,
  input wire D,
  input wire RESET_B,
  input wire SCD,
  input wire SCE
);
  wire q_cell;
  sg13g2_sdfrbpq_1 flop (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
endmodule

module delayed_sg13g2_sdfrbpq_2 (
  output wire Q,
  input wire CLK,
  input wire D,
  input wire RESET_B,
  input wire SCD,
  input wire SCE
);
  wire q_cell;
  sg13g2_sdfrbpq_2 flop (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
endmodule

module delayed_sg13g2_sdfrbp_1 (
  output wire Q,
  output wire Q_N,
  input wire CLK,
  input wire D,
  input wire RESET_B,
  input wire SCD,
  input wire SCE
);
  wire q_cell;
  wire q_n_cell;
  sg13g2_sdfrbp_1 flop (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module delayed_sg13g2_sdfrbp_2 (
  output wire Q,
  output wire Q_N,
  input wire CLK,
  input wire D,
  input wire RESET_B,
  input wire SCD,
  input wire SCE
);
  wire q_cell;
  wire q_n_cell;
  sg13g2_sdfrbp_2 flop (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule
