// Multiply-accumulate lane with its local vector file and reciprocal registers.
module fdu_mac_lane #(
  parameter int LANE_INDEX = 0,
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // OPERAND STAGE
  input  logic        op_valid,
  input  logic        op_first,
  input  logic        op_last,
  input  logic        op_active,
  input  logic        op_negate,
  input  logic        op_a_local,
  input  logic [11:0] op_local_select,
  input  logic [1:0]  op_recip_select,
  input  logic [2:0]  op_k,
  input  logic        op_knot,
  input  logic        op_capt,
  input  logic [23:0] op_a,
  input  logic [23:0] op_b,

  // RECIPROCAL BROADCAST
  input  logic        recip_load,
  input  logic        recip_knot,
  input  logic [23:0] recip_value,

  // RESULTS
  output logic        wb_valid,
  output logic [23:0] wb_value,
  output logic        wb_sat,
  output logic        recip_loaded,
  output logic [23:0] recip_reg_value
);

  localparam logic signed [39:0] ACC_MAX = 40'sh7F_FFFF_FFFF;
  localparam logic signed [39:0] ACC_MIN = 40'sh80_0000_0000;
  localparam logic [23:0] VALUE_MAX = 24'h7FFFFF;
  localparam logic [23:0] VALUE_MIN = 24'h800000;
  localparam int LOCAL_ELEMENTS = 6;

  // Carry-save adder
  function automatic logic [47:0] csa_sum(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // CLOCK GATE
  logic gclk;
  logic operand_valid_q;
  logic product_valid_q;
  logic term_valid_q;
  logic acc_valid_q;
  logic gate_enable;

  assign gate_enable = op_valid | operand_valid_q | product_valid_q | term_valid_q | acc_valid_q | recip_load | rst;

  fdu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // VALID PIPELINE
  logic acc_last_q;
  logic acc_active_q;
  logic wb_valid_q;
  logic wb_sat_q;
  logic recip_loaded_q;
  logic acc_sat_q;
  logic round_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
      acc_valid_q <= 1'b0;
      wb_valid_q <= 1'b0;
      wb_sat_q <= 1'b0;
      recip_loaded_q <= 1'b0;
    end else begin
      operand_valid_q <= op_valid;
      product_valid_q <= operand_valid_q;
      term_valid_q <= product_valid_q;
      acc_valid_q <= term_valid_q;
      wb_valid_q <= acc_valid_q & acc_last_q & acc_active_q;
      wb_sat_q <= acc_valid_q & acc_last_q & acc_active_q & (acc_sat_q | round_overflow);
      recip_loaded_q <= recip_load;
    end
  end

  // Selects are one-hot and decoded per lane by the sequencer
  local_select_one_hot: assert property (@(posedge clk) disable iff (rst) $countones(op_local_select) <= 1);
  local_select_with_local: assert property (@(posedge clk) disable iff (rst) op_a_local || op_local_select == '0);
  recip_select_one_hot: assert property (@(posedge clk) disable iff (rst) $countones(op_recip_select) <= 1);

  // LOCAL AND RECIPROCAL SELECT
  // One AND-OR level over registered one-hot selects, bit 6 knot + element
  logic [23:0] local_q [2][LOCAL_ELEMENTS];
  logic [23:0] recip_q [2];
  logic [23:0] local_value;
  logic [23:0] a_value;
  logic [23:0] b_value;
  logic b_from_operand;

  always_comb begin
    local_value = '0;
    for (int knot = 0; knot < 2; knot++) begin
      for (int element = 0; element < LOCAL_ELEMENTS; element++) begin
        local_value = local_value | (local_q[knot][element] & {24{op_local_select[LOCAL_ELEMENTS*knot+element]}});
      end
    end
  end

  assign a_value = (op_a & {24{!op_a_local}}) | local_value;
  assign b_from_operand = op_recip_select == 2'b00;
  assign b_value = (op_b & {24{b_from_operand}}) | (recip_q[0] & {24{op_recip_select[0]}}) | (recip_q[1] & {24{op_recip_select[1]}});

  // OPERAND REGISTERS
  logic signed [23:0] operand_a_q;
  logic signed [23:0] operand_b_q;
  logic operand_first_q;
  logic operand_last_q;
  logic operand_active_q;
  logic operand_negate_q;
  logic operand_capture_q;
  logic operand_knot_q;
  logic [2:0] operand_k_q;

  always_ff @(posedge gclk) begin
    operand_a_q <= a_value;
    operand_b_q <= b_value;
    operand_first_q <= op_first;
    operand_last_q <= op_last;
    operand_active_q <= op_active;
    operand_negate_q <= op_negate;
    operand_capture_q <= op_capt;
    operand_knot_q <= op_knot;
    operand_k_q <= op_k;
  end

  // LOCAL CAPTURE
  always_ff @(posedge gclk) begin
    if (operand_valid_q && operand_capture_q && operand_k_q < 3'(LOCAL_ELEMENTS)) begin
      local_q[operand_knot_q][operand_k_q] <= operand_b_q;
    end
  end

  // MULTIPLY STAGE 1
  // Radix-4 Booth rows of A, reduced by a carry-save tree to two rows. The
  // negate bit of each row sits in the free low bits of the next row.
  logic [24:0] booth_bits;
  logic [11:0] booth_negative;
  logic [47:0] booth_rows [13];
  logic [47:0] tree_level1 [9];
  logic [47:0] tree_level2 [6];
  logic [47:0] tree_level3 [4];
  logic [47:0] tree_level4 [3];
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;
  logic [8:0] tree_low;
  logic [39:0] product_sum_q;
  logic [39:0] product_carry_q;
  logic product_low_carry_q;
  logic product_first_q;
  logic product_last_q;
  logic product_active_q;
  logic product_negate_q;

  assign booth_bits = {operand_b_q, 1'b0};

  always_comb begin
    logic [47:0] magnitude;
    logic one;
    logic two;
    for (int digit = 0; digit < 12; digit++) begin
      one = booth_bits[2*digit+1] ^ booth_bits[2*digit];
      two = (booth_bits[2*digit+2] & ~booth_bits[2*digit+1] & ~booth_bits[2*digit]) | (~booth_bits[2*digit+2] & booth_bits[2*digit+1] & booth_bits[2*digit]);
      booth_negative[digit] = booth_bits[2*digit+2];
      magnitude = ({48{one}} & 48'(operand_a_q)) | ({48{two}} & (48'(operand_a_q) << 1));
      booth_rows[digit] = (magnitude ^ {48{booth_negative[digit]}}) << (2 * digit);
      if (digit > 0) begin
        booth_rows[digit][2*digit-2] = booth_negative[digit-1];
      end
    end
    booth_rows[12] = 48'(booth_negative[11]) << 22;
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      tree_level1[2*group] = csa_sum(booth_rows[3*group], booth_rows[3*group+1], booth_rows[3*group+2]);
      tree_level1[2*group+1] = csa_carry(booth_rows[3*group], booth_rows[3*group+1], booth_rows[3*group+2]);
    end
    tree_level1[8] = booth_rows[12];
    for (int group = 0; group < 3; group++) begin
      tree_level2[2*group] = csa_sum(tree_level1[3*group], tree_level1[3*group+1], tree_level1[3*group+2]);
      tree_level2[2*group+1] = csa_carry(tree_level1[3*group], tree_level1[3*group+1], tree_level1[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      tree_level3[2*group] = csa_sum(tree_level2[3*group], tree_level2[3*group+1], tree_level2[3*group+2]);
      tree_level3[2*group+1] = csa_carry(tree_level2[3*group], tree_level2[3*group+1], tree_level2[3*group+2]);
    end
    tree_level4[0] = csa_sum(tree_level3[0], tree_level3[1], tree_level3[2]);
    tree_level4[1] = csa_carry(tree_level3[0], tree_level3[1], tree_level3[2]);
    tree_level4[2] = tree_level3[3];
    tree_sum = csa_sum(tree_level4[0], tree_level4[1], tree_level4[2]);
    tree_carry = csa_carry(tree_level4[0], tree_level4[1], tree_level4[2]);
  end

  // The term drops product bits 7:0, so only their carry is kept
  assign tree_low = 9'(tree_sum[7:0]) + 9'(tree_carry[7:0]);

  always_ff @(posedge gclk) begin
    product_sum_q <= tree_sum[47:8];
    product_carry_q <= tree_carry[47:8];
    product_low_carry_q <= tree_low[8];
    product_first_q <= operand_first_q;
    product_last_q <= operand_last_q;
    product_active_q <= operand_active_q;
    product_negate_q <= operand_negate_q;
  end

  // MULTIPLY STAGE 2
  // Negation is the complement here and the carry-in of the accumulator
  logic [39:0] term;
  logic [39:0] term_q;
  logic term_carry_q;
  logic term_restart_q;
  logic term_last_q;
  logic term_active_q;

  assign term = product_sum_q + product_carry_q + 40'(product_low_carry_q);

  // A cycle without a valid term registers a zero addend, so that the valid
  // flag stays out of the accumulate loop.
  always_ff @(posedge gclk) begin
    term_q <= product_valid_q ? (term ^ {40{product_negate_q}}) : '0;
    term_carry_q <= product_valid_q & product_negate_q;
    term_restart_q <= product_valid_q & product_first_q;
    term_last_q <= product_last_q;
    term_active_q <= product_active_q;
  end

  // ACCUMULATE
  // The register keeps the raw sum and a clip bit. A clipped sum stands for
  // the limit on the side of its operands. The sums from both limits and
  // from zero are formed beside the running sum, so the loop is one adder
  // and a select that is known early. Without a valid term the addend is
  // zero and the value holds.
  logic [39:0] acc_sum_q;
  logic acc_clip_q;
  logic [39:0] addend;
  logic carry;
  logic restart;
  logic [39:0] sum_running;
  logic [39:0] sum_from_max;
  logic [39:0] sum_from_min;
  logic [39:0] sum_fresh;
  logic [39:0] sum;
  logic overflow;

  assign restart = term_restart_q;
  assign addend = term_q;
  assign carry = term_carry_q;
  assign sum_running = acc_sum_q + addend + 40'(carry);
  assign sum_from_max = ACC_MAX + addend + 40'(carry);
  assign sum_from_min = ACC_MIN + addend + 40'(carry);
  assign sum_fresh = addend + 40'(carry);

  always_comb begin
    if (restart) begin
      sum = sum_fresh;
      overflow = 1'b0;
    end else if (!acc_clip_q) begin
      sum = sum_running;
      overflow = (acc_sum_q[39] == addend[39]) && (sum_running[39] != acc_sum_q[39]);
    end else if (acc_sum_q[39]) begin
      sum = sum_from_max;
      overflow = !addend[39] && sum_from_max[39];
    end else begin
      sum = sum_from_min;
      overflow = addend[39] && !sum_from_min[39];
    end
  end

  always_ff @(posedge gclk) begin
    acc_sum_q <= sum;
    acc_clip_q <= overflow;
    acc_sat_q <= (acc_sat_q & ~restart) | overflow;
    acc_last_q <= term_last_q;
    acc_active_q <= term_active_q;
  end

  // WRITEBACK
  // (acc + 64) >>> 7 equals acc[39:7] plus acc[6]. The increment carries and
  // the range tests are formed in parallel from the raw sum; a clipped
  // accumulator stands for a limit and saturates.
  // The all-ones flags of the six-bit groups are kept as nets, because area
  // mapping otherwise folds the carries back into one 24-gate chain.
  logic signed [32:0] acc_high;
  logic round_up;
  (* keep *) logic [3:0] group_ones;
  logic [3:0] group_carry;
  logic [23:0] incremented;
  logic ones_low;
  logic high_fits;
  logic at_max;
  logic at_min_minus_one;
  logic rounded_fits;
  logic result_negative;
  logic [23:0] wb_value_q;

  assign acc_high = acc_sum_q[39:7];
  assign round_up = acc_sum_q[6];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_ones[group] = &acc_high[6*group +: 6];
    end
    group_carry[0] = round_up;
    for (int group = 1; group < 4; group++) begin
      group_carry[group] = group_carry[group-1] & group_ones[group-1];
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic carry;
      carry = group_carry[group];
      for (int index = 6 * group; index < 6 * group + 6; index++) begin
        incremented[index] = acc_high[index] ^ carry;
        carry = carry & acc_high[index];
      end
    end
  end

  assign ones_low = &group_ones[2:0] && acc_high[22:18] == '1;
  assign high_fits = acc_high[32:23] == '0 || acc_high[32:23] == '1;
  assign at_max = acc_high[32:23] == '0 && ones_low;
  assign at_min_minus_one = acc_high[32:24] == '1 && !acc_high[23] && ones_low;
  assign rounded_fits = (high_fits && !(round_up && at_max)) || (round_up && at_min_minus_one);
  assign round_overflow = acc_clip_q || !rounded_fits;
  assign result_negative = acc_sum_q[39] ^ acc_clip_q;

  always_ff @(posedge gclk) begin
    if (acc_valid_q && acc_last_q && acc_active_q) begin
      if (round_overflow) begin
        wb_value_q <= result_negative ? VALUE_MIN : VALUE_MAX;
      end else begin
        wb_value_q <= incremented;
      end
    end
  end

  // RECIPROCAL REGISTERS
  logic recip_loaded_knot_q;

  always_ff @(posedge gclk) begin
    if (recip_load) begin
      recip_q[recip_knot] <= recip_value;
      recip_loaded_knot_q <= recip_knot;
    end
  end

  assign wb_valid = wb_valid_q;
  assign wb_value = wb_value_q;
  assign wb_sat = wb_sat_q;
  assign recip_loaded = recip_loaded_q;
  assign recip_reg_value = recip_q[recip_loaded_knot_q];

endmodule
