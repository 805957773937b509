// Pivot reciprocal by seed table and two Newton steps on one shared multiplier.
module fdu_recip
  import fdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // PIVOT INPUT
  input  logic        in_valid,
  input  logic [23:0] in_value,
  input  logic        in_knot,
  input  logic        in_flag_enable,

  // BROADCAST
  output logic        out_valid,
  output logic [23:0] out_value,
  output logic        out_knot,
  output logic        pivot_flag
);

  // Carry-save adder
  function automatic logic [47:0] csa_sum(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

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
      valid_q <= {valid_q[14:2], in_valid};
      pivot_flag_q <= valid_q[14] & back_clamp_q & back_enable_q;
    end
  end

  // The multiplier serves one pivot for eight cycles
  always_ff @(posedge clk) begin
    if (!rst && in_valid) begin
      assert (valid_q[8:2] == '0);
    end
  end

  // CLOCK GATE
  logic gclk;

  fdu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(in_valid | (|valid_q[14:2]) | rst),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // INPUT REGISTER
  logic [23:0] input_value_q;
  logic input_knot_q;
  logic input_enable_q;

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      input_value_q <= in_value;
      input_knot_q <= in_knot;
      input_enable_q <= in_flag_enable;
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
  // Radix-4 Booth rows of the multiplicand and the added multiplicand row,
  // reduced by a carry-save tree. The top digit is never negative, because
  // the multiplier is below 2^23.
  logic [24:0] booth_bits;
  logic [11:0] booth_negative;
  logic [47:0] booth_rows [13];
  logic [47:0] tree_level1 [9];
  logic [47:0] tree_level2 [6];
  logic [47:0] tree_level3 [4];
  logic [47:0] tree_level4 [3];
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;
  logic [22:0] low_sum;
  logic [23:0] partial_sum_q;
  logic [23:0] partial_carry_q;
  logic [21:0] partial_low_sum_q;
  logic [21:0] partial_low_carry_q;

  assign booth_bits = {1'b0, multiplier, 1'b0};

  always_comb begin
    logic [47:0] magnitude;
    logic one;
    logic two;
    for (int digit = 0; digit < 12; digit++) begin
      one = booth_bits[2*digit+1] ^ booth_bits[2*digit];
      two = (booth_bits[2*digit+2] & ~booth_bits[2*digit+1] & ~booth_bits[2*digit]) | (~booth_bits[2*digit+2] & booth_bits[2*digit+1] & booth_bits[2*digit]);
      booth_negative[digit] = booth_bits[2*digit+2];
      magnitude = ({48{one}} & 48'(multiplicand)) | ({48{two}} & (48'(multiplicand) << 1));
      booth_rows[digit] = (magnitude ^ {48{booth_negative[digit]}}) << (2 * digit);
      if (digit > 0) begin
        booth_rows[digit][2*digit-2] = booth_negative[digit-1];
      end
    end
    booth_rows[12] = add_multiplicand ? 48'(multiplicand) : '0;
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
