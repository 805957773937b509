// Sweep sequencer that walks the program over passes, joints and knot pairs and issues the lane terms.
module fdu_seq
  import fdu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic hz_valid,
  input  logic [2:0] hz_joints_m1,
  input  logic [3:0] hz_knots_m1,
  output logic hz_take,
  output logic hz_region,
  input  logic [1:0] region_free,
  output logic [1:0] region_done,

  input  logic build_done,
  input  logic build_slot,
  input  logic [2:0] build_joint,
  output logic [7:0] slot_ready [2],

  output logic [LANES-1:0] la_read,
  output logic [7:0] la_read_addr [LANES],
  output logic [LANES-1:0] lx_read,
  output logic [7:0] lx_read_addr [LANES],
  output logic [1:0] v_read,
  output logic [7:0] v_read_addr [2],
  output logic read_hold,

  output logic [1:0] sel_a_la,
  output logic [1:0] sel_a_lx,
  output logic [LANES-1:0] sel_a_one,
  output logic [4*LANES+3:0] sel_a_bcast,
  output logic [4*LANES+3:0] sel_b_bcast,
  output logic sel_b_one,

  output logic op_valid,
  output logic op_first,
  output logic op_last,
  output logic [LANES-1:0] op_active,
  output logic [LANES-1:0] op_negate,
  output logic [LANES-1:0] op_a_local,
  output logic [11:0] op_local_select [LANES],
  output logic [1:0] op_recip_select [LANES],
  output logic [2:0] op_k,
  output logic op_knot,
  output logic op_capt,

  output logic recip_valid,
  output logic recip_knot,
  output logic recip_flag_enable,

  output logic dest_la,
  output logic [7:0] dest_la_addr,
  output logic dest_la_half,
  output logic [7:0] dest_v_addr [2],
  output logic [3:0] dest_v_select [LANES],
  output logic [1:0] dest_v_half [2],
  output logic dest_res,
  output logic [7:0] dest_res_addr,

  input  logic [LANES-1:0] recip_loaded,
  input  logic recip_load_knot
);

  localparam int BANKS = 2 * LANES + 2;
  localparam int HALVES = 2 * BANKS;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int RECIP_LATENCY = 16;
  localparam int LOCAL_ELEMENTS = 6;

  // Covers the last term's write at edge 8 and the flush of every delay line
  localparam logic [3:0] DRAIN_CYCLES = 4'd11;

  localparam logic [1:0] PASS_OUTWARD = 2'd0;
  localparam logic [1:0] PASS_INWARD = 2'd1;
  localparam logic [1:0] PASS_ACCEL = 2'd2;

  // ADDRESS FIELDS OF AN INSTRUCTION
  localparam int FIELD_PRE_A = 0;
  localparam int FIELD_PRE_B = 1;
  localparam int FIELD_A = 2;
  localparam int FIELD_B = 3;
  localparam int FIELD_LA = 4;
  localparam int FIELD_V = 5;
  localparam int FIELDS = 6;

  typedef struct packed {
    logic knot;
    logic enable;
    logic first;
    logic last;
    logic neg;
    logic capt;
    logic [2:0] k;
    logic a_local;
    logic cross_table;
    logic b_recip;
    logic a_la;
    logic a_lx;
    logic a_one;
    logic a_unit;
    logic [2:0] unit_row;
    logic a_broadcast;
    logic [BANK_BITS-1:0] a_bank;
    logic a_half;
    logic b_broadcast;
    logic [BANK_BITS-1:0] b_bank;
    logic b_half;
    logic b_one;
    logic [2:0] round;
    logic [LANES-1:0] active;
  } operand_control_t;

  typedef struct packed {
    logic la;
    logic [7:0] la_addr;
    logic la_half;
    logic v;
    logic [9:0] v_element;
    logic res;
    logic [7:0] res_addr;
    logic [LANES-1:0] active;
  } destination_t;

  function automatic logic [9:0] a_slot_offset(a_source_t source);
    case (source)
      A_LROW_LA, A_MEL_LA: return {2'b00, LA_SLOT_OFFSET};
      A_LROW_LX, A_MEL_LX: return {2'b00, LX_SLOT_OFFSET};
      A_VEC: return V_SLOT_OFFSET;
      default: return 10'd0;
    endcase
  endfunction

  function automatic logic [9:0] b_slot_offset(b_source_t source);
    case (source)
      B_MEL_LA: return {2'b00, LA_SLOT_OFFSET};
      B_MEL_LX: return {2'b00, LX_SLOT_OFFSET};
      B_VEC: return V_SLOT_OFFSET;
      default: return 10'd0;
    endcase
  endfunction

  function automatic logic [9:0] joint_base(address_t address, logic [2:0] joint);
    logic [9:0] joint_wide;
    logic [9:0] stride_wide;
    joint_wide = {7'd0, joint};
    stride_wide = {6'd0, address.jstride};
    return address.base + joint_wide * stride_wide;
  endfunction

  function automatic logic [LANE_BITS-1:0] row_bank(logic [2:0] row);
    return LANE_BITS'(row % LANES);
  endfunction

  function automatic logic row_half(logic [2:0] row);
    return {29'd0, row} >= LANES;
  endfunction

  typedef struct packed {
    logic       used;
    logic       negative;
    logic [2:0] element;
  } cross_entry_t;

  // Cross-product tables: local element and sign for output o and term k
  function automatic cross_entry_t cross_entry(logic table_select, logic [2:0] o, logic [2:0] k);
    cross_entry_t entry;
    entry = '0;
    if (!table_select) begin
      case (o)
        3'd0: entry = '{1'b1, 1'b0, 3'd1};
        3'd1: entry = '{1'b1, 1'b1, 3'd0};
        3'd3: entry = '{1'b1, 1'b0, 3'd4};
        3'd4: entry = '{1'b1, 1'b1, 3'd3};
        default: entry = '0;
      endcase
    end else begin
      case ({o, k})
        6'o01: entry = '{1'b1, 1'b1, 3'd2};
        6'o02: entry = '{1'b1, 1'b0, 3'd1};
        6'o04: entry = '{1'b1, 1'b1, 3'd5};
        6'o05: entry = '{1'b1, 1'b0, 3'd4};
        6'o10: entry = '{1'b1, 1'b0, 3'd2};
        6'o12: entry = '{1'b1, 1'b1, 3'd0};
        6'o13: entry = '{1'b1, 1'b0, 3'd5};
        6'o15: entry = '{1'b1, 1'b1, 3'd3};
        6'o20: entry = '{1'b1, 1'b1, 3'd1};
        6'o21: entry = '{1'b1, 1'b0, 3'd0};
        6'o23: entry = '{1'b1, 1'b1, 3'd4};
        6'o24: entry = '{1'b1, 1'b0, 3'd3};
        6'o34: entry = '{1'b1, 1'b1, 3'd2};
        6'o35: entry = '{1'b1, 1'b0, 3'd1};
        6'o43: entry = '{1'b1, 1'b0, 3'd2};
        6'o45: entry = '{1'b1, 1'b1, 3'd0};
        6'o53: entry = '{1'b1, 1'b1, 3'd1};
        6'o54: entry = '{1'b1, 1'b0, 3'd0};
        default: entry = '0;
      endcase
    end
    return entry;
  endfunction

  // CLOCK GATE
  logic gated_clk;
  logic clock_enable;

  // HORIZON CONTROL
  typedef enum logic [1:0] {
    HORIZON_IDLE,
    HORIZON_RUN,
    HORIZON_DRAIN
  } horizon_state_t;

  horizon_state_t horizon_state;
  logic [3:0] drain_count;
  logic next_region;
  logic [2:0] joints_m1;
  logic [3:0] knots_m1;
  logic horizon_start;
  logic horizon_issued;
  logic issue_finished;

  // PROGRAM WALK
  instruction_t rom_instr;
  logic [6:0] start_outward;
  logic [6:0] start_inward;
  logic [6:0] start_accel;
  logic [3:0] program_lanes;

  logic walk_busy;
  logic [6:0] walk_pc;
  logic [1:0] walk_pass;
  logic [2:0] walk_joint;
  logic [1:0] walk_pair;
  logic walk_b_enable;
  logic walk_first;
  logic walk_last_joint;
  logic pair_more;
  logic [1:0] pair_following;
  logic [6:0] pass_start;
  logic entry_end;
  logic entry_skip;
  logic entry_load;
  logic body_clear;

  // NEXT INSTRUCTION
  logic next_valid;
  instruction_t next_instr;
  logic [2:0] next_joint;
  logic [1:0] next_pair;
  logic next_b_enable;
  logic next_wait_ready;
  logic next_clear;
  logic [2:0] next_clear_joint;
  logic next_clear_b;
  logic next_free;
  logic next_take;
  logic ready_ok;
  logic release_busy;
  address_t next_address [FIELDS];
  logic [9:0] next_base [FIELDS];

  // CURRENT INSTRUCTION
  logic cur_valid;
  instruction_t cur_instr;
  logic [2:0] cur_joint;
  logic [1:0] cur_pair;
  logic cur_b_enable;
  logic cur_knot;
  logic cur_tail;
  logic cur_clear;
  logic [2:0] cur_clear_joint;
  logic cur_clear_b;
  logic [7:0] wait_count;
  logic [3:0] column;
  logic [2:0] round;
  logic [3:0] term;
  logic in_pre;
  logic [3:0] nterm_m1;
  logic [2:0] rounds_m1;
  logic [3:0] ncol_m1;
  logic [FIELDS-1:0] cur_slot_used;
  logic [3:0] cur_cstep [FIELDS];
  logic [9:0] cur_offset [FIELDS];
  logic [9:0] base_addr [FIELDS];
  logic [9:0] slot_base [FIELDS];
  logic [9:0] column_addr [FIELDS];
  logic [9:0] column_step [FIELDS];
  logic [9:0] term_a;
  logic [9:0] term_b;
  logic [9:0] round_v;
  logic [LANE_BITS-1:0] mel_a_bank;
  logic mel_a_half;
  logic [LANE_BITS-1:0] mel_b_bank;
  logic mel_b_half;

  logic term_last;
  logic round_last;
  logic column_last;
  logic terms_done;
  logic knot_last;
  logic advance;
  logic enter_tail;
  logic knot_switch;
  logic cur_finish;
  logic clear_to_cur;
  logic clear_direct;
  logic clear_fire;
  logic [2:0] clear_fire_joint;
  logic clear_fire_b;

  // TERM ISSUE
  logic term_candidate;
  logic recip_candidate;
  logic term_issue;
  logic recip_issue;
  logic knot_enable;
  a_source_t a_source;
  b_source_t b_source;
  logic [9:0] a_word;
  logic [9:0] a_mel_word;
  logic [LANE_BITS-1:0] a_mel_bank;
  logic a_mel_half;
  logic [2:0] a_row;
  logic [9:0] b_word;
  logic [9:0] b_mel_word;
  logic [LANE_BITS-1:0] b_mel_bank;
  logic b_mel_half;
  logic [LANES-1:0] la_from_a;
  logic [LANES-1:0] la_from_b;
  logic [LANES-1:0] lx_from_a;
  logic [LANES-1:0] lx_from_b;
  logic [1:0] v_from_a;
  logic [1:0] v_from_b;
  logic [LANES-1:0] la_read_wanted;
  logic [1:0] v_read_wanted;
  logic [LANES-1:0] output_present;
  logic [1:0] v_banks_written;
  logic [LANES-1:0] la_write_line [9];
  logic [1:0] v_write_line [9];
  logic [7:0] la_addr_next [LANES];
  logic [LANES-1:0] lx_read_wanted;
  logic [7:0] lx_addr_next [LANES];
  logic [7:0] v_addr_next [2];
  operand_control_t control_next;
  logic [LANES-1:0] lane_active;
  destination_t destination_next;

  // DELAY LINES
  logic [2:0] term_line;
  logic [2:0] recip_line;
  operand_control_t control_line [3];
  destination_t destination_line [8];
  logic [1:0] clear_line;
  logic [2:0] clear_joint_line [2];
  logic [1:0] clear_b_line;
  destination_t destination_last;
  operand_control_t control_read;
  logic [9:0] v_second_pair;
  logic [9:0] v_lane_element [LANES];
  logic pivot_knot;
  logic [LANES-1:0] v_round_split;
  logic [LANES-1:0] writeback_line [4];
  logic [3:0] v_select_next [LANES];
  logic [1:0] v_half_next [2];

  fdu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_en(scan_en),
    .gclk(gated_clk)
  );

  assign clock_enable = rst || horizon_state != HORIZON_IDLE || hz_valid || build_done || region_done != 2'b00;

  fdu_program_rom u_program (
    .pc(walk_pc),
    .instr(rom_instr),
    .start_outward(start_outward),
    .start_inward(start_inward),
    .start_accel(start_accel),
    .program_lanes(program_lanes)
  );

  // HORIZON CONTROL
  assign horizon_start = horizon_state == HORIZON_IDLE && hz_valid && region_free[next_region];
  assign issue_finished = !walk_busy && !next_valid && !cur_valid && !read_hold;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      horizon_state <= HORIZON_IDLE;
      drain_count <= 4'd0;
      next_region <= 1'b0;
      hz_take <= 1'b0;
      hz_region <= 1'b0;
      region_done <= 2'b00;
      joints_m1 <= 3'd0;
      knots_m1 <= 4'd0;
      horizon_issued <= 1'b0;
    end else begin
      hz_take <= horizon_start;
      region_done <= 2'b00;

      if (next_take) begin
        horizon_issued <= 1'b1;
      end

      case (horizon_state)
        HORIZON_IDLE: begin
          if (horizon_start) begin
            horizon_state <= HORIZON_RUN;
            hz_region <= next_region;
            next_region <= !next_region;
            joints_m1 <= hz_joints_m1;
            knots_m1 <= hz_knots_m1;
            horizon_issued <= 1'b0;
          end
        end
        HORIZON_RUN: begin
          if (issue_finished) begin
            horizon_state <= HORIZON_DRAIN;
            drain_count <= DRAIN_CYCLES;
          end
        end
        default: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd0) begin
            horizon_state <= HORIZON_IDLE;
            region_done[hz_region] <= 1'b1;
          end
        end
      endcase
    end
  end

  // PROGRAM WALK
  // The walker runs ahead of the issue by one instruction. It steps over END and skipped entries
  // one per cycle while the next instruction waits. A run of such entries after an instruction
  // must therefore be shorter than that instruction's issue for both knots.
  always_comb begin
    if (walk_pass == PASS_INWARD) begin
      walk_last_joint = walk_joint == 3'd0;
    end else begin
      walk_last_joint = walk_joint == joints_m1;
    end

    case (walk_pass)
      PASS_OUTWARD: pass_start = start_outward;
      PASS_INWARD: pass_start = start_inward;
      default: pass_start = start_accel;
    endcase

    pair_following = walk_pair + 2'd1;
    pair_more = {1'b0, walk_pair, 1'b1} < knots_m1;
    next_free = !next_valid || next_take;
    entry_end = walk_busy && rom_instr.op == OP_END;
    entry_skip = walk_busy && !entry_end && ((rom_instr.skip_last && walk_last_joint && rom_instr.op != OP_NOP) || (rom_instr.op == OP_NOP && rom_instr.wait_cycles == 8'd0));
    entry_load = walk_busy && !entry_end && !entry_skip && next_free;
    body_clear = entry_end && walk_pass == PASS_ACCEL;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      walk_busy <= 1'b0;
      walk_pc <= 7'd0;
      walk_pass <= PASS_OUTWARD;
      walk_joint <= 3'd0;
      walk_pair <= 2'd0;
      walk_b_enable <= 1'b0;
      walk_first <= 1'b0;
    end else if (horizon_start) begin
      walk_busy <= 1'b1;
      walk_pc <= start_outward;
      walk_pass <= PASS_OUTWARD;
      walk_joint <= 3'd0;
      walk_pair <= 2'd0;
      walk_b_enable <= hz_knots_m1 != 4'd0;
      walk_first <= 1'b1;
    end else if (entry_end) begin
      walk_first <= 1'b1;
      if (!walk_last_joint) begin
        walk_pc <= pass_start;
        if (walk_pass == PASS_INWARD) begin
          walk_joint <= walk_joint - 3'd1;
        end else begin
          walk_joint <= walk_joint + 3'd1;
        end
      end else if (walk_pass == PASS_OUTWARD) begin
        walk_pass <= PASS_INWARD;
        walk_joint <= joints_m1;
        walk_pc <= start_inward;
      end else if (walk_pass == PASS_INWARD) begin
        walk_pass <= PASS_ACCEL;
        walk_joint <= 3'd0;
        walk_pc <= start_accel;
      end else if (pair_more) begin
        walk_pass <= PASS_OUTWARD;
        walk_joint <= 3'd0;
        walk_pc <= start_outward;
        walk_pair <= pair_following;
        walk_b_enable <= {1'b0, pair_following, 1'b1} <= knots_m1;
      end else begin
        walk_busy <= 1'b0;
      end
    end else if (entry_skip || entry_load) begin
      walk_pc <= walk_pc + 7'd1;
      if (entry_load) begin
        walk_first <= 1'b0;
      end
    end
  end

  // NEXT INSTRUCTION
  // A knot pair starts a joint of the outward-velocity pass only when both slots hold it. The
  // ready bits are read only with no release in flight, because a release clears its bits two
  // cycles after it fires, and with one joint the next pair's check falls in that window.
  assign release_busy = (cur_valid && cur_clear) || clear_line != 2'b00;
  assign ready_ok = !release_busy && slot_ready[0][next_joint] && (slot_ready[1][next_joint] || !next_b_enable);
  assign next_take = next_valid && (!cur_valid || cur_finish) && (!next_wait_ready || ready_ok);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_clear <= 1'b0;
    end else if (entry_load) begin
      next_valid <= 1'b1;
      next_clear <= 1'b0;
    end else if (next_take) begin
      next_valid <= 1'b0;
      next_clear <= 1'b0;
    end else if (body_clear && next_valid) begin
      next_clear <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (entry_load) begin
      next_instr <= rom_instr;
      next_joint <= walk_joint;
      next_pair <= walk_pair;
      next_b_enable <= walk_b_enable;
      next_wait_ready <= walk_first && walk_pass == PASS_OUTWARD;
    end
    if (body_clear) begin
      next_clear_joint <= walk_joint;
      next_clear_b <= walk_b_enable;
    end
  end

  assign next_address[FIELD_PRE_A] = next_instr.pre_a_addr;
  assign next_address[FIELD_PRE_B] = next_instr.pre_b_addr;
  assign next_address[FIELD_A] = next_instr.a_addr;
  assign next_address[FIELD_B] = next_instr.b_addr;
  assign next_address[FIELD_LA] = next_instr.la_addr;
  assign next_address[FIELD_V] = next_instr.v_addr;

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      next_base[field] = joint_base(next_address[field], next_joint);
    end
  end

  // POSITION IN THE CURRENT INSTRUCTION
  assign cur_slot_used[FIELD_PRE_A] = cur_instr.pre_a_addr.slot;
  assign cur_slot_used[FIELD_PRE_B] = cur_instr.pre_b_addr.slot;
  assign cur_slot_used[FIELD_A] = cur_instr.a_addr.slot;
  assign cur_slot_used[FIELD_B] = cur_instr.b_addr.slot;
  assign cur_slot_used[FIELD_LA] = cur_instr.la_addr.slot;
  assign cur_slot_used[FIELD_V] = cur_instr.v_addr.slot;

  assign cur_cstep[FIELD_PRE_A] = cur_instr.pre_a_addr.cstep;
  assign cur_cstep[FIELD_PRE_B] = cur_instr.pre_b_addr.cstep;
  assign cur_cstep[FIELD_A] = cur_instr.a_addr.cstep;
  assign cur_cstep[FIELD_B] = cur_instr.b_addr.cstep;
  assign cur_cstep[FIELD_LA] = cur_instr.la_addr.cstep;
  assign cur_cstep[FIELD_V] = cur_instr.v_addr.cstep;

  assign cur_offset[FIELD_PRE_A] = a_slot_offset(cur_instr.pre_a);
  assign cur_offset[FIELD_PRE_B] = b_slot_offset(cur_instr.pre_b);
  assign cur_offset[FIELD_A] = a_slot_offset(cur_instr.a);
  assign cur_offset[FIELD_B] = b_slot_offset(cur_instr.b);
  assign cur_offset[FIELD_LA] = {2'b00, LA_SLOT_OFFSET};
  assign cur_offset[FIELD_V] = V_SLOT_OFFSET;

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      if (cur_slot_used[field]) begin
        slot_base[field] = base_addr[field] + cur_offset[field];
      end else begin
        slot_base[field] = base_addr[field];
      end
      column_step[field] = column_addr[field] + {6'd0, cur_cstep[field]};
    end

    term_last = !in_pre && term == nterm_m1;
    round_last = round == rounds_m1;
    column_last = column == ncol_m1;

    if (cur_instr.op == OP_DOT) begin
      terms_done = term_last && round_last && column_last;
    end else begin
      terms_done = 1'b1;
    end

    if (cur_tail) begin
      knot_last = wait_count == 8'd1;
    end else begin
      knot_last = terms_done && cur_instr.wait_cycles == 8'd0;
    end

    advance = cur_valid && !read_hold;
    enter_tail = advance && !cur_tail && terms_done && cur_instr.wait_cycles != 8'd0;
    knot_switch = advance && knot_last && !cur_knot;
    cur_finish = advance && knot_last && cur_knot;
  end

  // READY-BIT RELEASE
  // The walker passes the END of an outward-acceleration body while the body's last instruction
  // is still in the next or the current register. The release waits until that instruction
  // has issued its last term.
  always_comb begin
    clear_to_cur = body_clear && ((next_valid && next_take) || (!next_valid && cur_valid && !cur_finish));
    clear_direct = body_clear && !next_valid && (!cur_valid || cur_finish);
    clear_fire = (cur_finish && cur_clear) || clear_direct;

    if (clear_direct) begin
      clear_fire_joint = walk_joint;
      clear_fire_b = walk_b_enable;
    end else begin
      clear_fire_joint = cur_clear_joint;
      clear_fire_b = cur_clear_b;
    end
  end

  // CURRENT INSTRUCTION
  // A NOP idles wait_cycles once for the pair. DOT and RECIP idle wait_cycles after the terms
  // of each knot, in the tail state.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_knot <= 1'b0;
      cur_tail <= 1'b0;
      cur_clear <= 1'b0;
      in_pre <= 1'b0;
      term <= 4'd0;
      round <= 3'd0;
      column <= 4'd0;
      wait_count <= 8'd0;
    end else if (next_take) begin
      cur_valid <= 1'b1;
      cur_knot <= next_instr.op == OP_NOP;
      cur_tail <= next_instr.op == OP_NOP;
      cur_clear <= next_clear || clear_to_cur;
      in_pre <= next_instr.pre;
      term <= 4'd0;
      round <= 3'd0;
      column <= 4'd0;
      wait_count <= next_instr.wait_cycles;
    end else if (knot_switch) begin
      cur_knot <= 1'b1;
      cur_tail <= 1'b0;
      in_pre <= cur_instr.pre;
      term <= 4'd0;
      round <= 3'd0;
      column <= 4'd0;
      if (clear_to_cur) begin
        cur_clear <= 1'b1;
      end
    end else if (cur_finish) begin
      cur_valid <= 1'b0;
      cur_tail <= 1'b0;
      cur_clear <= 1'b0;
    end else if (cur_valid) begin
      if (clear_to_cur) begin
        cur_clear <= 1'b1;
      end

      if (advance) begin
        if (cur_tail) begin
          wait_count <= wait_count - 8'd1;
        end else if (enter_tail) begin
          cur_tail <= 1'b1;
          wait_count <= cur_instr.wait_cycles;
        end else if (in_pre) begin
          in_pre <= 1'b0;
        end else if (!term_last) begin
          term <= term + 4'd1;
        end else begin
          term <= 4'd0;
          in_pre <= cur_instr.pre;
          if (!round_last) begin
            round <= round + 3'd1;
          end else begin
            round <= 3'd0;
            column <= column + 4'd1;
          end
        end
      end
    end
  end

  // ADDRESS GENERATION
  // Every address is base + slot offset + joint stride at the start of a knot, then advances
  // by one add a cycle: kstep per main term, cstep per column, LANES elements per round.
  always_ff @(posedge gated_clk) begin
    if (next_take) begin
      cur_instr <= next_instr;
      cur_joint <= next_joint;
      cur_pair <= next_pair;
      cur_b_enable <= next_b_enable;
      nterm_m1 <= next_instr.nterm - 4'd1;
      rounds_m1 <= 3'(({28'd0, next_instr.nout} - 32'd1) / LANES);
      ncol_m1 <= next_instr.ncol - 4'd1;
      for (int field = 0; field < FIELDS; field++) begin
        base_addr[field] <= next_base[field];
        column_addr[field] <= next_base[field];
      end
      term_a <= next_base[FIELD_A];
      term_b <= next_base[FIELD_B];
      round_v <= next_base[FIELD_V];
      mel_a_bank <= row_bank(next_instr.a_addr.row);
      mel_a_half <= row_half(next_instr.a_addr.row);
      mel_b_bank <= row_bank(next_instr.b_addr.row);
      mel_b_half <= row_half(next_instr.b_addr.row);
    end else if (knot_switch) begin
      for (int field = 0; field < FIELDS; field++) begin
        column_addr[field] <= slot_base[field];
      end
      term_a <= slot_base[FIELD_A];
      term_b <= slot_base[FIELD_B];
      round_v <= slot_base[FIELD_V];
      mel_a_bank <= row_bank(cur_instr.a_addr.row);
      mel_a_half <= row_half(cur_instr.a_addr.row);
      mel_b_bank <= row_bank(cur_instr.b_addr.row);
      mel_b_half <= row_half(cur_instr.b_addr.row);
    end else if (term_issue && !in_pre) begin
      if (!term_last) begin
        term_a <= term_a + {9'd0, cur_instr.a_addr.kstep};
        term_b <= term_b + {9'd0, cur_instr.b_addr.kstep};
        if (mel_a_bank == LANE_BITS'(LANES - 1)) begin
          mel_a_bank <= '0;
          mel_a_half <= 1'b1;
        end else begin
          mel_a_bank <= mel_a_bank + 1'b1;
        end
        if (mel_b_bank == LANE_BITS'(LANES - 1)) begin
          mel_b_bank <= '0;
          mel_b_half <= 1'b1;
        end else begin
          mel_b_bank <= mel_b_bank + 1'b1;
        end
      end else begin
        if (!round_last) begin
          term_a <= column_addr[FIELD_A];
          term_b <= column_addr[FIELD_B];
          round_v <= round_v + 10'(LANES);
        end else begin
          for (int field = 0; field < FIELDS; field++) begin
            column_addr[field] <= column_step[field];
          end
          term_a <= column_step[FIELD_A];
          term_b <= column_step[FIELD_B];
          round_v <= column_step[FIELD_V];
        end
        mel_a_bank <= row_bank(cur_instr.a_addr.row);
        mel_a_half <= row_half(cur_instr.a_addr.row);
        mel_b_bank <= row_bank(cur_instr.b_addr.row);
        mel_b_half <= row_half(cur_instr.b_addr.row);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (next_take) begin
      if (clear_to_cur) begin
        cur_clear_joint <= walk_joint;
        cur_clear_b <= walk_b_enable;
      end else begin
        cur_clear_joint <= next_clear_joint;
        cur_clear_b <= next_clear_b;
      end
    end else if (clear_to_cur) begin
      cur_clear_joint <= walk_joint;
      cur_clear_b <= walk_b_enable;
    end
  end

  // TERM OPERANDS
  // A RECIP instruction reads operand a only, as a term with k = 0 in column 0.
  always_comb begin
    term_candidate = cur_valid && !cur_tail && cur_instr.op == OP_DOT;
    recip_candidate = cur_valid && !cur_tail && cur_instr.op == OP_RECIP;
    knot_enable = !cur_knot || cur_b_enable;

    if (in_pre) begin
      a_source = cur_instr.pre_a;
      a_word = column_addr[FIELD_PRE_A];
      a_mel_word = column_addr[FIELD_PRE_A];
      a_mel_bank = row_bank(cur_instr.pre_a_addr.row);
      a_mel_half = row_half(cur_instr.pre_a_addr.row);
      a_row = cur_instr.pre_a_addr.row;
      b_source = cur_instr.pre_b;
      b_word = column_addr[FIELD_PRE_B];
      b_mel_word = column_addr[FIELD_PRE_B];
      b_mel_bank = row_bank(cur_instr.pre_b_addr.row);
      b_mel_half = row_half(cur_instr.pre_b_addr.row);
    end else begin
      a_source = cur_instr.a;
      a_word = term_a;
      a_mel_word = column_addr[FIELD_A];
      a_mel_bank = mel_a_bank;
      a_mel_half = mel_a_half;
      a_row = cur_instr.a_addr.row;
      b_source = cur_instr.b;
      b_word = term_b;
      b_mel_word = column_addr[FIELD_B];
      b_mel_bank = mel_b_bank;
      b_mel_half = mel_b_half;
    end

    if (!term_candidate && !recip_candidate) begin
      a_source = A_ONE;
    end
    if (!term_candidate) begin
      b_source = B_ONE;
    end
  end

  // READ REQUESTS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      la_from_a[lane] = a_source == A_LROW_LA || (a_source == A_MEL_LA && a_mel_bank == LANE_BITS'(lane));
      la_from_b[lane] = b_source == B_MEL_LA && b_mel_bank == LANE_BITS'(lane);
      la_read_wanted[lane] = la_from_a[lane] || la_from_b[lane];
      if (a_source == A_LROW_LA) begin
        la_addr_next[lane] = a_word[7:0];
      end else if (la_from_a[lane]) begin
        la_addr_next[lane] = a_mel_word[7:0];
      end else begin
        la_addr_next[lane] = b_mel_word[7:0];
      end

      lx_from_a[lane] = a_source == A_LROW_LX || (a_source == A_MEL_LX && a_mel_bank == LANE_BITS'(lane));
      lx_from_b[lane] = b_source == B_MEL_LX && b_mel_bank == LANE_BITS'(lane);
      lx_read_wanted[lane] = lx_from_a[lane] || lx_from_b[lane];
      if (a_source == A_LROW_LX) begin
        lx_addr_next[lane] = a_word[7:0];
      end else if (lx_from_a[lane]) begin
        lx_addr_next[lane] = a_mel_word[7:0];
      end else begin
        lx_addr_next[lane] = b_mel_word[7:0];
      end
    end

    for (int bank = 0; bank < 2; bank++) begin
      v_from_a[bank] = a_source == A_VEC && a_word[1] == bank[0];
      v_from_b[bank] = b_source == B_VEC && b_word[1] == bank[0];
      v_read_wanted[bank] = v_from_a[bank] || v_from_b[bank];
      if (v_from_a[bank]) begin
        v_addr_next[bank] = a_word[9:2];
      end else begin
        v_addr_next[bank] = b_word[9:2];
      end
    end
  end

  // READ HOLD
  // A term waits in the request register while a lane write lands on a bank that it reads,
  // because both need the single port at the same edge. The write left this register 8 cycles
  // earlier. Everything behind the held term waits with it, and the lanes see a gap.
  assign read_hold = (la_read & la_write_line[8]) != '0 || (v_read & v_write_line[8]) != 2'b00;
  assign term_issue = term_candidate && !read_hold;
  assign recip_issue = recip_candidate && !read_hold;

  // REQUEST REGISTER
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      la_read <= '0;
      lx_read <= '0;
      v_read <= 2'b00;
      term_line[0] <= 1'b0;
      recip_line[0] <= 1'b0;
      clear_line[0] <= 1'b0;
      la_write_line[0] <= '0;
      v_write_line[0] <= 2'b00;
    end else if (!read_hold) begin
      la_read <= la_read_wanted;
      lx_read <= lx_read_wanted;
      v_read <= v_read_wanted;
      term_line[0] <= term_issue;
      recip_line[0] <= recip_issue;
      clear_line[0] <= clear_fire;
      la_write_line[0] <= output_present & {LANES{term_issue && term_last && cur_instr.wla}};
      v_write_line[0] <= v_banks_written & {2{term_issue && term_last && cur_instr.wv}};
    end else if (clear_fire) begin
      clear_line[0] <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!read_hold) begin
      for (int lane = 0; lane < LANES; lane++) begin
        la_read_addr[lane] <= la_addr_next[lane];
        lx_read_addr[lane] <= lx_addr_next[lane];
      end
      v_read_addr[0] <= v_addr_next[0];
      v_read_addr[1] <= v_addr_next[1];
      control_line[0] <= control_next;
      destination_line[0] <= destination_next;
    end
    if (clear_fire) begin
      clear_joint_line[0] <= clear_fire_joint;
      clear_b_line[0] <= clear_fire_b;
    end
  end

  // TERM CONTROL
  always_comb begin
    control_next.knot = cur_knot;
    control_next.enable = knot_enable;
    control_next.first = cur_instr.pre ? in_pre : term == 4'd0;
    control_next.last = term_last;
    control_next.neg = cur_instr.neg && !in_pre;
    control_next.capt = cur_instr.capt && !in_pre && knot_enable;
    control_next.k = term[2:0];
    control_next.a_local = a_source == A_LOCAL;
    control_next.cross_table = a_row[0];
    control_next.b_recip = b_source == B_RECIP;
    control_next.a_la = a_source == A_LROW_LA;
    control_next.a_lx = a_source == A_LROW_LX;
    control_next.a_one = a_source == A_ONE;
    control_next.a_unit = a_source == A_UNIT;
    control_next.unit_row = a_row;
    control_next.a_broadcast = a_source == A_VEC || a_source == A_MEL_LA || a_source == A_MEL_LX;
    control_next.b_broadcast = b_source == B_VEC || b_source == B_MEL_LA || b_source == B_MEL_LX;
    control_next.b_one = b_source == B_ONE;
    control_next.round = round;

    case (a_source)
      A_MEL_LA: begin
        control_next.a_bank = BANK_BITS'(a_mel_bank);
        control_next.a_half = a_mel_half;
      end
      A_MEL_LX: begin
        control_next.a_bank = BANK_BITS'(LANES) + BANK_BITS'(a_mel_bank);
        control_next.a_half = a_mel_half;
      end
      default: begin
        control_next.a_bank = BANK_BITS'(2 * LANES) + BANK_BITS'(a_word[1]);
        control_next.a_half = a_word[0];
      end
    endcase

    case (b_source)
      B_MEL_LA: begin
        control_next.b_bank = BANK_BITS'(b_mel_bank);
        control_next.b_half = b_mel_half;
      end
      B_MEL_LX: begin
        control_next.b_bank = BANK_BITS'(LANES) + BANK_BITS'(b_mel_bank);
        control_next.b_half = b_mel_half;
      end
      default: begin
        control_next.b_bank = BANK_BITS'(2 * LANES) + BANK_BITS'(b_word[1]);
        control_next.b_half = b_word[0];
      end
    endcase

    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0] output_index;
      output_index = 6'(round) * 6'(LANES) + 6'(lane);
      lane_active[lane] = knot_enable && output_index < {2'b00, cur_instr.nout} && (cur_instr.wla || cur_instr.wv || (cur_instr.wres && output_index == 6'd0));
    end
    control_next.active = lane_active;
  end

  // WRITEBACK DESTINATION
  always_comb begin
    destination_next.la = cur_instr.wla;
    destination_next.la_addr = column_addr[FIELD_LA][7:0];
    destination_next.la_half = round[0];
    destination_next.v = cur_instr.wv;
    destination_next.v_element = round_v;
    destination_next.res = cur_instr.wres;
    destination_next.res_addr = {1'b0, hz_region, cur_pair, cur_knot, cur_joint};
    destination_next.active = control_next.active;
  end

  // Banks written by the round, also for a disabled knot, so that the timing never depends on it
  always_comb begin
    v_banks_written = 2'b00;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0] output_index;
      logic [9:0] element;
      output_index = 6'(round) * 6'(LANES) + 6'(lane);
      output_present[lane] = output_index < {2'b00, cur_instr.nout};
      element = round_v + 10'(lane);
      if (output_present[lane]) begin
        v_banks_written[element[1]] = 1'b1;
      end
    end
  end

  // DELAY LINES
  // A held term leaves a gap behind the request register; its data may repeat.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      term_line[2:1] <= 2'b00;
      recip_line[2:1] <= 2'b00;
      clear_line[1] <= 1'b0;
      for (int stage = 1; stage < 9; stage++) begin
        la_write_line[stage] <= '0;
        v_write_line[stage] <= 2'b00;
      end
    end else begin
      term_line[2:1] <= {term_line[1], term_line[0] && !read_hold};
      recip_line[2:1] <= {recip_line[1], recip_line[0] && !read_hold};
      clear_line[1] <= clear_line[0] && !read_hold;
      la_write_line[1] <= la_write_line[0] & {LANES{!read_hold}};
      v_write_line[1] <= v_write_line[0] & {2{!read_hold}};
      for (int stage = 2; stage < 9; stage++) begin
        la_write_line[stage] <= la_write_line[stage-1];
        v_write_line[stage] <= v_write_line[stage-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    control_line[1] <= control_line[0];
    control_line[2] <= control_line[1];
    for (int stage = 1; stage < 8; stage++) begin
      destination_line[stage] <= destination_line[stage-1];
    end
    clear_joint_line[1] <= clear_joint_line[0];
    clear_b_line[1] <= clear_b_line[0];
  end

  // SLOT READY BITS
  // Released at the read edge of the last term of the outward-acceleration body.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_ready[0] <= 8'd0;
      slot_ready[1] <= 8'd0;
    end else begin
      if (clear_line[1]) begin
        slot_ready[0][clear_joint_line[1]] <= 1'b0;
        if (clear_b_line[1]) begin
          slot_ready[1][clear_joint_line[1]] <= 1'b0;
        end
      end
      if (build_done) begin
        slot_ready[build_slot][build_joint] <= 1'b1;
      end
    end
  end

  // OPERAND SELECTS AND LANE CONTROLS
  assign control_read = control_line[2];

  // Decoded one cycle ahead so that the crossbar sees one-hot registered selects.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sel_a_la <= 2'b00;
      sel_a_lx <= 2'b00;
      sel_a_one <= '0;
      sel_a_bcast <= '0;
      sel_b_bcast <= '0;
      sel_b_one <= 1'b0;
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
      op_active <= '0;
      op_negate <= '0;
      op_a_local <= '0;
      op_k <= 3'd0;
      op_knot <= 1'b0;
      op_capt <= 1'b0;
      recip_valid <= 1'b0;
      recip_knot <= 1'b0;
      recip_flag_enable <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        op_local_select[lane] <= '0;
        op_recip_select[lane] <= 2'b00;
      end
    end else begin
      sel_a_la[0] <= term_line[2] && control_read.a_la && !control_read.round[0];
      sel_a_la[1] <= term_line[2] && control_read.a_la && control_read.round[0];
      sel_a_lx[0] <= term_line[2] && control_read.a_lx && !control_read.round[0];
      sel_a_lx[1] <= term_line[2] && control_read.a_lx && control_read.round[0];
      sel_b_one <= term_line[2] && control_read.b_one;

      for (int half = 0; half < HALVES; half++) begin
        sel_a_bcast[half] <= (term_line[2] || recip_line[2]) && control_read.a_broadcast && {control_read.a_bank, control_read.a_half} == (BANK_BITS + 1)'(half);
        sel_b_bcast[half] <= term_line[2] && control_read.b_broadcast && {control_read.b_bank, control_read.b_half} == (BANK_BITS + 1)'(half);
      end

      // One register copy per lane keeps the local and reciprocal select fanout inside the lane
      for (int lane = 0; lane < LANES; lane++) begin
        logic [5:0] output_index;
        cross_entry_t entry;
        output_index = 6'(control_read.round) * 6'(LANES) + 6'(lane);
        entry = cross_entry(control_read.cross_table, output_index[2:0], control_read.k);
        sel_a_one[lane] <= term_line[2] && (control_read.a_one || (control_read.a_unit && output_index == {3'd0, control_read.unit_row}));
        op_negate[lane] <= term_line[2] && (control_read.neg ^ (control_read.a_local && entry.negative));
        op_a_local[lane] <= term_line[2] && control_read.a_local;
        for (int knot = 0; knot < 2; knot++) begin
          for (int element = 0; element < LOCAL_ELEMENTS; element++) begin
            op_local_select[lane][LOCAL_ELEMENTS*knot+element] <= term_line[2] && control_read.a_local && entry.used && control_read.knot == 1'(knot) && entry.element == 3'(element);
          end
          op_recip_select[lane][knot] <= term_line[2] && control_read.b_recip && control_read.knot == 1'(knot);
        end
      end

      op_active <= control_read.active & {LANES{term_line[2]}};
      op_valid <= term_line[2];
      op_first <= term_line[2] && control_read.first;
      op_last <= term_line[2] && control_read.last;
      op_k <= control_read.k;
      op_knot <= control_read.knot;
      op_capt <= term_line[2] && control_read.capt;
      recip_valid <= recip_line[2];
      recip_knot <= control_read.knot;
      recip_flag_enable <= recip_line[2] && control_read.enable;
    end
  end

  // WRITEBACK DESTINATION DECODE
  // A round of V writes covers consecutive elements, at most two words in different banks.
  assign destination_last = destination_line[7];
  assign v_second_pair = {destination_last.v_element[9:1] + 9'd1, 1'b0};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      v_lane_element[lane] = destination_last.v_element + 10'(lane);
      if (v_lane_element[lane][1] == destination_last.v_element[1]) begin
        v_round_split[lane] = v_lane_element[lane][9:2] != destination_last.v_element[9:2];
      end else begin
        v_round_split[lane] = v_lane_element[lane][9:2] != v_second_pair[9:2];
      end
    end
  end

  // Lanes with a writeback at edge 6, as the lanes' wb_valid, so that the V write selects
  // reach the crossbar as registers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int stage = 0; stage < 4; stage++) begin
        writeback_line[stage] <= '0;
      end
    end else begin
      writeback_line[0] <= op_active & {LANES{op_last}};
      for (int stage = 1; stage < 4; stage++) begin
        writeback_line[stage] <= writeback_line[stage-1];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int select = 0; select < 4; select++) begin
        v_select_next[lane][select] = destination_last.v && writeback_line[3][lane] && v_lane_element[lane][1:0] == 2'(select);
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int half = 0; half < 2; half++) begin
        v_half_next[bank][half] = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          v_half_next[bank][half] = v_half_next[bank][half] | v_select_next[lane][2*bank+half];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    dest_la <= destination_last.la;
    dest_la_addr <= destination_last.la_addr;
    dest_la_half <= destination_last.la_half;
    dest_res <= destination_last.res;
    dest_res_addr <= destination_last.res_addr;
    if (destination_last.v_element[1]) begin
      dest_v_addr[1] <= destination_last.v_element[9:2];
      dest_v_addr[0] <= v_second_pair[9:2];
    end else begin
      dest_v_addr[0] <= destination_last.v_element[9:2];
      dest_v_addr[1] <= v_second_pair[9:2];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      dest_v_select[lane] <= v_select_next[lane];
    end
    dest_v_half[0] <= v_half_next[0];
    dest_v_half[1] <= v_half_next[1];
  end

  // ASSERTIONS
  program_matches_lanes: assert property (@(posedge clk) disable iff (rst) program_lanes == 4'(LANES));

  dot_sizes_nonzero: assert property (@(posedge clk) disable iff (rst)
    !(next_take && next_instr.op == OP_DOT) || (next_instr.ncol != 4'd0 && next_instr.nterm != 4'd0 && next_instr.nout != 4'd0));

  // Only a ready-bit wait may leave the issue without a next instruction
  no_walker_bubble: assert property (@(posedge clk) disable iff (rst)
    !(horizon_state == HORIZON_RUN && horizon_issued && walk_busy && !cur_valid && !next_valid));

  one_release_at_a_time: assert property (@(posedge clk) disable iff (rst) !(cur_finish && cur_clear && clear_direct));

  la_single_read: assert property (@(posedge clk) disable iff (rst) (la_from_a & la_from_b) == '0);
  lx_single_read: assert property (@(posedge clk) disable iff (rst) (lx_from_a & lx_from_b) == '0);
  v_single_read: assert property (@(posedge clk) disable iff (rst) (v_from_a & v_from_b) == 2'b00);

  lane_row_half_exists: assert property (@(posedge clk) disable iff (rst)
    !(term_issue && (a_source == A_LROW_LA || a_source == A_LROW_LX || cur_instr.wla)) || round <= 3'd1);

  v_round_two_words: assert property (@(posedge clk) disable iff (rst)
    !destination_last.v || (v_round_split & destination_last.active) == '0);

  // The reciprocal register of every lane is loaded exactly RECIP_LATENCY edges after the
  // pivot read edge. recip_line[2] is registered at that edge and recip_loaded at the load edge.
  assign pivot_knot = control_read.knot;

  recip_load_on_time: assert property (@(posedge clk) disable iff (rst)
    !$past(recip_line[2], RECIP_LATENCY) || (&recip_loaded && $past(recip_load_knot) == $past(pivot_knot, RECIP_LATENCY)));
  recip_load_expected: assert property (@(posedge clk) disable iff (rst)
    recip_loaded == '0 || $past(recip_line[2], RECIP_LATENCY));

endmodule
