// Output stream sender that answers tickets in order from the results bank, markers or status.
module fdu_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ticket_push,
  input  logic [1:0]  ticket_kind,
  input  logic [31:0] ticket_status,
  output logic        answer_done,
  output logic        answer_state,

  input  logic [2:0]  joints_m1,
  input  logic [3:0]  knots_m1,
  input  logic [1:0]  region_done,
  output logic [1:0]  region_free,

  output logic        res_req,
  output logic [7:0]  res_addr,
  input  logic [23:0] res_rdata,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [47:0] out_data
);

  import fdu_pkg::*;

  localparam logic [1:0] TICKET_GOOD = 2'd0;
  localparam logic [1:0] TICKET_REJECT = 2'd1;
  localparam logic [1:0] TICKET_STATUS = 2'd2;
  localparam int TICKET_DEPTH = 4;

  logic unit_clk;
  logic fifo_empty;
  logic taken_q;
  logic [2:0] tag_valid_q;

  // CLOCK GATE
  fdu_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (ticket_push | ~fifo_empty | out_valid | taken_q | (|region_done) | rst),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // TICKET FIFO
  logic [1:0]  kind_q [TICKET_DEPTH];
  logic [31:0] status_q [TICKET_DEPTH];
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [2:0]  count_q;
  logic [1:0]  head_kind;
  logic [31:0] head_status;
  logic        pop;

  assign fifo_empty = count_q == 3'd0;
  assign head_kind = kind_q[head_q];
  assign head_status = status_q[head_q];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (ticket_push) begin
        tail_q <= tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + {2'd0, ticket_push} - {2'd0, pop};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (ticket_push) begin
      kind_q[tail_q] <= ticket_kind;
      status_q[tail_q] <= ticket_status;
    end
  end

  // ANSWER POSITION
  logic [3:0] knot_q;
  logic [1:0] pair_q;
  logic       last_beat;
  logic       upper_exists;

  assign last_beat = (knot_q == knots_m1) && (pair_q == joints_m1[2:1]);
  assign upper_exists = {pair_q, 1'b1} <= joints_m1;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      knot_q <= 4'd0;
      pair_q <= 2'd0;
    end else if (taken_q) begin
      if (out_last) begin
        knot_q <= 4'd0;
        pair_q <= 2'd0;
      end else if (pair_q == joints_m1[2:1]) begin
        knot_q <= knot_q + 4'd1;
        pair_q <= 2'd0;
      end else begin
        pair_q <= pair_q + 2'd1;
      end
    end
  end

  assign pop = taken_q & out_last;
  assign answer_done = pop;
  assign answer_state = head_kind != TICKET_STATUS;

  // RESULT REGIONS
  // Good answers use the regions alternately from region 0, as the sweep takes them.
  logic       region_q;
  logic [1:0] region_full_q;
  logic [1:0] region_clear;

  assign region_clear = (pop && head_kind == TICKET_GOOD) ? (region_q ? 2'b10 : 2'b01) : 2'b00;
  assign region_free = ~region_full_q;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      region_q <= 1'b0;
      region_full_q <= 2'b00;
    end else begin
      region_full_q <= (region_full_q | region_done) & ~region_clear;
      if (pop && head_kind == TICKET_GOOD) begin
        region_q <= ~region_q;
      end
    end
  end

  // RESULT READS
  // Bank read data arrives three cycles after the request: wrapper register, macro, read register.
  logic       beat_start;
  logic       fetch_start;
  logic       upper_pending_q;
  logic [2:0] tag_upper_q;
  logic [2:0] tag_final_q;
  logic       issue_upper;

  assign beat_start = ~fifo_empty & ~out_valid & ~taken_q & ~upper_pending_q & (tag_valid_q == 3'd0);
  assign fetch_start = beat_start & (head_kind == TICKET_GOOD) & region_full_q[region_q];
  assign issue_upper = upper_pending_q;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      upper_pending_q <= 1'b0;
      tag_valid_q <= 3'd0;
      tag_upper_q <= 3'd0;
      tag_final_q <= 3'd0;
    end else begin
      upper_pending_q <= fetch_start & upper_exists;
      tag_valid_q <= {tag_valid_q[1:0], fetch_start | issue_upper};
      tag_upper_q <= {tag_upper_q[1:0], issue_upper};
      tag_final_q <= {tag_final_q[1:0], issue_upper | (fetch_start & ~upper_exists)};
    end
  end

  assign res_req = fetch_start | issue_upper;
  assign res_addr = {1'b0, region_q, knot_q[2:0], pair_q, issue_upper};

  // OUTPUT REGISTERS
  // out_ready reaches only the valid and taken flops; the rest of the unit sees taken_q.
  logic load_marker;
  logic load_status;
  logic load_lower;
  logic load_upper;
  logic load_final;

  assign load_status = beat_start & (head_kind == TICKET_STATUS);
  assign load_marker = beat_start & (head_kind == TICKET_REJECT);
  assign load_lower = tag_valid_q[2] & ~tag_upper_q[2];
  assign load_upper = tag_valid_q[2] & tag_upper_q[2];
  assign load_final = tag_valid_q[2] & tag_final_q[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      taken_q <= out_valid & out_ready;
      if (out_valid) begin
        out_valid <= ~out_ready;
      end else begin
        out_valid <= load_status | load_marker | load_final;
      end
    end
  end

  // Read data never meets a status or marker load, which waits for an empty tag pipeline, so
  // the data select uses the tag and the ticket kind and only the enable sees beat_start.
  logic        load_any;
  logic        next_last;
  logic [47:0] next_data;

  assign load_any = load_status | load_marker | load_lower | load_upper;

  always_comb begin
    if (tag_valid_q[2]) begin
      next_last = tag_upper_q[2] ? out_last : last_beat;
      next_data = tag_upper_q[2] ? {res_rdata, out_data[23:0]} : {24'd0, res_rdata};
    end else if (head_kind == TICKET_STATUS) begin
      next_last = 1'b1;
      next_data = {16'd0, head_status};
    end else begin
      next_last = last_beat;
      next_data = {upper_exists ? VALUE_MARKER : 24'd0, VALUE_MARKER};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      out_last <= 1'b0;
      out_data <= 48'd0;
    end else if (load_any) begin
      out_last <= next_last;
      out_data <= next_data;
    end
  end

  // A ticket is never pushed into a full queue.
  no_overflow: assert property (@(posedge clk) disable iff (rst)
    !(ticket_push && count_q == 3'(TICKET_DEPTH) && !pop));

  // Results are read only from a region that the sweep has finished.
  read_done_region: assert property (@(posedge clk) disable iff (rst)
    !(res_req && !region_full_q[region_q]));

endmodule
