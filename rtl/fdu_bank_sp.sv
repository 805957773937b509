// Single-port 256x48 bank with registered inputs, a lane write queue and a read-data register at the macro pins.
module fdu_bank_sp #(
  parameter bit SWEEP_READ = 1'b1,     // the sequencer reads this bank
  parameter bit LANE_WRITE = 1'b1      // the lanes write this bank
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // SEQUENCER READ
  input  logic        read_req,
  input  logic [7:0]  read_addr,

  // LANE WRITE
  input  logic        lane_req,
  input  logic [7:0]  lane_addr,
  input  logic [47:0] lane_wdata,
  input  logic [1:0]  lane_mask,

  // BUILDER OR CONFIGURATION
  input  logic        s_req,
  input  logic        s_we,
  input  logic [7:0]  s_addr,
  input  logic [47:0] s_wdata,
  input  logic [1:0]  s_mask,
  output logic        s_grant,

  output logic [47:0] rdata
);

  localparam int QUEUE_DEPTH = 2;

  typedef struct packed {
    logic [7:0]  addr;
    logic [47:0] wdata;
    logic [1:0]  mask;
  } write_t;

  logic        input_clk;
  logic        read;
  logic        lane;
  logic        busy;
  logic        queue_head_valid;
  write_t      queue_head;
  logic        queue_active;

  assign read = SWEEP_READ & read_req;
  assign lane = LANE_WRITE & lane_req;

  // WRITE QUEUE
  // A lane write waits while the sequencer reads the bank, and the queue is written in order at
  // the first edge without a read. The reference model finds at most one waiting entry.
  if (LANE_WRITE) begin : g_queue
    logic [QUEUE_DEPTH-1:0] valid_q;
    write_t entry_q [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] valid_next;
    write_t entry_next [QUEUE_DEPTH];
    write_t incoming;
    logic take;

    assign incoming = '{addr: lane_addr, wdata: lane_wdata, mask: lane_mask};
    assign take = ~read;

    // The queue keeps its order: the head leaves first, the incoming write joins behind.
    always_comb begin
      valid_next = valid_q;
      entry_next = entry_q;
      if (take && valid_q[0]) begin
        valid_next = {1'b0, valid_q[1]};
        entry_next[0] = entry_q[1];
      end
      if (lane && !(take && !valid_q[0])) begin
        if (!valid_next[0]) begin
          valid_next[0] = 1'b1;
          entry_next[0] = incoming;
        end else begin
          valid_next[1] = 1'b1;
          entry_next[1] = incoming;
        end
      end
    end

    always_ff @(posedge input_clk) begin
      if (rst) begin
        valid_q <= '0;
      end else begin
        valid_q <= valid_next;
      end
    end

    always_ff @(posedge input_clk) begin
      entry_q <= entry_next;
    end

    assign queue_head_valid = valid_q[0] | lane;
    assign queue_head = valid_q[0] ? entry_q[0] : incoming;
    assign queue_active = lane | valid_q[0];

    // Never more than two writes wait.
    queue_bounded: assert property (@(posedge clk) disable iff (rst) !(lane && read && valid_q[1]));
  end else begin : g_no_queue
    assign queue_head_valid = 1'b0;
    assign queue_head = '0;
    assign queue_active = 1'b0;
  end

  // PRIORITY
  // Sequencer read, then the queue, then the builder or configuration. The busy flag is known a
  // cycle ahead of the macro edge, from the sequencer's registered request and the queue.
  assign busy = read | queue_head_valid;
  assign s_grant = s_req & ~busy;

  // CLOCK GATES
  logic rdata_clk;
  logic req_q;
  logic we_q;
  logic read_q;
  logic [7:0]  addr_q;
  logic [47:0] wdata_q;
  logic [1:0]  mask_q;
  logic [47:0] macro_dout;

  fdu_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (read | queue_active | s_req | req_q | read_q | rst),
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
  logic access;
  logic access_we;

  assign access = read | queue_head_valid | s_req;
  assign access_we = ~read & (queue_head_valid | s_we);

  always_ff @(posedge input_clk) begin
    if (rst) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      req_q <= access;
      we_q <= access_we;
      read_q <= req_q & ~we_q;
    end
  end

  always_ff @(posedge input_clk) begin
    if (read) begin
      addr_q <= read_addr;
    end else if (queue_head_valid) begin
      addr_q <= queue_head.addr;
      wdata_q <= queue_head.wdata;
      mask_q <= queue_head.mask;
    end else begin
      addr_q <= s_addr;
      wdata_q <= s_wdata;
      mask_q <= s_mask;
    end
  end

  // MACRO
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req_q & ~scan_en),
    .A_WEN       (we_q),
    .A_REN       (~we_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({{24{mask_q[1]}}, {24{mask_q[0]}}}),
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
