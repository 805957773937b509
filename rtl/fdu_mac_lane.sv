// Multiply-accumulate lane of one knot, with its reciprocal register.
module fdu_mac_lane
  import fdu_pkg::*;
#(
  parameter int LANE = 0               // lanes 0 and 1 run knot A, lanes 2 and 3 knot B
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // TERM
  input  logic        term_valid,
  input  logic        op_first,
  input  logic        op_last,
  input  logic        op_negate,
  input  logic        op_write,        // the output of this knot is stored
  input  logic [3:0]  op_bank,
  input  logic [7:0]  op_word,
  input  logic [23:0] op_a,
  input  logic [23:0] op_b,

  // RECIPROCAL BROADCAST
  input  logic        recip_valid,
  input  logic        recip_knot,
  input  logic [23:0] recip_value,

  // WRITEBACK
  output logic        wb_valid,
  output logic [23:0] wb_value,
  output logic        wb_sat,
  output logic [3:0]  wb_bank,
  output logic [7:0]  wb_word,

  output logic [23:0] recip_reg,
  output logic        recip_loaded
);

  localparam logic signed [39:0] ACC_MAX = 40'sh7F_FFFF_FFFF;
  localparam logic signed [39:0] ACC_MIN = 40'sh80_0000_0000;
  localparam logic [23:0] VALUE_MAX = 24'h7FFFFF;
  localparam logic [23:0] VALUE_MIN = 24'h800000;
  localparam logic KNOT = LANE >= 2;

  logic recip_load;

  assign recip_load = recip_valid && recip_knot == KNOT;

  // CLOCK GATE
  logic gclk;
  logic operand_valid_q;
  logic product_valid_q;
  logic term_valid_q;
  logic acc_valid_q;

  fdu_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (term_valid | operand_valid_q | product_valid_q | term_valid_q | acc_valid_q | recip_load | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // VALID PIPELINE
  logic acc_last_q;
  logic acc_write_q;
  logic acc_sat_q;
  logic round_overflow;
  logic wb_valid_q;
  logic wb_sat_q;
  logic recip_loaded_q;

  // The flags run on the free clock, so that they fall while the gate closes.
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
      operand_valid_q <= term_valid;
      product_valid_q <= operand_valid_q;
      term_valid_q <= product_valid_q;
      acc_valid_q <= term_valid_q;
      wb_valid_q <= acc_valid_q & acc_last_q & acc_write_q;
      wb_sat_q <= acc_valid_q & acc_last_q & acc_write_q & (acc_sat_q | round_overflow);
      recip_loaded_q <= recip_load;
    end
  end

  // RECIPROCAL REGISTER
  logic [23:0] recip_q;

  always_ff @(posedge gclk) begin
    if (recip_load) begin
      recip_q <= recip_value;
    end
  end

  assign recip_reg = recip_q;
  assign recip_loaded = recip_loaded_q;

  // OPERAND REGISTERS
  logic signed [23:0] operand_a_q;
  logic signed [23:0] operand_b_q;
  logic operand_first_q;
  logic operand_last_q;
  logic operand_negate_q;
  logic operand_write_q;
  logic [3:0] operand_bank_q;
  logic [7:0] operand_word_q;

  // Loaded only with a term, so that the multiplier's inputs hold still between terms
  always_ff @(posedge gclk) begin
    if (term_valid) begin
      operand_a_q <= op_a;
      operand_b_q <= op_b;
    end
  end

  always_ff @(posedge gclk) begin
    operand_first_q <= op_first;
    operand_last_q <= op_last;
    operand_negate_q <= op_negate;
    operand_write_q <= op_write;
    operand_bank_q <= op_bank;
    operand_word_q <= op_word;
  end

  // MULTIPLY STAGE 1
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;
  logic [8:0] tree_low;
  logic [39:0] product_sum_q;
  logic [39:0] product_carry_q;
  logic product_low_carry_q;
  logic product_first_q;
  logic product_last_q;
  logic product_negate_q;
  logic product_write_q;
  logic [3:0] product_bank_q;
  logic [7:0] product_word_q;

  fdu_multiplier u_multiplier (
    .multiplicand (48'(operand_a_q)),
    .multiplier   (operand_b_q),
    .addend       (48'd0),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  // The term drops product bits 7:0, so only their carry is kept
  assign tree_low = 9'(tree_sum[7:0]) + 9'(tree_carry[7:0]);

  always_ff @(posedge gclk) begin
    product_sum_q <= tree_sum[47:8];
    product_carry_q <= tree_carry[47:8];
    product_low_carry_q <= tree_low[8];
    product_first_q <= operand_first_q;
    product_last_q <= operand_last_q;
    product_negate_q <= operand_negate_q;
    product_write_q <= operand_write_q;
    product_bank_q <= operand_bank_q;
    product_word_q <= operand_word_q;
  end

  // MULTIPLY STAGE 2
  // Negation is the complement here and the carry-in of the accumulator
  logic [39:0] term;
  logic [39:0] term_q;
  logic term_carry_q;
  logic term_restart_q;
  logic term_last_q;
  logic term_write_q;
  logic [3:0] term_bank_q;
  logic [7:0] term_word_q;

  assign term = product_sum_q + product_carry_q + 40'(product_low_carry_q);

  // A cycle without a valid term registers a zero addend, so that the valid flag stays out of the
  // accumulate loop.
  always_ff @(posedge gclk) begin
    term_q <= product_valid_q ? (term ^ {40{product_negate_q}}) : '0;
    term_carry_q <= product_valid_q & product_negate_q;
    term_restart_q <= product_valid_q & product_first_q;
    term_last_q <= product_last_q;
    term_write_q <= product_write_q;
    term_bank_q <= product_bank_q;
    term_word_q <= product_word_q;
  end

  // ACCUMULATE
  // The register keeps the raw sum and a clip bit. A clipped sum stands for the limit on the side
  // of its operands. The sums from both limits and from zero are formed beside the running sum, so
  // the loop is one adder and a select that is known early. Without a valid term the addend is
  // zero and the value holds.
  logic [39:0] acc_sum_q;
  logic acc_clip_q;
  logic [3:0] acc_bank_q;
  logic [7:0] acc_word_q;
  logic [39:0] sum_running;
  logic [39:0] sum_from_max;
  logic [39:0] sum_from_min;
  logic [39:0] sum_fresh;
  logic [39:0] sum;
  logic overflow;

  assign sum_running = acc_sum_q + term_q + 40'(term_carry_q);
  assign sum_from_max = ACC_MAX + term_q + 40'(term_carry_q);
  assign sum_from_min = ACC_MIN + term_q + 40'(term_carry_q);
  assign sum_fresh = term_q + 40'(term_carry_q);

  always_comb begin
    if (term_restart_q) begin
      sum = sum_fresh;
      overflow = 1'b0;
    end else if (!acc_clip_q) begin
      sum = sum_running;
      overflow = (acc_sum_q[39] == term_q[39]) && (sum_running[39] != acc_sum_q[39]);
    end else if (acc_sum_q[39]) begin
      sum = sum_from_max;
      overflow = !term_q[39] && sum_from_max[39];
    end else begin
      sum = sum_from_min;
      overflow = term_q[39] && !sum_from_min[39];
    end
  end

  always_ff @(posedge gclk) begin
    acc_sum_q <= sum;
    acc_clip_q <= overflow;
    acc_sat_q <= (acc_sat_q & ~term_restart_q) | overflow;
    acc_last_q <= term_last_q;
    acc_write_q <= term_write_q;
    acc_bank_q <= term_bank_q;
    acc_word_q <= term_word_q;
  end

  // WRITEBACK
  // (acc + 64) >>> 7 equals acc[39:7] plus acc[6]. The increment carries and the range tests are
  // formed in parallel from the raw sum; a clipped accumulator stands for a limit and saturates.
  // The all-ones flags of the six-bit groups are kept as nets, because area mapping otherwise
  // folds the carries back into one 24-gate chain.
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
  logic [3:0] wb_bank_q;
  logic [7:0] wb_word_q;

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
    if (acc_valid_q && acc_last_q && acc_write_q) begin
      if (round_overflow) begin
        wb_value_q <= result_negative ? VALUE_MIN : VALUE_MAX;
      end else begin
        wb_value_q <= incremented;
      end
      wb_bank_q <= acc_bank_q;
      wb_word_q <= acc_word_q;
    end
  end

  assign wb_valid = wb_valid_q;
  assign wb_value = wb_value_q;
  assign wb_sat = wb_sat_q;
  assign wb_bank = wb_bank_q;
  assign wb_word = wb_word_q;

endmodule
