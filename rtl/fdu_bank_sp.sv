// Single-port 256x48 bank with registered inputs and a read-data register at the macro pins.
module fdu_bank_sp (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        p_req,
  input  logic        p_we,
  input  logic [7:0]  p_addr,
  input  logic [47:0] p_wdata,
  input  logic [1:0]  p_half,

  input  logic        s_req,
  input  logic        s_we,
  input  logic [7:0]  s_addr,
  input  logic [47:0] s_wdata,
  input  logic [1:0]  s_half,
  output logic        s_grant,

  output logic [47:0] rdata
);

  logic        input_clk;
  logic        rdata_clk;
  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [47:0] wdata_q;
  logic [1:0]  half_q;
  logic        read_q;
  logic [47:0] macro_dout;
  logic [47:0] bit_mask;

  // PRIORITY
  assign s_grant = s_req & ~p_req;

  // CLOCK GATES
  fdu_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (p_req | s_req | req_q | read_q | rst),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  fdu_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (read_q | rst),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  // INPUT REGISTERS
  always_ff @(posedge input_clk) begin
    if (rst) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      req_q <= p_req | s_req;
      we_q <= p_req ? p_we : s_we;
      read_q <= req_q & ~we_q;
    end
  end

  always_ff @(posedge input_clk) begin
    addr_q <= p_req ? p_addr : s_addr;
    wdata_q <= p_req ? p_wdata : s_wdata;
    half_q <= p_req ? p_half : s_half;
  end

  // MACRO
  assign bit_mask = {{24{half_q[1]}}, {24{half_q[0]}}};

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req_q & ~scan_en),
    .A_WEN       (we_q),
    .A_REN       (~we_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // READ DATA
  always_ff @(posedge rdata_clk) begin
    rdata <= macro_dout;
  end

endmodule
