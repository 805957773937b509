// Two-port 256x32 bank with a write port, a read port and a read-data register at the macro pins.
module fdu_bank_tp #(
  parameter bit WRITE_QUEUE = 1'b0     // port A takes two writes a cycle and queues the second
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [1:0]  a_req,
  input  logic [7:0]  a_addr [2],
  input  logic [23:0] a_wdata [2],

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
  logic        write;
  logic [7:0]  write_addr;
  logic [23:0] write_data;
  logic        queue_active;

  // PORT A QUEUE
  // Writes leave in order, one an edge: queued entries first, then this cycle's two.
  if (WRITE_QUEUE) begin : g_queue
    logic [1:0]  valid_q;
    logic [7:0]  addr_q [2];
    logic [23:0] data_q [2];
    logic [1:0]  valid_next;
    logic [7:0]  addr_next [2];
    logic [23:0] data_next [2];
    logic [3:0]  pending;
    logic [7:0]  pending_addr [4];
    logic [23:0] pending_data [4];
    logic        overflow;

    assign pending = {a_req[1], a_req[0], valid_q[1], valid_q[0]};
    assign pending_addr = '{addr_q[0], addr_q[1], a_addr[0], a_addr[1]};
    assign pending_data = '{data_q[0], data_q[1], a_wdata[0], a_wdata[1]};

    always_comb begin
      logic [2:0] kept;
      write = 1'b0;
      write_addr = '0;
      write_data = '0;
      valid_next = '0;
      addr_next = addr_q;
      data_next = data_q;
      kept = '0;
      for (int index = 0; index < 4; index++) begin
        if (pending[index]) begin
          if (!write) begin
            write = 1'b1;
            write_addr = pending_addr[index];
            write_data = pending_data[index];
          end else begin
            if (kept < 3'd2) begin
              valid_next[kept[0]] = 1'b1;
              addr_next[kept[0]] = pending_addr[index];
              data_next[kept[0]] = pending_data[index];
            end
            kept = kept + 3'd1;
          end
        end
      end
      overflow = kept > 3'd2;
    end

    always_ff @(posedge write_clk) begin
      if (rst) begin
        valid_q <= '0;
      end else begin
        valid_q <= valid_next;
      end
    end

    always_ff @(posedge write_clk) begin
      addr_q <= addr_next;
      data_q <= data_next;
    end

    assign queue_active = valid_q[0];

    queue_bounded: assert property (@(posedge clk) disable iff (rst) !overflow);
  end else begin : g_direct
    assign write = a_req[0];
    assign write_addr = a_addr[0];
    assign write_data = a_wdata[0];
    assign queue_active = 1'b0;
  end

  // CLOCK GATES
  fdu_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write | a_req_q | queue_active | rst),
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
      a_req_q <= write;
    end
  end

  always_ff @(posedge write_clk) begin
    a_addr_q <= write_addr;
    a_wdata_q <= write_data;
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
