// Two-port macro check: port A and port B never access one word at the same edge.
module two_port_check (
  input logic clock,
  input logic a_enable,
  input logic a_write,
  input logic a_read,
  input logic [7:0] a_address,
  input logic b_enable,
  input logic b_write,
  input logic b_read,
  input logic [7:0] b_address
);

  timeunit 1ns;
  timeprecision 1ps;

  int accesses;

  // Both ports run on the block clock, so port A's edge serves for both.
  always @(posedge clock) begin
    if (a_enable === 1'b1 && (a_write === 1'b1 || a_read === 1'b1)) begin
      accesses++;
      if (b_enable === 1'b1 && (b_write === 1'b1 || b_read === 1'b1) && a_address === b_address) begin
        $error("ports A and B access word %02h at the same edge (A write %0b, B write %0b)", a_address,
               a_write, b_write);
      end
    end
  end

  final begin
    $display("%m: %0d port A accesses checked", accesses);
  end

endmodule
