// Two-port 256x32 bank with a write port, a read port and a read-data register at the macro pins.
module fdu_bank_tp (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        a_req,
  input  logic [7:0]  a_addr,
  input  logic [23:0] a_wdata,

  input  logic        b_req,
  input  logic [7:0]  b_addr,
  output logic [23:0] b_rdata
);

  logic        write_clk;
  logic        read_clk;
  logic        rdata_clk;
  logic        a_req_q;
  logic [7:0]  a_addr_q;
  logic [23:0] a_wdata_q;
  logic        b_req_q;
  logic [7:0]  b_addr_q;
  logic        b_read_q;
  logic [31:0] b_dout;

  // CLOCK GATES
  fdu_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (a_req | a_req_q | rst),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  fdu_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (b_req | b_req_q | b_read_q | rst),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  fdu_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (b_read_q | rst),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  // PORT A INPUT REGISTERS
  always_ff @(posedge write_clk) begin
    if (rst) begin
      a_req_q <= 1'b0;
    end else begin
      a_req_q <= a_req;
    end
  end

  always_ff @(posedge write_clk) begin
    a_addr_q <= a_addr;
    a_wdata_q <= a_wdata;
  end

  // PORT B INPUT REGISTERS
  always_ff @(posedge read_clk) begin
    if (rst) begin
      b_req_q <= 1'b0;
      b_read_q <= 1'b0;
    end else begin
      b_req_q <= b_req;
      b_read_q <= b_req_q;
    end
  end

  always_ff @(posedge read_clk) begin
    b_addr_q <= b_addr;
  end

  // MACRO
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_req_q & ~scan_en),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr_q),
    .A_DIN       ({8'd0, a_wdata_q}),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_req_q & ~scan_en),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr_q),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // READ DATA
  always_ff @(posedge rdata_clk) begin
    b_rdata <= b_dout[23:0];
  end

  // PORT COLLISION
  // The macro has no collision logic, so the owner bits upstream must keep the ports apart.
  ports_apart: assert property (@(posedge clk) disable iff (rst)
    !(a_req_q && b_req_q && (a_addr_q == b_addr_q)));

endmodule
