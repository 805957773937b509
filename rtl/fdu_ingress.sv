// Input stream decoder with staging writes, configuration access, registers and answer tickets.
module fdu_ingress
  import fdu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [1:0]         in_type,
  input  logic               in_last,
  input  logic [95:0]        in_data,

  output logic [1:0]         stage_write,
  output logic [7:0]         stage_addr,
  output logic [23:0]        stage_wdata,
  input  logic               stage_release,
  input  logic               stage_release_half,

  output logic [2:0]         joints_m1,
  output logic [3:0]         knots_m1,
  output logic               hz_start_valid,
  output logic               hz_half,
  input  logic               hz_start_ready,
  output logic               hz_valid,
  input  logic               hz_take,

  output logic [CONFIG_BANKS-1:0] cfg_req,
  input  logic [CONFIG_BANKS-1:0] cfg_grant,
  output logic [7:0]         cfg_addr,
  output logic [47:0]        cfg_wdata,
  output logic [1:0]         cfg_half,

  input  logic               sat_flag_sweep,
  input  logic               sat_flag_xform,
  input  logic               pivot_flag,

  output logic               ticket_push,
  output logic [1:0]         ticket_kind,
  output logic [31:0]        ticket_status,
  input  logic               answer_done,
  input  logic               answer_state
);

  localparam logic [1:0] TYPE_STATE = 2'd0;
  localparam logic [1:0] TYPE_WRITE = 2'd1;
  localparam logic [1:0] TYPE_READ = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  localparam logic [1:0] TICKET_GOOD = 2'd0;
  localparam logic [1:0] TICKET_REJECT = 2'd1;
  localparam logic [1:0] TICKET_STATUS = 2'd2;

  localparam logic [3:0] SPACE_REGISTER = 4'd0;
  localparam logic [3:0] SPACE_BANK = 4'd1;

  localparam int TICKET_DEPTH = 4;
  localparam int MAX_KNOTS = (LANES >= 4) ? 8 : 6;
  localparam logic [3:0] LANE_COUNT = 4'(LANES);
  localparam logic [3:0] KNOT_LIMIT = 4'(MAX_KNOTS);

  // PIN REGISTERS
  logic        beat_clk;
  logic        peek_valid_q;
  logic [1:0]  peek_type_q;
  logic        ready_was_q;
  logic [95:0] beat_data_q;
  logic [1:0]  beat_type_q;
  logic        beat_last_q;

  fdu_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (in_ready | rst),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      peek_valid_q <= 1'b0;
      peek_type_q <= 2'd0;
      ready_was_q <= 1'b0;
    end else begin
      peek_valid_q <= in_valid;
      peek_type_q <= in_type;
      ready_was_q <= in_ready;
    end
  end

  // The beat registers load only while in_ready is high, so they keep the accepted beat.
  always_ff @(posedge beat_clk) begin
    beat_data_q <= in_data;
    beat_type_q <= in_type;
    beat_last_q <= in_last;
  end

  // PACKET STATE
  logic        accepted;
  logic        accepted_d1_q;
  logic        in_packet_q;
  logic [1:0]  packet_type_q;
  logic        bad_q;
  logic        knot_error_q;
  logic [3:0]  knot_q;
  logic [2:0]  joint_q;
  logic        half_q;
  logic [1:0]  held_q;
  logic [2:0]  inflight_q;
  logic [2:0]  owed_q;

  logic        first;
  logic [1:0]  packet_type;
  logic        state_beat;
  logic        write_beat;
  logic        read_beat;
  logic        reserved_beat;
  logic        knot_error_now;
  logic        current_bad;
  logic        current_knot_error;
  logic [3:0]  current_knot;
  logic [2:0]  current_joint;
  logic        current_half;
  logic        free_half;
  logic        expected_last;
  logic        stage_beat;
  logic        state_good;
  logic        state_reject;

  assign accepted = peek_valid_q & ready_was_q;
  assign first = ~in_packet_q;
  assign packet_type = first ? beat_type_q : packet_type_q;
  assign state_beat = accepted & (packet_type == TYPE_STATE);
  assign write_beat = accepted & (packet_type == TYPE_WRITE);
  assign read_beat = accepted & first & (packet_type == TYPE_READ);
  assign reserved_beat = accepted & first & (packet_type == TYPE_RESERVED);

  assign knot_error_now = knots_m1 >= KNOT_LIMIT;
  assign current_bad = first ? knot_error_now : bad_q;
  assign current_knot_error = first ? knot_error_now : knot_error_q;
  assign current_knot = first ? 4'd0 : knot_q;
  assign current_joint = first ? 3'd0 : joint_q;
  assign free_half = held_q[0];
  assign current_half = first ? free_half : half_q;
  assign expected_last = (current_knot == knots_m1) && (current_joint == joints_m1);

  assign stage_beat = state_beat & ~current_bad;
  assign state_good = state_beat & beat_last_q & ~current_bad & expected_last;
  assign state_reject = state_beat & beat_last_q & ~state_good;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_d1_q <= 1'b0;
      in_packet_q <= 1'b0;
      packet_type_q <= TYPE_STATE;
      bad_q <= 1'b0;
      knot_error_q <= 1'b0;
      knot_q <= 4'd0;
      joint_q <= 3'd0;
      half_q <= 1'b0;
    end else begin
      accepted_d1_q <= accepted;

      if (accepted) begin
        in_packet_q <= ~beat_last_q;
        packet_type_q <= packet_type;
      end

      if (state_beat) begin
        bad_q <= current_bad | expected_last;
        knot_error_q <= current_knot_error;
        half_q <= current_half;
        if (current_joint == joints_m1) begin
          joint_q <= 3'd0;
          knot_q <= current_knot + 4'd1;
        end else begin
          joint_q <= current_joint + 3'd1;
          knot_q <= current_knot;
        end
      end
    end
  end

  // STAGING WRITES
  // One value per cycle, cos q first. The next beat cannot arrive before the fourth write, so
  // the data select needs only the count. The write request leaves from registers.
  logic [1:0]  write_count_q;
  logic [1:0]  stage_write_q;
  logic [7:0]  stage_addr_q;
  logic [23:0] stage_wdata_q;
  logic [5:0]  write_base_q;
  logic        write_half_q;
  logic [1:0]  write_field;
  logic [5:0]  write_base;
  logic        write_half;
  logic        write_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count_q <= 2'd0;
      write_base_q <= 6'd0;
      write_half_q <= 1'b0;
    end else if (stage_beat) begin
      write_count_q <= 2'd1;
      write_base_q <= {current_knot[2:0], current_joint};
      write_half_q <= current_half;
    end else if (write_count_q != 2'd0) begin
      write_count_q <= write_count_q + 2'd1;
    end
  end

  assign write_active = stage_beat | (write_count_q != 2'd0);
  assign write_field = stage_beat ? 2'd0 : write_count_q;
  assign write_base = stage_beat ? {current_knot[2:0], current_joint} : write_base_q;
  assign write_half = stage_beat ? current_half : write_half_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write_q <= 2'b00;
    end else begin
      stage_write_q <= {write_active & write_half, write_active & ~write_half};
    end
  end

  always_ff @(posedge clk) begin
    stage_addr_q <= {write_base, write_field};
    stage_wdata_q <= beat_data_q[24 * write_count_q +: 24];
  end

  assign stage_write = stage_write_q;
  assign stage_addr = stage_addr_q;
  assign stage_wdata = stage_wdata_q;

  beat_after_writes: assert property (@(posedge clk) disable iff (rst)
    !(stage_beat && write_count_q != 2'd0));

  // STAGING OWNERSHIP
  logic [1:0] take_mask;
  logic [1:0] release_mask;
  logic [1:0] reject_mask;

  assign take_mask = (state_beat & first) ? (free_half ? 2'b10 : 2'b01) : 2'b00;
  assign release_mask = stage_release ? (stage_release_half ? 2'b10 : 2'b01) : 2'b00;
  assign reject_mask = state_reject ? (current_half ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= 2'b00;
    end else begin
      held_q <= (held_q | take_mask) & ~release_mask & ~reject_mask;
    end
  end

  // HORIZON QUEUES
  logic [1:0] xform_queue_q;
  logic [1:0] xform_count_q;
  logic       xform_pop;
  logic [2:0] sweep_count_q;
  logic       push_q;
  logic       push_half_q;

  assign xform_pop = hz_start_valid & hz_start_ready;
  assign hz_start_valid = xform_count_q != 2'd0;
  assign hz_half = xform_queue_q[0];
  assign hz_valid = sweep_count_q != 3'd0;

  // The builder's queue is pushed a cycle after the last beat because the staging write
  // registers delay that beat's values by a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      push_q <= 1'b0;
      push_half_q <= 1'b0;
      xform_queue_q <= 2'b00;
      xform_count_q <= 2'd0;
      sweep_count_q <= 3'd0;
    end else begin
      push_q <= state_good;
      push_half_q <= current_half;
      if (xform_pop) begin
        xform_queue_q[0] <= xform_queue_q[1];
      end
      if (push_q) begin
        if (xform_count_q == 2'd0 || (xform_count_q == 2'd1 && xform_pop)) begin
          xform_queue_q[0] <= push_half_q;
        end else begin
          xform_queue_q[1] <= push_half_q;
        end
      end
      xform_count_q <= xform_count_q + {1'b0, push_q} - {1'b0, xform_pop};
      sweep_count_q <= sweep_count_q + {2'd0, state_good} - {2'd0, hz_take};
    end
  end

  // CONFIGURATION DECODE
  logic [3:0]  cfg_space;
  logic [3:0]  cfg_bank;
  logic [9:0]  cfg_address;
  logic [23:0] cfg_value;
  logic        register_write;
  logic        memory_write;

  assign cfg_space = beat_data_q[95:92];
  assign cfg_bank = beat_data_q[91:88];
  assign cfg_address = beat_data_q[81:72];
  assign cfg_value = beat_data_q[23:0];
  assign register_write = write_beat & (cfg_space == SPACE_REGISTER);
  assign memory_write = write_beat & (cfg_space == SPACE_BANK) & (cfg_bank < 4'(CONFIG_BANKS));

  // CONFIGURATION MEMORY WRITES
  // Word in address bits 7:0, half in bit 8. The write holds until its bank grants it.
  logic [CONFIG_BANKS-1:0] cfg_req_q;
  logic        cfg_busy;
  logic [7:0]  cfg_addr_q;
  logic [1:0]  cfg_half_q;
  logic [23:0] cfg_value_q;

  assign cfg_busy = cfg_req_q != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_req_q <= '0;
    end else if (memory_write) begin
      cfg_req_q <= CONFIG_BANKS'(1) << cfg_bank;
    end else if ((cfg_req_q & cfg_grant) != '0) begin
      cfg_req_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_write) begin
      cfg_addr_q <= cfg_address[7:0];
      cfg_half_q <= cfg_address[8] ? 2'b10 : 2'b01;
      cfg_value_q <= cfg_value;
    end
  end

  assign cfg_req = cfg_req_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_half = cfg_half_q;
  assign cfg_wdata = {cfg_value_q, cfg_value_q};

  // REGISTERS
  logic [2:0]  joints_m1_q;
  logic [3:0]  knots_m1_q;
  logic [3:0]  status_q;
  logic [15:0] reserved_q;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;
  logic [23:0] register_value;

  assign joints_m1 = joints_m1_q;
  assign knots_m1 = knots_m1_q;

  assign status_set = {
    state_reject & current_knot_error,
    state_reject & ~current_knot_error,
    pivot_flag,
    sat_flag_sweep | sat_flag_xform
  };
  assign status_clear = (register_write && cfg_address == 10'd2) ? cfg_value[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      joints_m1_q <= 3'd7;
      knots_m1_q <= 4'd7;
      status_q <= 4'd0;
      reserved_q <= 16'd0;
    end else begin
      if (register_write && cfg_address == 10'd0) begin
        joints_m1_q <= cfg_value[2:0];
      end
      if (register_write && cfg_address == 10'd1) begin
        knots_m1_q <= cfg_value[3:0];
      end
      status_q <= (status_q & ~status_clear) | status_set;
      if (register_write && cfg_address == 10'd3) begin
        reserved_q <= 16'd0;
      end else if (reserved_beat && reserved_q != 16'hFFFF) begin
        reserved_q <= reserved_q + 16'd1;
      end
    end
  end

  always_comb begin
    register_value = 24'd0;
    if (cfg_space == SPACE_REGISTER) begin
      case (cfg_address)
        10'd0: register_value = {21'd0, joints_m1_q};
        10'd1: register_value = {20'd0, knots_m1_q};
        10'd2: register_value = {20'd0, status_q};
        10'd3: register_value = {8'd0, reserved_q};
        10'd4: register_value = {16'd0, KNOT_LIMIT, LANE_COUNT};
        default: register_value = 24'd0;
      endcase
    end
  end

  // ANSWER TICKETS
  assign ticket_push = read_beat | (state_beat & beat_last_q);
  assign ticket_kind = read_beat ? TICKET_STATUS : (state_good ? TICKET_GOOD : TICKET_REJECT);
  assign ticket_status = {cfg_address[7:0], register_value};

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_q <= 3'd0;
      owed_q <= 3'd0;
    end else begin
      inflight_q <= inflight_q + {2'd0, state_beat & first} - {2'd0, answer_done & answer_state};
      owed_q <= owed_q + {2'd0, ticket_push} - {2'd0, answer_done};
    end
  end

  // READY
  // Configuration packets wait for an empty pipeline. Their type is known before in_ready
  // rises because an offered beat stays unchanged and its type is sampled a cycle early.
  logic ticket_space;
  logic idle_start;
  logic state_start;
  logic reserved_start;
  logic can_take;

  assign ticket_space = owed_q < 3'(TICKET_DEPTH);
  assign idle_start = (inflight_q == 3'd0) & ticket_space & ~&held_q;
  assign state_start = peek_valid_q & (peek_type_q == TYPE_STATE) & ticket_space & ~&held_q;
  assign reserved_start = peek_valid_q & (peek_type_q == TYPE_RESERVED);
  assign can_take = ~accepted & ~accepted_d1_q & ~cfg_busy
                  & (in_packet_q | idle_start | state_start | reserved_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= can_take & ~(in_valid & in_ready);
    end
  end

  // In-flight and owed counts never exceed the ticket depth plus the open packet.
  counts_bounded: assert property (@(posedge clk) disable iff (rst)
    (owed_q <= 3'(TICKET_DEPTH)) && (inflight_q <= 3'(TICKET_DEPTH + 1)));

  // A staging half is taken only while it is free.
  take_free: assert property (@(posedge clk) disable iff (rst)
    (take_mask & held_q) == 2'b00);

endmodule
