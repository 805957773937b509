// Transform builder that writes E, B, the initial inertia, joint rate and torque of each joint of a knot pair.
module fdu_xform
  import fdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // HORIZON
  input  logic        hz_start_valid,
  input  logic        hz_half,
  input  logic [2:0]  joints_m1,
  input  logic [3:0]  knots_m1,
  output logic        hz_start_ready,
  output logic        stage_release,
  output logic        stage_release_half,

  // STAGING READS
  output logic [1:0]  stage_req,
  output logic [7:0]  stage_addr,
  input  logic [23:0] stage_rdata [2],

  // MODEL STORE READS
  output logic        model_req,
  output logic [7:0]  model_addr,
  input  logic [47:0] model_rdata,

  // BANK WRITES
  output logic [CONFIG_BANKS-1:0] write_req,
  output logic [7:0]  write_addr,
  output logic [47:0] write_data,
  output logic [1:0]  write_mask,
  input  logic [CONFIG_BANKS-1:0] write_grant,

  // SLOT READY BITS
  input  logic [7:0]  slot_ready [2],
  output logic        build_done,
  output logic        build_slot,
  output logic [2:0]  build_joint,

  output logic        sat_flag
);

  localparam int SLOTS = 6;
  localparam int PROLOGUE = 4;
  localparam logic [5:0] LAST_STEP = 6'(PROLOGUE + 48 - 1);
  localparam int COPIES = 27;
  localparam int TREE_WORD = 12;

  typedef enum logic [1:0] {
    PHASE_IDLE = 2'd0,
    PHASE_WAIT = 2'd1,
    PHASE_RUN = 2'd2,
    PHASE_DRAIN = 2'd3
  } phase_t;

  // Value i of the upper triangle of a symmetric 6x6, row by row
  function automatic logic [5:0] upper_element(logic [4:0] index);
    logic [4:0] rest;
    logic [2:0] row;
    logic found;
    rest = index;
    row = 3'd0;
    found = 1'b0;
    for (int count = 6; count > 1; count--) begin
      if (!found && rest >= 5'(count)) begin
        rest = rest - 5'(count);
        row = row + 3'd1;
      end else begin
        found = 1'b1;
      end
    end
    return {row, row + rest[2:0]};
  endfunction

  // Model store word and half of value i of E_T (0 to 8) and B_T (9 to 17), row-major
  function automatic logic [5:0] tree_location(logic [4:0] index);
    logic [4:0] word;
    word = 5'(TREE_WORD) + (index >> 1);
    return {word, index[0]};
  endfunction

  logic unit_clk;
  phase_t phase_q;
  logic pipe_busy;

  // CLOCK GATE
  fdu_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  ((phase_q != PHASE_IDLE) | hz_start_valid | pipe_busy | build_done | stage_release | sat_flag | rst),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // JOB
  // One job builds one joint of a knot pair for both knots. It starts when the sweep has released
  // the joint's slot, and a job's writes all land before its joint is flagged ready.
  logic       half_q;
  logic [2:0] joints_m1_q;
  logic [3:0] knots_m1_q;
  logic [1:0] pair_q;
  logic [2:0] joint_q;
  logic [5:0] step_q;
  logic [4:0] copy_q;
  logic       slot;
  logic       knot_b;
  logic       last_job;
  logic       slot_free;
  logic       advance;
  logic       drained;

  assign slot = pair_q[0];
  assign knot_b = {1'b0, pair_q, 1'b1} <= knots_m1_q;
  assign last_job = joint_q == joints_m1_q && {1'b0, pair_q} == knots_m1_q[3:1];
  assign slot_free = !slot_ready[slot][joint_q] && !build_done;
  assign hz_start_ready = phase_q == PHASE_IDLE;

  // STEPS
  // Four steps read cos q and sin q of both knots and transform column 0, then six blocks of
  // eight steps each multiply one column of E or B: steps 0 to 3 of a block compute row 0 for
  // knot A then knot B, two terms each, steps 4 to 7 row 1. Steps 1 and 2 of block c load column
  // c+1 into the other register set, whose last reader was block c-1, and the first two blocks
  // read joint rate and torque beside them. The other steps copy the inertia and row 2 of E and B.
  // Every read lands four steps before its first use, and a stall only widens that distance; no
  // read lands in a register that a later step of an earlier column still reads.
  logic       in_block;
  logic [2:0] block;
  logic [2:0] block_step;
  logic       multiply;
  logic       multiply_alloc;
  logic       tree_load;
  logic [2:0] tree_column;
  logic       tree_position;
  logic       copy;
  logic       stage_read;
  logic       stage_knot;
  logic [1:0] stage_field;
  logic       scalar_alloc;
  logic       alloc;

  always_comb begin
    in_block = step_q >= 6'(PROLOGUE);
    block = 3'((step_q - 6'(PROLOGUE)) >> 3);
    block_step = 3'(step_q - 6'(PROLOGUE));
    multiply = in_block;
    multiply_alloc = in_block && block_step[1:0] == 2'd0;
    tree_load = 1'b0;
    tree_column = 3'd0;
    tree_position = 1'b0;
    copy = 1'b0;
    stage_read = 1'b0;
    stage_knot = 1'b0;
    stage_field = 2'd0;
    scalar_alloc = 1'b0;
    if (!in_block) begin
      tree_load = !step_q[1];
      tree_position = step_q[0];
      copy = step_q[1];
      stage_read = 1'b1;
      stage_knot = step_q[1];
      stage_field = {1'b0, step_q[0]};
    end else begin
      case (block_step)
        3'd1, 3'd2: begin
          if (block < 3'd5) begin
            tree_load = 1'b1;
            tree_column = block + 3'd1;
            tree_position = block_step[1];
          end else begin
            copy = copy_q < 5'(COPIES);
          end
          if (block < 3'd2) begin
            stage_read = 1'b1;
            stage_knot = block_step[1];
            stage_field = {1'b1, block[0]};
            scalar_alloc = !stage_knot;
          end
        end
        3'd3, 3'd5, 3'd6, 3'd7: copy = copy_q < 5'(COPIES);
        default: begin
        end
      endcase
    end
    alloc = multiply_alloc || copy || scalar_alloc;
  end

  // SLOT POOL
  // Every write of a job owns a slot from its first read or multiply until it leaves for the
  // write register, filled by halves as its data arrive, since copies, joint rates and products
  // take different times.
  logic [SLOTS-1:0] slot_used_q;
  logic [SLOTS-1:0] slot_low_q;
  logic [SLOTS-1:0] slot_high_q;
  logic [3:0]  slot_bank_q [SLOTS];
  logic [7:0]  slot_word_q [SLOTS];
  logic [47:0] slot_data_q [SLOTS];
  logic        pool_full;
  logic [2:0]  free_slot;
  logic [2:0]  ready_slot;
  logic        ready_any;
  logic        move;

  always_comb begin
    pool_full = 1'b1;
    free_slot = 3'd0;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      if (!slot_used_q[index]) begin
        pool_full = 1'b0;
        free_slot = 3'(index);
      end
    end
    ready_any = 1'b0;
    ready_slot = 3'd0;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      if (slot_used_q[index] && slot_low_q[index] && slot_high_q[index]) begin
        ready_any = 1'b1;
        ready_slot = 3'(index);
      end
    end
  end

  assign advance = phase_q == PHASE_RUN && !(alloc && pool_full);

  // Destination of the write that a step allocates
  logic [3:0] alloc_object;
  logic [2:0] alloc_row;
  logic [2:0] alloc_column;
  location_t  alloc_location;
  logic [7:0] alloc_word;

  always_comb begin
    logic [5:0] element;
    alloc_object = OBJECT_TRANSFORM;
    alloc_row = 3'd0;
    alloc_column = 3'd0;
    element = upper_element(copy_q);
    if (multiply_alloc) begin
      alloc_row = (block < 3'd3) ? {2'b00, block_step[2]} : 3'd3 + {2'b00, block_step[2]};
      alloc_column = (block < 3'd3) ? block : block - 3'd3;
    end else if (scalar_alloc) begin
      alloc_object = OBJECT_RATE_TORQUE;
      alloc_row = {2'b00, block[0]};
    end else if (copy_q < 5'd21) begin
      alloc_object = OBJECT_INERTIA;
      alloc_row = element[5:3];
      alloc_column = element[2:0];
    end else begin
      alloc_row = (copy_q < 5'd24) ? 3'd2 : 3'd5;
      alloc_column = (copy_q < 5'd24) ? 3'(copy_q - 5'd21) : 3'(copy_q - 5'd24);
    end
    alloc_location = element_location(alloc_object, alloc_row, alloc_column);
    alloc_word = element_word(alloc_object, alloc_location.offset, slot,
                              element_index(alloc_object, {1'b0, joint_q}, JOINT_SAME));
  end

  // READ REQUESTS
  logic [4:0] tree_index;
  logic [5:0] model_location;

  always_comb begin
    logic [4:0] copy_tree;
    copy_tree = (copy_q < 5'd24) ? 5'(copy_q - 5'd15) : 5'(copy_q - 5'd9);
    tree_index = (tree_column < 3'd3) ? 5'(3 * tree_position) + 5'(tree_column)
                                      : 5'd9 + 5'(3 * tree_position) + 5'(tree_column - 3'd3);
    if (tree_load) begin
      model_location = tree_location(tree_index);
    end else if (copy_q < 5'd21) begin
      model_location = {copy_q >> 1, copy_q[0]};
    end else begin
      model_location = tree_location(copy_tree);
    end
  end

  assign model_req = advance && (tree_load || copy);
  assign model_addr = {joint_q, model_location[5:1]};
  assign stage_req = (advance && stage_read) ? (half_q ? 2'b10 : 2'b01) : 2'b00;
  assign stage_addr = {pair_q, stage_knot, joint_q, stage_field};

  // READ TAGS
  // Read data is in the bank's read-data register in the third cycle after the request.
  typedef struct packed {
    logic       model;
    logic       tree;
    logic       half;
    logic [2:0] column_set;     // tree: set and position; copy: slot
    logic       stage;
    logic       stage_knot;
    logic [1:0] stage_field;
    logic [2:0] stage_slot;
  } tag_t;

  tag_t tag_next;
  tag_t tag_q [3];
  logic [2:0] scalar_slot_q [2];

  always_comb begin
    tag_next = '0;
    tag_next.model = model_req;
    tag_next.tree = tree_load;
    tag_next.half = model_location[0];
    tag_next.column_set = tree_load ? {1'b0, tree_column[0], tree_position} : free_slot;
    tag_next.stage = advance && stage_read;
    tag_next.stage_knot = stage_knot;
    tag_next.stage_field = stage_field;
    tag_next.stage_slot = scalar_alloc ? free_slot : scalar_slot_q[block[0]];
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      tag_q[0] <= '0;
      tag_q[1] <= '0;
      tag_q[2] <= '0;
    end else begin
      tag_q[0] <= tag_next;
      tag_q[1] <= tag_q[0];
      tag_q[2] <= tag_q[1];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (advance && scalar_alloc) begin
      scalar_slot_q[block[0]] <= free_slot;
    end
  end

  // OPERAND REGISTERS
  logic [23:0] cos_q [2];
  logic [23:0] sin_q [2];
  logic [23:0] column_q [2][2];
  logic [23:0] model_value;

  assign model_value = tag_q[2].half ? model_rdata[47:24] : model_rdata[23:0];

  always_ff @(posedge unit_clk) begin
    if (tag_q[2].stage && !tag_q[2].stage_field[1]) begin
      if (tag_q[2].stage_field[0]) begin
        sin_q[tag_q[2].stage_knot] <= stage_rdata[half_q];
      end else begin
        cos_q[tag_q[2].stage_knot] <= stage_rdata[half_q];
      end
    end
    if (tag_q[2].model && tag_q[2].tree) begin
      column_q[tag_q[2].column_set[1]][tag_q[2].column_set[0]] <= model_value;
    end
  end

  // MULTIPLY
  // Output row r of column k for knot n is c E_T[r][k] + s E_T[1-r][k], with the second term
  // negated for row 1; B alike. The first term carries 2^14, which is the writeback's rounding
  // constant 64 after the shift by 8.
  logic        multiply_row;
  logic        multiply_knot;
  logic        multiply_term;
  logic [2:0]  multiply_slot_q;
  logic [2:0]  multiply_slot;

  assign multiply_row = block_step[2];
  assign multiply_knot = block_step[1];
  assign multiply_term = block_step[0];
  assign multiply_slot = multiply_alloc ? free_slot : multiply_slot_q;

  always_ff @(posedge unit_clk) begin
    if (advance && multiply_alloc) begin
      multiply_slot_q <= free_slot;
    end
  end

  logic        operand_valid_q;
  logic        operand_first_q;
  logic        operand_negate_q;
  logic        operand_knot_q;
  logic        operand_flag_q;
  logic [2:0]  operand_slot_q;
  logic signed [23:0] operand_value_q;
  logic [23:0] operand_factor_q;

  always_ff @(posedge unit_clk) begin
    operand_first_q <= !multiply_term;
    operand_negate_q <= multiply_term && multiply_row;
    operand_knot_q <= multiply_knot;
    operand_flag_q <= !multiply_knot || knot_b;
    operand_slot_q <= multiply_slot;
    operand_value_q <= column_q[block[0]][multiply_row ^ multiply_term];
    operand_factor_q <= multiply_term ? sin_q[multiply_knot] : cos_q[multiply_knot];
  end

  logic [47:0] tree_sum;
  logic [47:0] tree_carry;
  logic [8:0]  tree_low;

  fdu_multiplier u_multiplier (
    .multiplicand (48'(operand_value_q)),
    .multiplier   (operand_factor_q),
    .addend       (operand_first_q ? 48'h00_0000_4000 : 48'd0),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  assign tree_low = 9'(tree_sum[7:0]) + 9'(tree_carry[7:0]);

  logic        product_valid_q;
  logic        product_first_q;
  logic        product_negate_q;
  logic        product_knot_q;
  logic        product_flag_q;
  logic [2:0]  product_slot_q;
  logic [39:0] product_sum_q;
  logic [39:0] product_carry_q;
  logic        product_low_carry_q;

  always_ff @(posedge unit_clk) begin
    product_first_q <= operand_first_q;
    product_negate_q <= operand_negate_q;
    product_knot_q <= operand_knot_q;
    product_flag_q <= operand_flag_q;
    product_slot_q <= operand_slot_q;
    product_sum_q <= tree_sum[47:8];
    product_carry_q <= tree_carry[47:8];
    product_low_carry_q <= tree_low[8];
  end

  // TERM
  logic        term_valid_q;
  logic        term_first_q;
  logic        term_negate_q;
  logic        term_knot_q;
  logic        term_flag_q;
  logic [2:0]  term_slot_q;
  logic [39:0] term_q;

  always_ff @(posedge unit_clk) begin
    term_first_q <= product_first_q;
    term_negate_q <= product_negate_q;
    term_knot_q <= product_knot_q;
    term_flag_q <= product_flag_q;
    term_slot_q <= product_slot_q;
    term_q <= (product_sum_q + product_carry_q + 40'(product_low_carry_q)) ^ {40{product_negate_q}};
  end

  // SUM OF TWO TERMS
  // Each term is below 2^38 in magnitude, so the sum needs no accumulator saturation.
  logic        total_valid_q;
  logic        total_knot_q;
  logic        total_flag_q;
  logic [2:0]  total_slot_q;
  logic [39:0] first_term_q;
  logic [40:0] total_q;

  always_ff @(posedge unit_clk) begin
    if (term_valid_q && term_first_q) begin
      first_term_q <= term_q;
    end
    total_knot_q <= term_knot_q;
    total_flag_q <= term_flag_q;
    total_slot_q <= term_slot_q;
    total_q <= {first_term_q[39], first_term_q} + {term_q[39], term_q} + 41'(term_negate_q);
  end

  // WRITEBACK
  logic [33:0] shifted;
  logic        clip;
  logic [23:0] result;

  assign shifted = total_q[40:7];
  assign clip = shifted[33:23] != {11{shifted[23]}};
  assign result = clip ? {shifted[33], {23{!shifted[33]}}} : shifted[23:0];

  // PIPELINE VALID
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
      total_valid_q <= 1'b0;
      sat_flag <= 1'b0;
    end else begin
      operand_valid_q <= advance && multiply;
      product_valid_q <= operand_valid_q;
      term_valid_q <= product_valid_q;
      total_valid_q <= term_valid_q && !term_first_q;
      sat_flag <= total_valid_q && total_flag_q && clip;
    end
  end

  // POOL UPDATE
  logic       write_valid_q;
  logic       granted;

  assign granted = (write_req & write_grant) != '0;
  assign move = ready_any && (!write_valid_q || granted);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      slot_used_q <= '0;
      slot_low_q <= '0;
      slot_high_q <= '0;
    end else begin
      for (int index = 0; index < SLOTS; index++) begin
        if (move && ready_slot == 3'(index)) begin
          slot_used_q[index] <= 1'b0;
        end
        if (advance && alloc && free_slot == 3'(index)) begin
          slot_used_q[index] <= 1'b1;
          slot_low_q[index] <= 1'b0;
          slot_high_q[index] <= 1'b0;
        end
        if (tag_q[2].model && !tag_q[2].tree && tag_q[2].column_set == 3'(index)) begin
          slot_low_q[index] <= 1'b1;
          slot_high_q[index] <= 1'b1;
        end
        if (tag_q[2].stage && tag_q[2].stage_field[1] && tag_q[2].stage_slot == 3'(index)) begin
          if (tag_q[2].stage_knot) begin
            slot_high_q[index] <= 1'b1;
          end else begin
            slot_low_q[index] <= 1'b1;
          end
        end
        if (total_valid_q && total_slot_q == 3'(index)) begin
          if (total_knot_q) begin
            slot_high_q[index] <= 1'b1;
          end else begin
            slot_low_q[index] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int index = 0; index < SLOTS; index++) begin
      if (advance && alloc && free_slot == 3'(index)) begin
        slot_bank_q[index] <= alloc_location.bank;
        slot_word_q[index] <= alloc_word;
      end
      if (tag_q[2].model && !tag_q[2].tree && tag_q[2].column_set == 3'(index)) begin
        slot_data_q[index] <= {model_value, model_value};
      end
      if (tag_q[2].stage && tag_q[2].stage_field[1] && tag_q[2].stage_slot == 3'(index)) begin
        if (tag_q[2].stage_knot) begin
          slot_data_q[index][47:24] <= stage_rdata[half_q];
        end else begin
          slot_data_q[index][23:0] <= stage_rdata[half_q];
        end
      end
      if (total_valid_q && total_slot_q == 3'(index)) begin
        if (total_knot_q) begin
          slot_data_q[index][47:24] <= result;
        end else begin
          slot_data_q[index][23:0] <= result;
        end
      end
    end
  end

  // WRITE REGISTER
  // Filled slots leave in any order. The knot B half is written only when that knot exists.
  logic [3:0]  write_bank_q;
  logic [7:0]  write_addr_q;
  logic [47:0] write_data_q;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else if (move) begin
      write_valid_q <= 1'b1;
    end else if (granted) begin
      write_valid_q <= 1'b0;
    end
  end

  logic [3:0]  ready_bank;
  logic [7:0]  ready_word;
  logic [47:0] ready_data;

  always_comb begin
    ready_bank = '0;
    ready_word = '0;
    ready_data = '0;
    for (int index = 0; index < SLOTS; index++) begin
      if (ready_slot == 3'(index)) begin
        ready_bank = slot_bank_q[index];
        ready_word = slot_word_q[index];
        ready_data = slot_data_q[index];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (move) begin
      write_bank_q <= ready_bank;
      write_addr_q <= ready_word;
      write_data_q <= ready_data;
    end
  end

  always_comb begin
    for (int bank = 0; bank < CONFIG_BANKS; bank++) begin
      write_req[bank] = write_valid_q && write_bank_q == 4'(bank);
    end
  end

  assign write_addr = write_addr_q;
  assign write_data = write_data_q;
  assign write_mask = {knot_b, 1'b1};

  assign pipe_busy = operand_valid_q | product_valid_q | term_valid_q | total_valid_q | write_valid_q
                   | (slot_used_q != '0) | tag_q[0].model | tag_q[0].stage | tag_q[1].model | tag_q[1].stage
                   | tag_q[2].model | tag_q[2].stage;
  assign drained = !pipe_busy;

  // SEQUENCE
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      phase_q <= PHASE_IDLE;
      half_q <= 1'b0;
      joints_m1_q <= 3'd0;
      knots_m1_q <= 4'd0;
      pair_q <= 2'd0;
      joint_q <= 3'd0;
      step_q <= 6'd0;
      copy_q <= 5'd0;
      build_done <= 1'b0;
      build_slot <= 1'b0;
      build_joint <= 3'd0;
      stage_release <= 1'b0;
      stage_release_half <= 1'b0;
    end else begin
      build_done <= 1'b0;
      stage_release <= 1'b0;
      case (phase_q)
        PHASE_IDLE: begin
          if (hz_start_valid) begin
            half_q <= hz_half;
            joints_m1_q <= joints_m1;
            knots_m1_q <= knots_m1;
            pair_q <= 2'd0;
            joint_q <= 3'd0;
            phase_q <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (slot_free) begin
            step_q <= 6'd0;
            copy_q <= 5'd0;
            phase_q <= PHASE_RUN;
          end
        end
        PHASE_RUN: begin
          if (advance) begin
            step_q <= step_q + 6'd1;
            if (copy) begin
              copy_q <= copy_q + 5'd1;
            end
            if (step_q == LAST_STEP) begin
              phase_q <= PHASE_DRAIN;
            end
          end
        end
        default: begin
          if (drained) begin
            build_done <= 1'b1;
            build_slot <= slot;
            build_joint <= joint_q;
            if (last_job) begin
              stage_release <= 1'b1;
              stage_release_half <= half_q;
              phase_q <= PHASE_IDLE;
            end else begin
              phase_q <= PHASE_WAIT;
              if (joint_q == joints_m1_q) begin
                joint_q <= 3'd0;
                pair_q <= pair_q + 2'd1;
              end else begin
                joint_q <= joint_q + 3'd1;
              end
            end
          end
        end
      endcase
    end
  end

  // Writes into a knot slot only after the sweep has released it.
  slot_released: assert property (@(posedge clk) disable iff (rst)
    !(write_valid_q && slot_ready[slot][joint_q]));

endmodule
