// Transform builder that turns staged joint states into joint transforms in the knot slots.
module fdu_xform #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              hz_start_valid,
  input  logic              hz_half,
  input  logic [2:0]        joints_m1,
  input  logic [3:0]        knots_m1,
  output logic              hz_start_ready,

  output logic              stage_release,
  output logic              stage_release_half,
  output logic [1:0]        stage_req,
  output logic [7:0]        stage_addr,
  input  logic [23:0]       stage_rdata [2],

  output logic [LANES-1:0]  lx_req,
  output logic [7:0]        lx_addr,
  output logic [47:0]       lx_wdata [LANES],
  input  logic [LANES-1:0]  lx_grant,

  output logic [1:0]        v_req,
  output logic              v_we,
  output logic [7:0]        v_addr,
  output logic [47:0]       v_wdata,
  input  logic [1:0]        v_grant,
  input  logic [47:0]       v_rdata [2],

  input  logic [7:0]        slot_ready [2],
  output logic              build_done,
  output logic              build_slot,
  output logic [2:0]        build_joint,

  output logic              sat_flag
);

  typedef enum logic [2:0] {
    PHASE_IDLE = 3'd0,
    PHASE_LOAD = 3'd1,
    PHASE_SETTLE = 3'd2,
    PHASE_COMPUTE = 3'd3,
    PHASE_DRAIN = 3'd4,
    PHASE_WAIT = 3'd5,
    PHASE_WRITE = 3'd6
  } phase_t;

  localparam int ROWS = 2 * LANES;
  localparam int ZERO_INDEX = 18;

  // Element of X (step 0 to 5, column = step) or of X^T (step 6 to 11) in the register file.
  // E is held at 0 to 8 and B at 9 to 17, row-major; ZERO_INDEX stands for a zero element.
  function automatic int element_index(input int row, input int step);
    int x_row;
    int x_col;
    if (step < 6) begin
      x_row = row;
      x_col = step;
    end else begin
      x_row = step - 6;
      x_col = row;
    end
    if (x_row >= 6 || x_col >= 6) begin
      return ZERO_INDEX;
    end
    if (x_row < 3 && x_col < 3) begin
      return 3 * x_row + x_col;
    end
    if (x_row < 3) begin
      return ZERO_INDEX;
    end
    if (x_col < 3) begin
      return 9 + 3 * (x_row - 3) + x_col;
    end
    return 3 * (x_row - 3) + x_col - 3;
  endfunction

  function automatic logic [47:0] csa_sum(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic unit_clk;
  phase_t phase_q;

  // CLOCK GATE
  // The strobes are registers of this domain, so the gate stays open for the cycle that clears them.
  logic strobe_pending;

  fdu_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  ((phase_q != PHASE_IDLE) | hz_start_valid | strobe_pending | rst),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // POSITION
  logic       half_q;
  logic [2:0] joints_m1_q;
  logic [3:0] knots_m1_q;
  logic [1:0] pair_q;
  logic       slot_q;
  logic [2:0] joint_q;
  logic [4:0] step_q;
  logic [3:0] knot;
  logic       last_build;
  logic       slot_free;

  assign knot = {1'b0, pair_q, slot_q};
  assign last_build = (joint_q == joints_m1_q) && (knot == knots_m1_q);
  assign slot_free = ~slot_ready[slot_q][joint_q];
  assign hz_start_ready = phase_q == PHASE_IDLE;

  // LOAD REQUESTS
  // Steps 0 to 3 read cos q, sin q, qd and tau. Steps 4 to 13 read E_T and B_T word by word.
  logic       load_stage;
  logic [3:0] load_word;
  logic       load_bank;
  logic [2:0] load_offset;
  logic       load_issue;
  logic       load_granted;

  assign load_stage = step_q < 5'd4;
  assign load_word = 4'(step_q - 5'd4);
  assign load_bank = (load_word < 4'd5) ? load_word[0] : ~load_word[0];
  assign load_offset = (load_word < 4'd5) ? load_word[3:1] : 3'(((load_word - 4'd5) >> 1) + 4'd4);
  assign load_issue = phase_q == PHASE_LOAD;
  assign load_granted = load_stage | v_grant[load_bank];

  assign stage_req = (load_issue & load_stage) ? (half_q ? 2'b10 : 2'b01) : 2'b00;
  assign stage_addr = {knot[2:0], joint_q, step_q[1:0]};

  // WRITE REQUESTS
  logic [LANES-1:0] lx_pending_q;
  logic             lx_load;
  logic [4:0]       lx_load_step;
  logic [11:0]      lx_column_q;
  logic [7:0]       lx_addr_q;
  logic [47:0]      lx_wdata_q [LANES];
  logic             lx_step_done;
  logic             v_write;
  logic             v_write_done;
  logic [7:0]       lx_word;

  assign v_write = (phase_q == PHASE_WRITE) && (step_q == 5'd12);
  assign lx_step_done = (lx_pending_q & ~lx_grant) == '0;
  assign v_write_done = v_write & v_grant[0];
  assign lx_word = (slot_q ? 8'h60 : 8'h00) + {2'b00, joint_q, 3'b000} + {3'b000, joint_q, 2'b00};

  // The address register loads the next column together with the request bits. A bank's data
  // register loads it once that bank has no request left in the current column.
  assign lx_load = ((phase_q == PHASE_WAIT) && slot_free)
                 || ((phase_q == PHASE_WRITE) && (step_q != 5'd12) && lx_step_done);
  assign lx_load_step = (phase_q == PHASE_WAIT) ? 5'd0 : step_q + 5'd1;
  assign lx_req = lx_pending_q;
  assign lx_addr = lx_addr_q;

  assign v_req = (load_issue & ~load_stage) ? (load_bank ? 2'b10 : 2'b01) : {1'b0, v_write};
  assign v_we = v_write;
  assign v_addr = v_write ? ((slot_q ? 8'hA4 : 8'h44) + {4'd0, joint_q, 1'b0})
                          : {2'b11, joint_q, load_offset};

  // SEQUENCE
  logic pipe_busy;
  logic [2:0] tag_valid_q;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      phase_q <= PHASE_IDLE;
      half_q <= 1'b0;
      joints_m1_q <= 3'd0;
      knots_m1_q <= 4'd0;
      pair_q <= 2'd0;
      slot_q <= 1'b0;
      joint_q <= 3'd0;
      step_q <= 5'd0;
      lx_pending_q <= '0;
    end else begin
      case (phase_q)
        PHASE_LOAD: begin
          if (load_granted) begin
            if (step_q == 5'd13) begin
              phase_q <= PHASE_SETTLE;
            end else begin
              step_q <= step_q + 5'd1;
            end
          end
        end
        PHASE_SETTLE: begin
          if (tag_valid_q == 3'd0) begin
            step_q <= 5'd0;
            phase_q <= PHASE_COMPUTE;
          end
        end
        PHASE_COMPUTE: begin
          if (step_q == 5'd23) begin
            phase_q <= PHASE_DRAIN;
          end else begin
            step_q <= step_q + 5'd1;
          end
        end
        PHASE_DRAIN: begin
          if (!pipe_busy) begin
            phase_q <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (slot_free) begin
            step_q <= 5'd0;
            lx_pending_q <= '1;
            phase_q <= PHASE_WRITE;
          end
        end
        PHASE_WRITE: begin
          if (step_q == 5'd12) begin
            if (v_grant[0]) begin
              step_q <= 5'd0;
              if (last_build) begin
                phase_q <= PHASE_IDLE;
              end else begin
                phase_q <= PHASE_LOAD;
                if (!slot_q && ({1'b0, pair_q, 1'b1} <= knots_m1_q)) begin
                  slot_q <= 1'b1;
                end else begin
                  slot_q <= 1'b0;
                  if (joint_q == joints_m1_q) begin
                    joint_q <= 3'd0;
                    pair_q <= pair_q + 2'd1;
                  end else begin
                    joint_q <= joint_q + 3'd1;
                  end
                end
              end
            end
          end else if (lx_step_done) begin
            step_q <= step_q + 5'd1;
            lx_pending_q <= (step_q == 5'd11) ? '0 : '1;
          end else begin
            lx_pending_q <= lx_pending_q & ~lx_grant;
          end
        end
        default: begin
          if (hz_start_valid) begin
            half_q <= hz_half;
            joints_m1_q <= joints_m1;
            knots_m1_q <= knots_m1;
            pair_q <= 2'd0;
            slot_q <= 1'b0;
            joint_q <= 3'd0;
            step_q <= 5'd0;
            phase_q <= PHASE_LOAD;
          end
        end
      endcase
    end
  end

  // Staging is released once its last value has arrived, and the build is reported once its
  // last write is granted, so the macro has written it before the sweep can read it.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stage_release <= 1'b0;
      stage_release_half <= 1'b0;
      build_done <= 1'b0;
      build_slot <= 1'b0;
      build_joint <= 3'd0;
    end else begin
      stage_release <= (phase_q == PHASE_SETTLE) && (tag_valid_q == 3'd0) && last_build;
      stage_release_half <= half_q;
      build_done <= v_write_done;
      build_slot <= slot_q;
      build_joint <= joint_q;
    end
  end

  assign strobe_pending = build_done | stage_release | sat_flag;

  // READ TAGS
  // Read data is in the bank's read-data register in the third cycle after the request.
  logic [2:0] tag_stage_q;
  logic [3:0] tag_index_q [3];
  logic       tag_bank_q [3];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      tag_valid_q <= 3'd0;
      tag_stage_q <= 3'd0;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], load_issue & load_granted};
      tag_stage_q <= {tag_stage_q[1:0], load_stage};
    end
  end

  always_ff @(posedge unit_clk) begin
    tag_index_q[0] <= load_stage ? {2'b00, step_q[1:0]} : load_word;
    tag_bank_q[0] <= load_bank;
    for (int stage = 1; stage < 3; stage++) begin
      tag_index_q[stage] <= tag_index_q[stage - 1];
      tag_bank_q[stage] <= tag_bank_q[stage - 1];
    end
  end

  // REGISTER FILE
  logic [23:0] cos_q;
  logic [23:0] sin_q;
  logic [23:0] rate_q;
  logic [23:0] torque_q;
  logic [23:0] element_q [18];
  logic [23:0] arrived_stage;
  logic [47:0] arrived_word;
  logic [3:0]  arrived_index;
  logic [3:0]  coming_index;
  logic [4:0]  coming_element;
  logic        coming_pair;
  logic        coming_word;
  logic [17:0] load_low_q;
  logic [17:0] load_high_q;
  logic        writeback;
  logic [17:0] writeback_select;
  logic [23:0] writeback_value;
  logic        writeback_q;
  logic [17:0] writeback_select_q;
  logic [23:0] writeback_value_q;

  assign arrived_stage = stage_rdata[half_q];
  assign arrived_word = v_rdata[tag_bank_q[2]];
  assign arrived_index = tag_index_q[2];

  // Entry selects of a vector-store word are decoded one cycle before it arrives
  assign coming_index = tag_index_q[1];
  assign coming_element = (coming_index < 4'd5) ? {coming_index, 1'b0}
                                                : 5'({coming_index - 4'd5, 1'b0} + 5'd9);
  assign coming_pair = (coming_index != 4'd4) && (coming_index != 4'd9);
  assign coming_word = tag_valid_q[1] && !tag_stage_q[1];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      load_low_q <= '0;
      load_high_q <= '0;
    end else begin
      for (int index = 0; index < 18; index++) begin
        load_low_q[index] <= coming_word && coming_element == 5'(index);
        load_high_q[index] <= coming_word && coming_pair && coming_element + 5'd1 == 5'(index);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (tag_valid_q[2] && tag_stage_q[2]) begin
      case (arrived_index[1:0])
        2'd0: cos_q <= arrived_stage;
        2'd1: sin_q <= arrived_stage;
        2'd2: rate_q <= arrived_stage;
        default: torque_q <= arrived_stage;
      endcase
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int index = 0; index < 18; index++) begin
      if (load_low_q[index]) begin
        element_q[index] <= arrived_word[23:0];
      end else if (load_high_q[index]) begin
        element_q[index] <= arrived_word[47:24];
      end else if (writeback && writeback_select[index]) begin
        element_q[index] <= writeback_value;
      end
    end
  end

  // MULTIPLY ISSUE
  // Step t computes term t[0] of output t[4:1]. Outputs run E then B, column k, row 0 then 1:
  // row 0 is c M_T[0][k] + s M_T[1][k], row 1 is c M_T[1][k] - s M_T[0][k].
  // Results overwrite M_T in place. Row 1 reads M_T[0][k] five cycles before row 0's result
  // is written over it, so the order of the steps must not change.
  logic       issue;
  logic [3:0] output_index;
  logic       matrix;
  logic [2:0] output_position;
  logic [1:0] column;
  logic       row;
  logic       term;
  logic [4:0] b_index;
  logic [4:0] dest_index;

  assign issue = phase_q == PHASE_COMPUTE;
  assign output_index = step_q[4:1];
  assign term = step_q[0];
  assign matrix = output_index >= 4'd6;
  assign output_position = 3'(matrix ? output_index - 4'd6 : output_index);
  assign column = output_position[2:1];
  assign row = output_position[0];
  assign b_index = (matrix ? 5'd9 : 5'd0) + ((row ^ term) ? 5'd3 : 5'd0) + {3'd0, column};
  assign dest_index = (matrix ? 5'd9 : 5'd0) + (row ? 5'd3 : 5'd0) + {3'd0, column};

  // Only the second term of an output is ever negated, and the first term never clips, so an
  // output is the saturated sum of two terms and the pipeline needs no accumulator loop.
  logic        issue_valid_q;
  logic        issue_last_q;
  logic        issue_neg_q;
  logic        issue_sin_q;
  logic [4:0]  issue_dest_q;
  logic [17:0] issue_select_q;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
    end
  end

  always_ff @(posedge unit_clk) begin
    issue_last_q <= term;
    issue_neg_q <= term & row;
    issue_sin_q <= term;
    issue_dest_q <= dest_index;
    for (int index = 0; index < 18; index++) begin
      issue_select_q[index] <= b_index == 5'(index);
    end
  end

  // OPERANDS
  // A is cos or sin, held as radix-4 Booth digits so that no decode sits in the multiply stage
  logic        op_valid_q;
  logic        op_last_q;
  logic        op_neg_q;
  logic [4:0]  op_dest_q;
  logic [11:0] op_one_q;
  logic [11:0] op_two_q;
  logic [11:0] op_negative_q;
  logic [23:0] op_b_q;
  logic [23:0] selected_element;
  logic [24:0] booth_bits;

  always_comb begin
    selected_element = 24'd0;
    for (int index = 0; index < 18; index++) begin
      selected_element = selected_element | (element_q[index] & {24{issue_select_q[index]}});
    end
  end

  assign booth_bits = {issue_sin_q ? sin_q : cos_q, 1'b0};

  always_ff @(posedge unit_clk) begin
    op_last_q <= issue_last_q;
    op_neg_q <= issue_neg_q;
    op_dest_q <= issue_dest_q;
    op_b_q <= selected_element;
    for (int digit = 0; digit < 12; digit++) begin
      op_one_q[digit] <= booth_bits[2 * digit + 1] ^ booth_bits[2 * digit];
      op_two_q[digit] <= (booth_bits[2 * digit + 2] & ~booth_bits[2 * digit + 1] & ~booth_bits[2 * digit])
                       | (~booth_bits[2 * digit + 2] & booth_bits[2 * digit + 1] & booth_bits[2 * digit]);
      op_negative_q[digit] <= booth_bits[2 * digit + 2];
    end
  end

  // MULTIPLY
  // Booth rows of B reduced by a carry-save tree to two rows. The first term of an output also
  // adds 2^14, which is the writeback's rounding constant 64 after the shift by 8.
  logic [47:0] booth_rows [13];
  logic [47:0] tree_level1 [9];
  logic [47:0] tree_level2 [6];
  logic [47:0] tree_level3 [4];
  logic [47:0] tree_level4 [3];
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  always_comb begin
    logic [47:0] magnitude;
    for (int digit = 0; digit < 12; digit++) begin
      magnitude = ({48{op_one_q[digit]}} & 48'($signed(op_b_q)))
                | ({48{op_two_q[digit]}} & (48'($signed(op_b_q)) << 1));
      booth_rows[digit] = (magnitude ^ {48{op_negative_q[digit]}}) << (2 * digit);
      if (digit > 0) begin
        booth_rows[digit][2 * digit - 2] = op_negative_q[digit - 1];
      end
    end
    booth_rows[12] = {25'd0, op_negative_q[11], 7'd0, !op_last_q, 14'd0};
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      tree_level1[2 * group] = csa_sum(booth_rows[3 * group], booth_rows[3 * group + 1], booth_rows[3 * group + 2]);
      tree_level1[2 * group + 1] = csa_carry(booth_rows[3 * group], booth_rows[3 * group + 1], booth_rows[3 * group + 2]);
    end
    tree_level1[8] = booth_rows[12];
    for (int group = 0; group < 3; group++) begin
      tree_level2[2 * group] = csa_sum(tree_level1[3 * group], tree_level1[3 * group + 1], tree_level1[3 * group + 2]);
      tree_level2[2 * group + 1] = csa_carry(tree_level1[3 * group], tree_level1[3 * group + 1], tree_level1[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      tree_level3[2 * group] = csa_sum(tree_level2[3 * group], tree_level2[3 * group + 1], tree_level2[3 * group + 2]);
      tree_level3[2 * group + 1] = csa_carry(tree_level2[3 * group], tree_level2[3 * group + 1], tree_level2[3 * group + 2]);
    end
    tree_level4[0] = csa_sum(tree_level3[0], tree_level3[1], tree_level3[2]);
    tree_level4[1] = csa_carry(tree_level3[0], tree_level3[1], tree_level3[2]);
    tree_level4[2] = tree_level3[3];
    tree_sum = csa_sum(tree_level4[0], tree_level4[1], tree_level4[2]);
    tree_carry = csa_carry(tree_level4[0], tree_level4[1], tree_level4[2]);
  end

  logic        product_valid_q;
  logic        product_last_q;
  logic        product_neg_q;
  logic [4:0]  product_dest_q;
  logic [47:0] product_sum_q;
  logic [47:0] product_carry_q;

  always_ff @(posedge unit_clk) begin
    product_last_q <= op_last_q;
    product_neg_q <= op_neg_q;
    product_dest_q <= op_dest_q;
    product_sum_q <= tree_sum;
    product_carry_q <= tree_carry;
  end

  // TERM
  // The two rows are added in three 16-bit parts, the upper two with and without a carry in.
  // The next stage selects by the carries. A negated term is its complement here and the carry
  // into the sum.
  logic        split_valid_q;
  logic        split_last_q;
  logic        split_neg_q;
  logic [4:0]  split_dest_q;
  logic [7:0]  split_low_q;
  logic        split_carry_q;
  logic [16:0] split_middle_q [2];
  logic [15:0] split_high_q [2];
  logic [16:0] part_low;

  logic        term_valid_q;
  logic        term_last_q;
  logic        term_neg_q;
  logic [4:0]  term_dest_q;
  logic [39:0] term_q;
  logic [16:0] term_middle;
  logic [15:0] term_high;

  assign part_low = {1'b0, product_sum_q[15:0]} + {1'b0, product_carry_q[15:0]};
  assign term_middle = split_middle_q[split_carry_q];
  assign term_high = split_high_q[term_middle[16]];

  always_ff @(posedge unit_clk) begin
    split_last_q <= product_last_q;
    split_neg_q <= product_neg_q;
    split_dest_q <= product_dest_q;
    split_low_q <= part_low[15:8];
    split_carry_q <= part_low[16];
    for (int carry = 0; carry < 2; carry++) begin
      split_middle_q[carry] <= {1'b0, product_sum_q[31:16]} + {1'b0, product_carry_q[31:16]} + 17'(carry);
      split_high_q[carry] <= product_sum_q[47:32] + product_carry_q[47:32] + 16'(carry);
    end

    term_last_q <= split_last_q;
    term_dest_q <= split_dest_q;
    term_q <= {term_high, term_middle[15:0], split_low_q} ^ {40{split_neg_q}};
    term_neg_q <= split_neg_q;
  end

  // SUM OF TWO TERMS
  // The 41-bit sum is split at bit 20 over two stages. It already holds the rounding constant.
  logic        low_valid_q;
  logic [4:0]  low_dest_q;
  logic [39:0] first_term_q;
  logic [20:0] low_sum_q;
  logic [19:0] high_first_q;
  logic [19:0] high_second_q;

  logic        total_valid_q;
  logic [4:0]  total_dest_q;
  logic [40:0] total_q;
  logic [20:0] high_sum;

  always_ff @(posedge unit_clk) begin
    if (term_valid_q && !term_last_q) begin
      first_term_q <= term_q;
    end
    low_dest_q <= term_dest_q;
    low_sum_q <= {1'b0, first_term_q[19:0]} + {1'b0, term_q[19:0]} + {20'd0, term_neg_q};
    high_first_q <= first_term_q[39:20];
    high_second_q <= term_q[39:20];
  end

  assign high_sum = {high_first_q[19], high_first_q} + {high_second_q[19], high_second_q}
                  + {20'd0, low_sum_q[20]};

  always_ff @(posedge unit_clk) begin
    total_dest_q <= low_dest_q;
    total_q <= {high_sum, low_sum_q[19:0]};
  end

  // PIPELINE VALID
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      op_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      split_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
      low_valid_q <= 1'b0;
      total_valid_q <= 1'b0;
    end else begin
      op_valid_q <= issue_valid_q;
      product_valid_q <= op_valid_q;
      split_valid_q <= product_valid_q;
      term_valid_q <= split_valid_q;
      low_valid_q <= term_valid_q & term_last_q;
      total_valid_q <= low_valid_q;
    end
  end

  assign pipe_busy = issue_valid_q | op_valid_q | product_valid_q | split_valid_q | term_valid_q
                   | low_valid_q | total_valid_q | writeback_q;

  // WRITEBACK
  // Both terms are at most 2^38 in magnitude, so the 41-bit sum is exact. A sum beyond 40 bits
  // also clips here, so one clip stands for the accumulator's and the rounding's.
  logic [33:0] shifted;
  logic        round_clip;

  assign shifted = total_q[40:7];
  assign round_clip = shifted[33:23] != {11{shifted[23]}};

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      writeback_q <= 1'b0;
      sat_flag <= 1'b0;
    end else begin
      writeback_q <= total_valid_q;
      sat_flag <= total_valid_q & round_clip;
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int index = 0; index < 18; index++) begin
      writeback_select_q[index] <= total_dest_q == 5'(index);
    end
    writeback_value_q <= round_clip ? {shifted[33], {23{~shifted[33]}}} : shifted[23:0];
  end

  assign writeback = writeback_q;
  assign writeback_select = writeback_select_q;
  assign writeback_value = writeback_value_q;

  // COLUMN DATA
  // Lane-row layout: row o of a column goes to bank o mod L, half o div L.
  logic [23:0] element_or_zero [ZERO_INDEX + 1];
  logic [23:0] row_value [ROWS];

  always_comb begin
    for (int index = 0; index < 18; index++) begin
      element_or_zero[index] = element_q[index];
    end
    element_or_zero[ZERO_INDEX] = 24'd0;
  end

  // One-hot form of lx_load_step, zero past the last column
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      lx_column_q <= 12'd1;
    end else if (phase_q == PHASE_WRITE) begin
      if (lx_load) begin
        lx_column_q <= lx_column_q << 1;
      end
    end else if (lx_load) begin
      lx_column_q <= 12'd2;
    end else begin
      lx_column_q <= 12'd1;
    end
  end

  always_comb begin
    for (int row_number = 0; row_number < ROWS; row_number++) begin
      row_value[row_number] = 24'd0;
      for (int step = 0; step < 12; step++) begin
        row_value[row_number] = row_value[row_number]
                              | (element_or_zero[element_index(row_number, step)] & {24{lx_column_q[step]}});
      end
    end
  end

  column_one_hot: assert property (@(posedge clk) disable iff (rst)
    (phase_q != PHASE_WRITE) || (step_q == 5'd12) || (lx_column_q == 12'(13'd1 << (step_q + 5'd1))));

  always_ff @(posedge unit_clk) begin
    if (lx_load) begin
      lx_addr_q <= lx_word + {3'd0, lx_load_step};
    end
    for (int bank = 0; bank < LANES; bank++) begin
      if (!lx_pending_q[bank] || lx_grant[bank]) begin
        lx_wdata_q[bank] <= {row_value[bank + LANES], row_value[bank]};
      end
    end
  end

  assign lx_wdata = lx_wdata_q;

  assign v_wdata = {torque_q, rate_q};

  // Writes into a knot slot start only after the sweep has released that joint.
  slot_released: assert property (@(posedge clk) disable iff (rst)
    !((|lx_req || v_we) && slot_ready[slot_q][joint_q]));

endmodule
