// Pivot reciprocal by seed table and two Newton steps, broadcast to the lanes of the pivot's knot.
module fdu_recip
  import fdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // PIVOT INPUT
  input  logic        pivot_load,
  input  logic [47:0] pivot_value,        // both knots' pivots, knot A in bits 23:0
  input  logic        pivot_knot,
  input  logic        pivot_flag_enable,

  // BROADCAST
  output logic        out_valid,
  output logic [23:0] out_value,
  output logic        out_knot,
  output logic        pivot_flag
);

  // VALID PIPELINE
  // valid_q[n] is set in the cycle after edge n of a pivot
  logic [15:2] valid_q;
  logic pivot_flag_q;
  logic back_clamp_q;
  logic back_enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      pivot_flag_q <= 1'b0;
    end else begin
      valid_q <= {valid_q[14:2], pivot_load};
      pivot_flag_q <= valid_q[14] & back_clamp_q & back_enable_q;
    end
  end

  // The multiplier serves one pivot for eight cycles
  always_ff @(posedge clk) begin
    if (!rst && pivot_load) begin
      assert (valid_q[8:2] == '0);
    end
  end

  // CLOCK GATE
  logic gclk;

  fdu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(pivot_load | (|valid_q[14:2]) | rst),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // INPUT REGISTER
  logic [23:0] input_value_q;
  logic input_knot_q;
  logic input_enable_q;

  always_ff @(posedge gclk) begin
    if (pivot_load) begin
      input_value_q <= pivot_knot ? pivot_value[47:24] : pivot_value[23:0];
      input_knot_q <= pivot_knot;
      input_enable_q <= pivot_flag_enable;
    end
  end

  // NORMALIZE
  // Pivots come at least eight cycles apart, so the fields of one pivot
  // move from the front registers to the back registers at edge 9.
  logic [3:0] leading_zeros;
  logic clamp;
  logic [22:0] front_value_q;
  logic [3:0] front_lz_q;
  logic front_clamp_q;
  logic front_knot_q;
  logic front_enable_q;
  logic [22:0] mantissa_q;

  always_comb begin
    leading_zeros = '0;
    for (int bit_index = 7; bit_index <= 22; bit_index++) begin
      if (input_value_q[bit_index]) begin
        leading_zeros = 4'(22 - bit_index);
      end
    end
  end

  assign clamp = input_value_q[23] | ~|input_value_q[22:7];

  always_ff @(posedge gclk) begin
    if (valid_q[2]) begin
      front_value_q <= input_value_q[22:0];
      front_lz_q <= leading_zeros;
      front_clamp_q <= clamp;
      front_knot_q <= input_knot_q;
      front_enable_q <= input_enable_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (valid_q[3]) begin
      mantissa_q <= front_value_q << front_lz_q;
    end
  end

  // SEED AND NEWTON STEPS
  // Multiplies at edges 6-7 (m r0), 8-9 (r0 f1), 10-11 (m r1), 12-13 (r1 f2).
  // With e below 2^23, f = 2^23 - e equals ~e[22:0] + 1, so r f is taken
  // as r ~e[22:0] + r and no subtractor sits in front of the multiplier.
  logic [23:0] estimate_q;
  logic [23:0] product_q;
  logic [23:0] multiplicand;
  logic [22:0] multiplier;
  logic add_multiplicand;

  // Seed entry i is 2^23 / (64.5 + i), rounded
  logic [16:0] seed_table [64];

  for (genvar index = 0; index < 64; index++) begin : g_seed
    assign seed_table[index] = 17'(((2 ** 25 / (129 + 2 * index)) + 1) >> 1);
  end

  always_ff @(posedge gclk) begin
    if (valid_q[4]) begin
      estimate_q <= {1'b0, seed_table[mantissa_q[21:16]], 6'b0};
    end else if (valid_q[9]) begin
      estimate_q <= product_q;
    end
  end

  assign add_multiplicand = valid_q[7] | valid_q[11];
  assign multiplicand = valid_q[9] ? product_q : estimate_q;
  assign multiplier = add_multiplicand ? ~product_q[23:1] : mantissa_q;

  // MULTIPLY STAGE 1
  // The added multiplicand row takes the place of the subtractor. The top Booth digit is never
  // negative, because the multiplier is below 2^23.
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;
  logic [22:0] low_sum;
  logic [23:0] partial_sum_q;
  logic [23:0] partial_carry_q;
  logic [21:0] partial_low_sum_q;
  logic [21:0] partial_low_carry_q;

  fdu_multiplier u_multiplier (
    .multiplicand (48'(multiplicand)),
    .multiplier   ({1'b0, multiplier}),
    .addend       (add_multiplicand ? 48'(multiplicand) : 48'd0),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  // Bits 21:0 of sum and carry are registered too, and their carry into bit 22 is formed in
  // stage 2, so that stage 1 ends at the carry-save tree.
  always_ff @(posedge gclk) begin
    partial_sum_q <= tree_sum[45:22];
    partial_carry_q <= tree_carry[45:22];
    partial_low_sum_q <= tree_sum[21:0];
    partial_low_carry_q <= tree_carry[21:0];
  end

  // MULTIPLY STAGE 2
  // Only product bits 45:22 are used, so bits 21:0 leave just their carry.
  // Product bits 45:22 are r, and bits 23:1 of them are e.
  assign low_sum = 23'(partial_low_sum_q) + 23'(partial_low_carry_q);

  always_ff @(posedge gclk) begin
    product_q <= partial_sum_q + partial_carry_q + 24'(low_sum[22]);
  end

  // DENORMALIZE AND ROUND
  logic [3:0] back_lz_q;
  logic back_knot_q;
  logic [3:0] shift;
  logic [24:0] shifted;
  logic [24:0] rounded;
  logic [23:0] result_q;

  always_ff @(posedge gclk) begin
    if (valid_q[8]) begin
      back_lz_q <= front_lz_q;
      back_clamp_q <= front_clamp_q;
      back_knot_q <= front_knot_q;
      back_enable_q <= front_enable_q;
    end
  end

  assign shift = 4'd15 - back_lz_q;
  assign shifted = {product_q, 1'b0} >> shift;
  assign rounded = (shifted + 25'd1) >> 1;

  always_ff @(posedge gclk) begin
    if (valid_q[13]) begin
      if (back_clamp_q || rounded > 25'(RECIP_MAX)) begin
        result_q <= RECIP_MAX;
      end else begin
        result_q <= rounded[23:0];
      end
    end
  end

  // BROADCAST REGISTER
  logic [23:0] out_value_q;
  logic out_knot_q;

  always_ff @(posedge gclk) begin
    if (valid_q[14]) begin
      out_value_q <= result_q;
      out_knot_q <= back_knot_q;
    end
  end

  assign out_valid = valid_q[15];
  assign out_value = out_value_q;
  assign out_knot = out_knot_q;
  assign pivot_flag = pivot_flag_q;

endmodule
