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
  input  logic        op_neg,
  input  logic        op_a_local,
  input  logic        op_table,
  input  logic [2:0]  op_o,
  input  logic [2:0]  op_k,
  input  logic        op_knot,
  input  logic        op_b_recip,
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

  // Output o runs on lane o mod LANES
  always_ff @(posedge clk) begin
    if (!rst && op_valid) begin
      assert (32'(op_o) % LANES == LANE_INDEX);
    end
  end

  // LOCAL AND RECIPROCAL SELECT
  logic [23:0] local_q [2][LOCAL_ELEMENTS];
  logic [23:0] recip_q [2];
  cross_entry_t entry;
  logic [23:0] local_value;
  logic [23:0] a_value;
  logic [23:0] b_value;
  logic negate;

  assign entry = cross_entry(op_table, op_o, op_k);
  assign local_value = entry.used ? local_q[op_knot][entry.element] : '0;
  assign a_value = op_a_local ? local_value : op_a;
  assign b_value = op_b_recip ? recip_q[op_knot] : op_b;
  assign negate = op_neg ^ (op_a_local & entry.negative);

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
    operand_negate_q <= negate;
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
  logic term_first_q;
  logic term_last_q;
  logic term_active_q;

  assign term = product_sum_q + product_carry_q + 40'(product_low_carry_q);

  always_ff @(posedge gclk) begin
    term_q <= term ^ {40{product_negate_q}};
    term_carry_q <= product_negate_q;
    term_first_q <= product_first_q;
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

  assign restart = term_valid_q & term_first_q;
  assign addend = term_valid_q ? term_q : '0;
  assign carry = term_valid_q & term_carry_q;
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
  logic signed [39:0] acc_value;
  logic signed [40:0] acc_rounded;
  logic signed [33:0] shifted;
  logic [23:0] wb_value_q;

  assign acc_value = acc_clip_q ? (acc_sum_q[39] ? ACC_MAX : ACC_MIN) : acc_sum_q;
  assign acc_rounded = 41'(acc_value) + 41'sd64;
  assign shifted = acc_rounded[40:7];
  assign round_overflow = (shifted[33:23] != {11{shifted[33]}});

  always_ff @(posedge gclk) begin
    if (acc_valid_q && acc_last_q && acc_active_q) begin
      if (round_overflow) begin
        wb_value_q <= shifted[33] ? VALUE_MIN : VALUE_MAX;
      end else begin
        wb_value_q <= shifted[23:0];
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
