// Radix-4 Booth multiplier reduced by a carry-save tree to a sum and a carry row.
module fdu_multiplier (
  input  logic [47:0] multiplicand,    // extended to 48 bits by the caller
  input  logic [23:0] multiplier,      // two's complement; Booth digits of this operand
  input  logic [47:0] addend,          // extra row, clear of bit 22 when the top digit can be negative
  output logic [47:0] sum,
  output logic [47:0] carry
);

  function automatic logic [47:0] csa_sum(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [24:0] booth_bits;
  logic [11:0] booth_negative;
  logic [47:0] booth_rows [13];
  logic [47:0] tree_level1 [9];
  logic [47:0] tree_level2 [6];
  logic [47:0] tree_level3 [4];
  logic [47:0] tree_level4 [3];

  assign booth_bits = {multiplier, 1'b0};

  // BOOTH ROWS
  // The negate bit of each row sits in the free low bits of the next row, and the last one in
  // the extra row.
  always_comb begin
    logic [47:0] magnitude;
    logic one;
    logic two;
    for (int digit = 0; digit < 12; digit++) begin
      one = booth_bits[2*digit+1] ^ booth_bits[2*digit];
      two = (booth_bits[2*digit+2] & ~booth_bits[2*digit+1] & ~booth_bits[2*digit])
          | (~booth_bits[2*digit+2] & booth_bits[2*digit+1] & booth_bits[2*digit]);
      booth_negative[digit] = booth_bits[2*digit+2];
      magnitude = ({48{one}} & multiplicand) | ({48{two}} & (multiplicand << 1));
      booth_rows[digit] = (magnitude ^ {48{booth_negative[digit]}}) << (2 * digit);
      if (digit > 0) begin
        booth_rows[digit][2*digit-2] = booth_negative[digit-1];
      end
    end
    booth_rows[12] = addend | (48'(booth_negative[11]) << 22);
  end

  // CARRY-SAVE TREE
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
    sum = csa_sum(tree_level4[0], tree_level4[1], tree_level4[2]);
    carry = csa_carry(tree_level4[0], tree_level4[1], tree_level4[2]);
  end

endmodule
