// Sweep sequencer that walks the program over passes and joints and issues the primitives' terms.
module fdu_seq
  import fdu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // HORIZONS
  input  logic       hz_valid,
  input  logic [2:0] hz_joints_m1,
  input  logic [3:0] hz_knots_m1,
  output logic       hz_take,
  input  logic [1:0] region_free,
  output logic [1:0] region_done,

  // SLOT READY BITS
  input  logic       build_done,
  input  logic       build_slot,
  input  logic [2:0] build_joint,
  output logic [7:0] slot_ready [2],

  // BANK READS
  output logic [SWEEP_BANKS-1:0] read_req,
  output logic [7:0] read_addr [SWEEP_BANKS],

  // OPERAND SELECTS AND LANE CONTROLS
  output logic [SWEEP_BANKS-1:0] sel_a [LANES],
  output logic [5:0] sel_b [LANES],
  output logic [LANES-1:0] op_valid,
  output logic [LANES-1:0] op_first,
  output logic [LANES-1:0] op_last,
  output logic [LANES-1:0] op_negate,
  output logic [LANES-1:0] op_write,
  output logic [3:0] op_bank [LANES],
  output logic [7:0] op_word [LANES],

  // PIVOT READ
  output logic recip_valid,
  output logic recip_knot,
  output logic recip_flag_enable,
  input  logic [LANES-1:0] recip_loaded
);

  // Two lanes per knot: lanes 0 and 1 run knot A, lanes 2 and 3 knot B
  localparam int POSITIONS = 2;
  localparam int ENTRIES = 64;
  localparam int RECIP_LATENCY = 16;

  // Covers the last results write of a horizon, which lands 12 edges after its term leaves
  // the issue stage
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  // OPERAND REFERENCES
  function automatic reference_t stored(logic [3:0] object, logic [2:0] row, logic [2:0] column,
                                        logic [1:0] joint);
    reference_t reference;
    reference.kind = REF_STORED;
    reference.object = object;
    reference.row = row;
    reference.column = column;
    reference.joint = joint;
    return reference;
  endfunction

  function automatic reference_t vector(logic [3:0] object, logic [2:0] row, logic [1:0] joint);
    return stored(object, row, 3'd0, joint);
  endfunction

  function automatic reference_t special(logic [2:0] kind);
    reference_t reference;
    reference = '0;
    reference.kind = kind;
    return reference;
  endfunction

  // E in rows 0-2 and B in rows 3-5 of the transform
  function automatic reference_t transform(logic [2:0] row, logic [2:0] column, logic [1:0] joint);
    return stored(OBJECT_TRANSFORM, row, column, joint);
  endfunction

  // PRIMITIVES
  // A primitive_code is a list of rounds. In a round each lane position computes one output from its
  // own list of terms, and the round lasts as long as the longer list.
  typedef struct packed {
    logic [2:0] count;                 // terms of this position in the round, zero when idle
    logic negate;
    reference_t a;
    reference_t b;
    reference_t out;
  } term_t;

  function automatic logic [3:0] primitive_rounds(logic [4:0] primitive_code);
    case (primitive_code)
      PRIMITIVE_VELOCITY_PRODUCT: return 4'd2;
      PRIMITIVE_JOINT_ACCELERATION: return 4'd1;
      PRIMITIVE_TORQUE_TERM: return 4'd1;
      PRIMITIVE_REDUCED_INERTIA: return 4'd8;
      PRIMITIVE_P: return 4'd5;
      PRIMITIVE_G: return 4'd5;
      PRIMITIVE_UPDATE_TOP_RIGHT: return 4'd5;
      default: return 4'd3;
    endcase
  endfunction

  // Joints that an instruction names, as existence bits of j+1, j and j-1
  function automatic logic [2:0] primitive_needs(logic [4:0] primitive_code);
    case (primitive_code)
      PRIMITIVE_BIAS: return 3'b001;
      PRIMITIVE_PIVOT: return 3'b001;
      PRIMITIVE_PROJECTED: return 3'b001;
      PRIMITIVE_UPDATE_BIAS: return 3'b110;
      PRIMITIVE_REDUCED_INERTIA: return 3'b011;
      PRIMITIVE_P: return 3'b011;
      PRIMITIVE_G: return 3'b011;
      PRIMITIVE_H: return 3'b011;
      PRIMITIVE_UPDATE_TOP_LEFT: return 3'b011;
      PRIMITIVE_UPDATE_BOTTOM_RIGHT: return 3'b011;
      PRIMITIVE_UPDATE_TOP_RIGHT: return 3'b011;
      PRIMITIVE_REDUCED_BIAS: return 3'b011;
      default: return 3'b010;
    endcase
  endfunction

  // Outputs of a 3x3 product: three row pairs, the column-2 pair of rows 0 and 1, then (2, 2).
  // With row 2 first the order of rounds is 2, 4, 0, 1, 3.
  function automatic logic [6:0] full_rows(logic [2:0] round, logic position, logic row_two_first);
    logic [2:0] base;
    base = round;
    if (row_two_first) begin
      case (round)
        3'd0: base = 3'd2;
        3'd1: base = 3'd4;
        3'd2: base = 3'd0;
        3'd3: base = 3'd1;
        default: base = 3'd3;
      endcase
    end
    case (base)
      3'd3: return {1'b1, {2'b00, position}, 3'd2};
      3'd4: return {!position, 3'd2, 3'd2};
      default: return {1'b1, base, {2'b00, position}};
    endcase
  endfunction

  // Outputs of Ia = IA - U W^T, two a round
  function automatic logic [5:0] reduced_element(logic [3:0] number);
    case (number)
      4'd0: return {3'd0, 3'd0};
      4'd1: return {3'd1, 3'd1};
      4'd2: return {3'd0, 3'd1};
      4'd3: return {3'd0, 3'd3};
      4'd4: return {3'd0, 3'd4};
      4'd5: return {3'd0, 3'd5};
      4'd6: return {3'd1, 3'd3};
      4'd7: return {3'd1, 3'd4};
      4'd8: return {3'd1, 3'd5};
      4'd9: return {3'd3, 3'd3};
      4'd10: return {3'd3, 3'd4};
      4'd11: return {3'd3, 3'd5};
      4'd12: return {3'd4, 3'd4};
      4'd13: return {3'd4, 3'd5};
      default: return {3'd5, 3'd5};
    endcase
  endfunction

  function automatic logic [2:0] next_of_three(logic [2:0] index, logic [2:0] step);
    logic [2:0] sum;
    sum = index + step;
    return (sum >= 3'd3) ? sum - 3'd3 : sum;
  endfunction

  // Term t of one lane position in one round of a primitive_code, with the order of terms of the
  // specification. Transform and inertia elements take operand A, constants operand B.
  function automatic term_t primitive_term(logic [4:0] primitive_code, logic [2:0] round, logic position,
                                           logic [2:0] t);
    term_t term;
    logic [2:0] row;
    logic [2:0] column;
    logic [2:0] k;
    logic [2:0] output_index;
    logic [2:0] first;
    logic [2:0] second;
    logic [6:0] element;
    logic [5:0] pair;
    term = '0;
    row = {2'b00, position};
    column = '0;
    k = '0;
    case (primitive_code)

      // v_j = X_j v_(j-1) + e2 qd_j, rounds (v0, v1), (v3, v4), (v2, v5)
      PRIMITIVE_VELOCITY: begin
        term.b = vector(OBJECT_VELOCITY, t, JOINT_PREVIOUS);
        if (round == 3'd2) begin
          row = 3'd2;
        end
        if (round == 3'd0) begin
          term.count = 3'd3;
          term.out = vector(OBJECT_VELOCITY, row, JOINT_SAME);
          term.a = transform(row, t, JOINT_SAME);
        end else if (round == 3'd2 && !position) begin
          term.count = 3'd4;
          term.out = vector(OBJECT_VELOCITY, 3'd2, JOINT_SAME);
          if (t == 3'd3) begin
            term.a = vector(OBJECT_RATE_TORQUE, 3'd0, JOINT_SAME);
            term.b = special(REF_ONE);
          end else begin
            term.a = transform(3'd2, t, JOINT_SAME);
          end
        end else begin
          term.count = 3'd6;
          term.out = vector(OBJECT_VELOCITY, 3'd3 + row, JOINT_SAME);
          term.a = (t < 3'd3) ? transform(3'd3 + row, t, JOINT_SAME) : transform(row, t - 3'd3, JOINT_SAME);
        end
      end

      // a'_j = X_j a_(j-1) + c_j, rounds (a0, a1), (a3, a4), (a'2, a5)
      PRIMITIVE_ACCELERATION: begin
        if (round == 3'd2) begin
          term.b = vector(OBJECT_ACCELERATION, t, JOINT_PREVIOUS);
          if (!position) begin
            term.count = 3'd3;
            term.out = vector(OBJECT_ACCELERATION_Z, 3'd0, JOINT_SAME);
            term.a = transform(3'd2, t, JOINT_SAME);
          end else begin
            term.count = 3'd6;
            term.out = vector(OBJECT_ACCELERATION, 3'd5, JOINT_SAME);
            term.a = (t < 3'd3) ? transform(3'd5, t, JOINT_SAME) : transform(3'd2, t - 3'd3, JOINT_SAME);
          end
        end else begin
          output_index = (round == 3'd0) ? row : 3'd3 + row;
          term.count = (round == 3'd0) ? 3'd4 : 3'd7;
          term.out = vector(OBJECT_ACCELERATION, output_index, JOINT_SAME);
          term.b = vector(OBJECT_ACCELERATION, t - 3'd1, JOINT_PREVIOUS);
          if (t == 3'd0) begin
            term.a = vector(OBJECT_VELOCITY_PRODUCT, output_index, JOINT_SAME);
            term.b = special(REF_ONE);
          end else if (t < 3'd4) begin
            term.a = transform(output_index, t - 3'd1, JOINT_SAME);
          end else begin
            term.a = transform(row, t - 3'd4, JOINT_SAME);
          end
        end
      end

      // pA_(j-1) = crf(v_(j-1)) h, rounds (p0, p1), (p2, p3), (p4, p5). The two terms of p3 and
      // p5 run in reverse order, so that no cycle reads two elements of one bank.
      PRIMITIVE_BIAS: begin
        output_index = {round[1:0], position};
        term.out = vector(OBJECT_BIAS, output_index, JOINT_PREVIOUS);
        if (output_index < 3'd3) begin
          first = next_of_three(output_index, 3'd1);
          second = next_of_three(output_index, 3'd2);
          term.count = 3'd4;
          term.negate = t[0];
          if (t[1]) begin
            first = first + 3'd3;
            second = second + 3'd3;
          end
          term.a = vector(OBJECT_VELOCITY, t[0] ? second : first, JOINT_PREVIOUS);
          term.b = vector(OBJECT_MOMENTUM, t[0] ? first : second, JOINT_PREVIOUS);
        end else begin
          k = output_index - 3'd3;
          first = next_of_three(k, 3'd1);
          second = next_of_three(k, 3'd2);
          term.count = 3'd2;
          term.negate = t[0] ^ (k != 3'd1);
          if (term.negate) begin
            term.a = vector(OBJECT_VELOCITY, second, JOINT_PREVIOUS);
            term.b = vector(OBJECT_MOMENTUM, 3'd3 + first, JOINT_PREVIOUS);
          end else begin
            term.a = vector(OBJECT_VELOCITY, first, JOINT_PREVIOUS);
            term.b = vector(OBJECT_MOMENTUM, 3'd3 + second, JOINT_PREVIOUS);
          end
        end
      end

      // c_j = qd (v1, -v0, 0, v4, -v3, 0), rounds (c0, c1), (c3, c4)
      PRIMITIVE_VELOCITY_PRODUCT: begin
        output_index = (round == 3'd0) ? row : 3'd3 + row;
        term.count = 3'd1;
        term.negate = position;
        term.out = vector(OBJECT_VELOCITY_PRODUCT, output_index, JOINT_SAME);
        term.a = vector(OBJECT_VELOCITY, position ? output_index - 3'd1 : output_index + 3'd1, JOINT_SAME);
        term.b = vector(OBJECT_RATE_TORQUE, 3'd0, JOINT_SAME);
      end

      // h = I_j v_j from IA_j, rounds (h0, h1), (h3, h4), (h2, h5)
      PRIMITIVE_MOMENTUM: begin
        case (round)
          3'd0: output_index = row;
          3'd1: output_index = 3'd3 + row;
          default: output_index = position ? 3'd5 : 3'd2;
        endcase
        term.count = 3'd6;
        term.out = vector(OBJECT_MOMENTUM, output_index, JOINT_SAME);
        term.a = stored(OBJECT_INERTIA, output_index, t, JOINT_SAME);
        term.b = vector(OBJECT_VELOCITY, t, JOINT_SAME);
      end

      // a_j[2] = R u - W a'_j and qdd_j = a_j[2] - a'_j[2] in one round
      PRIMITIVE_JOINT_ACCELERATION: begin
        term.count = position ? 3'd7 : 3'd6;
        term.out = position ? special(REF_RESULT) : vector(OBJECT_ACCELERATION, 3'd2, JOINT_SAME);
        term.negate = t != 3'd0;
        k = (t >= 3'd3) ? t : t - 3'd1;
        if (t == 3'd0) begin
          term.a = vector(OBJECT_TORQUE_TERM, 3'd0, JOINT_SAME);
          term.b = special(REF_ONE);
        end else if (t == 3'd6) begin
          term.a = vector(OBJECT_ACCELERATION_Z, 3'd0, JOINT_SAME);
          term.b = special(REF_ONE);
        end else begin
          term.a = vector(OBJECT_PROJECTED, k, JOINT_SAME);
          term.b = vector(OBJECT_ACCELERATION, k, JOINT_SAME);
        end
      end

      // Ia = IA_j - U W^T on rows and columns 0, 1, 3, 4 and 5
      PRIMITIVE_REDUCED_INERTIA: begin
        pair = reduced_element({round, position});
        row = pair[5:3];
        column = pair[2:0];
        term.count = ({round, position} == 4'd15) ? 3'd0 : 3'd2;
        term.out = stored(OBJECT_REDUCED_INERTIA, row, column, JOINT_SAME);
        term.negate = t[0];
        if (t == 3'd0) begin
          term.a = stored(OBJECT_INERTIA, row, column, JOINT_SAME);
          term.b = special(REF_ONE);
        end else begin
          term.a = stored(OBJECT_INERTIA, row, 3'd2, JOINT_SAME);
          term.b = vector(OBJECT_PROJECTED, column, JOINT_SAME);
        end
      end

      // pA_j += X_(j+1)^T pa_(j+1) with pa[2] = tau, rounds (pA0, pA1), (pA2, pA5), (pA3, pA4)
      PRIMITIVE_UPDATE_BIAS: begin
        if (round == 3'd1) begin
          row = 3'd2;
        end
        if (round == 3'd2 || (round == 3'd1 && position)) begin
          term.count = 3'd4;
          term.out = vector(OBJECT_BIAS, 3'd3 + row, JOINT_SAME);
          k = t - 3'd1;
          if (t == 3'd0) begin
            term.a = vector(OBJECT_BIAS, 3'd3 + row, JOINT_SAME);
            term.b = special(REF_ONE);
          end else begin
            term.a = transform(k, row, JOINT_NEXT);
            term.b = vector(OBJECT_REDUCED_BIAS, 3'd3 + k, JOINT_NEXT);
          end
        end else begin
          term.count = 3'd7;
          term.out = vector(OBJECT_BIAS, row, JOINT_SAME);
          if (t == 3'd0) begin
            term.a = vector(OBJECT_BIAS, row, JOINT_SAME);
            term.b = special(REF_ONE);
          end else if (t < 3'd4) begin
            k = t - 3'd1;
            term.a = transform(k, row, JOINT_NEXT);
            term.b = (k == 3'd2) ? vector(OBJECT_RATE_TORQUE, 3'd1, JOINT_NEXT)
                                 : vector(OBJECT_REDUCED_BIAS, k, JOINT_NEXT);
          end else begin
            k = t - 3'd4;
            term.a = transform(3'd3 + k, row, JOINT_NEXT);
            term.b = vector(OBJECT_REDUCED_BIAS, 3'd3 + k, JOINT_NEXT);
          end
        end
      end

      // P = C E_j, C the lower-right block of Ia
      PRIMITIVE_P: begin
        element = full_rows(round, position, 1'b0);
        row = element[5:3];
        column = element[2:0];
        term.count = element[6] ? 3'd3 : 3'd0;
        term.out = stored(OBJECT_P, row, column, JOINT_SAME);
        term.a = transform(t, column, JOINT_SAME);
        term.b = stored(OBJECT_REDUCED_INERTIA, 3'd3 + row, 3'd3 + t, JOINT_SAME);
      end

      // G = E_j^T Bm + B_j^T C, row 2 first
      PRIMITIVE_G: begin
        element = full_rows(round, position, 1'b1);
        row = element[5:3];
        column = element[2:0];
        term.count = element[6] ? 3'd5 : 3'd0;
        term.out = stored(OBJECT_G, row, column, JOINT_SAME);
        if (t < 3'd2) begin
          term.a = transform(t, row, JOINT_SAME);
          term.b = stored(OBJECT_REDUCED_INERTIA, t, 3'd3 + column, JOINT_SAME);
        end else begin
          k = t - 3'd2;
          term.a = transform(3'd3 + k, row, JOINT_SAME);
          term.b = stored(OBJECT_REDUCED_INERTIA, 3'd3 + k, 3'd3 + column, JOINT_SAME);
        end
      end

      // H = E_j^T A + B_j^T Bm^T, columns 0 and 1, rounds of rows 2, 0, 1
      PRIMITIVE_H: begin
        row = (round == 3'd0) ? 3'd2 : round - 3'd1;
        column = {2'b00, position};
        term.count = 3'd5;
        term.out = stored(OBJECT_H, row, column, JOINT_SAME);
        if (t < 3'd2) begin
          term.a = transform(t, row, JOINT_SAME);
          term.b = stored(OBJECT_REDUCED_INERTIA, t, column, JOINT_SAME);
        end else begin
          k = t - 3'd2;
          term.a = transform(3'd3 + k, row, JOINT_SAME);
          term.b = stored(OBJECT_REDUCED_INERTIA, column, 3'd3 + k, JOINT_SAME);
        end
      end

      // R u_j = R tau_j - R pA_j[2]
      PRIMITIVE_TORQUE_TERM: begin
        term.count = position ? 3'd0 : 3'd2;
        term.out = vector(OBJECT_TORQUE_TERM, 3'd0, JOINT_SAME);
        term.negate = t[0];
        term.a = t[0] ? vector(OBJECT_BIAS, 3'd2, JOINT_SAME) : vector(OBJECT_RATE_TORQUE, 3'd1, JOINT_SAME);
        term.b = special(REF_RECIP);
      end

      // IA_(j-1) top left += H E_j + G B_j, rounds (02, 22), (00, 01), (11, 12)
      PRIMITIVE_UPDATE_TOP_LEFT: begin
        case ({round[1:0], position})
          3'b000: {row, column} = {3'd0, 3'd2};
          3'b001: {row, column} = {3'd2, 3'd2};
          3'b010: {row, column} = {3'd0, 3'd0};
          3'b011: {row, column} = {3'd0, 3'd1};
          3'b100: {row, column} = {3'd1, 3'd1};
          default: {row, column} = {3'd1, 3'd2};
        endcase
        term.count = 3'd6;
        term.out = stored(OBJECT_INERTIA, row, column, JOINT_PREVIOUS);
        if (t == 3'd0) begin
          term.a = stored(OBJECT_INERTIA, row, column, JOINT_PREVIOUS);
          term.b = special(REF_ONE);
        end else if (t < 3'd3) begin
          k = t - 3'd1;
          term.a = transform(k, column, JOINT_SAME);
          term.b = stored(OBJECT_H, row, k, JOINT_SAME);
        end else begin
          k = t - 3'd3;
          term.a = transform(3'd3 + k, column, JOINT_SAME);
          term.b = stored(OBJECT_G, row, k, JOINT_SAME);
        end
      end

      // IA_(j-1) bottom right += E_j^T P, rounds (00, 01), (11, 12), (20, 22) of the block
      PRIMITIVE_UPDATE_BOTTOM_RIGHT: begin
        row = round;
        case ({round[1:0], position})
          3'b000: column = 3'd0;
          3'b001: column = 3'd1;
          3'b010: column = 3'd1;
          3'b011: column = 3'd2;
          3'b100: column = 3'd0;
          default: column = 3'd2;
        endcase
        term.count = 3'd4;
        term.out = stored(OBJECT_INERTIA, 3'd3 + row, 3'd3 + column, JOINT_PREVIOUS);
        k = t - 3'd1;
        if (t == 3'd0) begin
          term.a = stored(OBJECT_INERTIA, 3'd3 + row, 3'd3 + column, JOINT_PREVIOUS);
          term.b = special(REF_ONE);
        end else begin
          term.a = transform(k, row, JOINT_SAME);
          term.b = stored(OBJECT_P, k, column, JOINT_SAME);
        end
      end

      // IA_(j-1) top right += G E_j, row 2 first
      PRIMITIVE_UPDATE_TOP_RIGHT: begin
        element = full_rows(round, position, 1'b1);
        row = element[5:3];
        column = element[2:0];
        term.count = element[6] ? 3'd4 : 3'd0;
        term.out = stored(OBJECT_INERTIA, row, 3'd3 + column, JOINT_PREVIOUS);
        k = t - 3'd1;
        if (t == 3'd0) begin
          term.a = stored(OBJECT_INERTIA, row, 3'd3 + column, JOINT_PREVIOUS);
          term.b = special(REF_ONE);
        end else begin
          term.a = transform(k, column, JOINT_SAME);
          term.b = stored(OBJECT_G, row, k, JOINT_SAME);
        end
      end

      // W_(j-1) = R IA_(j-1) e2 on rows 0, 1, 3, 4 and 5
      PRIMITIVE_PROJECTED: begin
        row = (round == 3'd0) ? {2'b00, position} : ((round == 3'd1) ? 3'd3 + {2'b00, position} : 3'd5);
        term.count = (round == 3'd2 && position) ? 3'd0 : 3'd1;
        term.out = vector(OBJECT_PROJECTED, row, JOINT_PREVIOUS);
        term.a = stored(OBJECT_INERTIA, row, 3'd2, JOINT_PREVIOUS);
        term.b = special(REF_RECIP);
      end

      // pa = pA_j + Ia c_j + U R u_j on rows 0, 1, 3, 4 and 5
      PRIMITIVE_REDUCED_BIAS: begin
        row = (round == 3'd0) ? {2'b00, position} : ((round == 3'd1) ? 3'd3 + {2'b00, position} : 3'd5);
        term.count = (round == 3'd2 && position) ? 3'd0 : 3'd6;
        term.out = vector(OBJECT_REDUCED_BIAS, row, JOINT_SAME);
        k = (t >= 3'd3) ? t : t - 3'd1;
        if (t == 3'd0) begin
          term.a = vector(OBJECT_BIAS, row, JOINT_SAME);
          term.b = special(REF_ONE);
        end else if (t == 3'd5) begin
          term.a = stored(OBJECT_INERTIA, row, 3'd2, JOINT_SAME);
          term.b = vector(OBJECT_TORQUE_TERM, 3'd0, JOINT_SAME);
        end else begin
          term.a = stored(OBJECT_REDUCED_INERTIA, row, k, JOINT_SAME);
          term.b = vector(OBJECT_VELOCITY_PRODUCT, k, JOINT_SAME);
        end
      end

      default: begin
        term.count = 3'd0;
      end
    endcase
    return term;
  endfunction

  // CLOCK GATE
  logic gated_clk;
  logic clock_enable;

  fdu_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // PROGRAM ENTRIES
  // Every entry of the ROM is decoded at once, so that the walker finds the next entry that
  // issues in one cycle however many it steps over.
  logic [1:0] entry_op [ENTRIES];
  logic [4:0] entry_primitive [ENTRIES];
  logic [1:0] entry_role [ENTRIES];
  logic       entry_knot [ENTRIES];
  logic [4:0] entry_wait [ENTRIES];
  logic       entry_alone [ENTRIES];
  logic       entry_pattern_check [ENTRIES];
  logic [2:0] entry_pattern [ENTRIES];
  logic [5:0] start_forward;
  logic [5:0] start_inward;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [5:0] forward_unused;
    logic [5:0] inward_unused;

    fdu_program_rom u_rom (
      .pc            (6'(entry)),
      .op            (entry_op[entry]),
      .primitive_code     (entry_primitive[entry]),
      .role          (entry_role[entry]),
      .knot          (entry_knot[entry]),
      .wait_cycles   (entry_wait[entry]),
      .alone         (entry_alone[entry]),
      .pattern_check (entry_pattern_check[entry]),
      .pattern       (entry_pattern[entry]),
      .start_forward (forward_unused),
      .start_inward  (inward_unused)
    );

    if (entry == 0) begin : g_starts
      assign start_forward = forward_unused;
      assign start_inward = inward_unused;
    end
  end

  // ISSUE ITEMS
  localparam logic [1:0] ITEM_NOP = 2'd0;
  localparam logic [1:0] ITEM_DOT = 2'd1;
  localparam logic [1:0] ITEM_MARK = 2'd2;    // end of a horizon

  typedef struct packed {
    logic [1:0] kind;
    logic [4:0] primitive_code;
    logic [4:0] wait_cycles;
    logic [3:0] joint;
    logic [1:0] pair;                // knot pair of the instruction's role
    logic       knot_b;              // the pair's second knot exists
    logic       region;
    logic       pivot;               // a pivot read at the item's first cycle
    logic       pivot_knot;
    logic       pivot_enable;
    logic       ready_wait;          // first item of a forward iteration with an outward pair
    logic       ready_slot;
    logic       release_slot_valid;  // last read of the previous pair's slot for this joint
    logic       release_slot;
  } item_t;

  // HORIZON AND WALKER STATE
  logic       walking_q;
  logic       inward_q;
  logic [2:0] pass_q;
  logic [3:0] joint_q;
  logic [5:0] scan_q;
  logic       iteration_start_q;
  logic       pivot_pending_q;
  logic       pivot_knot_q;
  logic       pivot_enable_q;
  logic [3:0] joints_q;
  logic [3:0] knots_q;
  logic [2:0] pairs_q;
  logic       region_q;
  logic       next_region_q;
  logic [1:0] region_busy_q;
  logic       horizon_start;

  logic [2:0] joint_bits;
  logic       outward_exists;
  logic       accel_exists;
  logic [2:0] accel_pair;
  logic [ENTRIES-1:0] candidate;
  logic [5:0] found;
  logic       found_any;
  logic [1:0] found_op;
  logic       walker_step;
  logic       iteration_last;
  logic       horizon_last;
  logic       push;
  item_t      push_item;
  logic       fifo_space;

  assign joint_bits = {
    5'(joint_q) + 5'd1 < 5'(joints_q),
    joint_q < joints_q,
    joint_q != 4'd0 && joint_q <= joints_q
  };
  assign outward_exists = !inward_q && pass_q < pairs_q;
  assign accel_exists = !inward_q && pass_q != 3'd0;
  assign accel_pair = pass_q - 3'd1;

  // ACTIVE ENTRIES
  // An instruction issues when its role's knot pair exists and every joint it names exists. A
  // NOP marked alone runs only in the first and last forward passes, and one with a joint pattern
  // only where the existence of j-1, j and j+1 matches it.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic role_exists;
      logic other_absent;
      logic issues;
      case (entry_role[entry])
        ROLE_OUTWARD: begin
          role_exists = outward_exists;
          other_absent = !accel_exists;
        end
        ROLE_ACCEL: begin
          role_exists = accel_exists;
          other_absent = !outward_exists;
        end
        ROLE_INWARD: begin
          role_exists = inward_q;
          other_absent = 1'b0;
        end
        default: begin
          role_exists = 1'b0;
          other_absent = 1'b0;
        end
      endcase
      if (entry_op[entry] == OP_NOP) begin
        issues = role_exists && entry_wait[entry] != 5'd0 && (!entry_alone[entry] || other_absent)
              && (!entry_pattern_check[entry] || entry_pattern[entry] == joint_bits);
      end else begin
        issues = role_exists && (primitive_needs(entry_primitive[entry]) & ~joint_bits) == 3'b000;
      end
      candidate[entry] = 6'(entry) >= scan_q && (entry_op[entry] == OP_END || issues);
    end
  end

  always_comb begin
    found = '0;
    found_any = 1'b0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (candidate[entry]) begin
        found = 6'(entry);
        found_any = 1'b1;
      end
    end
    found_op = entry_op[found];
  end

  // WALKER
  // One step a cycle: an instruction that issues goes to the item queue, a PIVOT waits for the
  // next item, and an END moves to the next iteration, pass or horizon.
  assign iteration_last = inward_q ? joint_q == 4'd0 : joint_q == joints_q;
  assign horizon_last = iteration_last && !inward_q && pass_q == pairs_q;
  assign walker_step = walking_q && fifo_space;
  assign horizon_start = !walking_q && hz_valid && region_free[next_region_q] && !region_busy_q[next_region_q];

  always_comb begin
    logic [2:0] role_pair;
    push = 1'b0;
    push_item = '0;
    case (entry_role[found])
      ROLE_ACCEL: role_pair = accel_pair;
      default: role_pair = pass_q;
    endcase
    push_item.primitive_code = entry_primitive[found];
    push_item.wait_cycles = entry_wait[found];
    push_item.joint = joint_q;
    push_item.pair = role_pair[1:0];
    push_item.knot_b = {role_pair, 1'b1} < knots_q;
    push_item.region = region_q;
    push_item.pivot = pivot_pending_q;
    push_item.pivot_knot = pivot_knot_q;
    push_item.pivot_enable = pivot_enable_q;
    push_item.ready_wait = iteration_start_q && outward_exists && joint_q < joints_q;
    push_item.ready_slot = pass_q[0];
    push_item.release_slot_valid = entry_op[found] == OP_DOT && entry_primitive[found] == PRIMITIVE_ACCELERATION;
    push_item.release_slot = accel_pair[0];
    if (walker_step && found_any) begin
      if (found_op == OP_DOT || found_op == OP_NOP) begin
        push = 1'b1;
        push_item.kind = (found_op == OP_DOT) ? ITEM_DOT : ITEM_NOP;
      end else if (found_op == OP_END && horizon_last) begin
        push = 1'b1;
        push_item.kind = ITEM_MARK;
        push_item.pivot = 1'b0;
        push_item.ready_wait = 1'b0;
        push_item.release_slot_valid = 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      walking_q <= 1'b0;
      inward_q <= 1'b0;
      pass_q <= 3'd0;
      joint_q <= 4'd0;
      scan_q <= 6'd0;
      iteration_start_q <= 1'b0;
      pivot_pending_q <= 1'b0;
      pivot_knot_q <= 1'b0;
      pivot_enable_q <= 1'b0;
      joints_q <= 4'd0;
      knots_q <= 4'd0;
      pairs_q <= 3'd0;
      region_q <= 1'b0;
      next_region_q <= 1'b0;
      hz_take <= 1'b0;
    end else begin
      hz_take <= horizon_start;
      if (horizon_start) begin
        walking_q <= 1'b1;
        inward_q <= 1'b0;
        pass_q <= 3'd0;
        joint_q <= 4'd0;
        scan_q <= start_forward;
        iteration_start_q <= 1'b1;
        joints_q <= {1'b0, hz_joints_m1} + 4'd1;
        knots_q <= hz_knots_m1 + 4'd1;
        pairs_q <= {1'b0, hz_knots_m1[2:1]} + 3'd1;
        region_q <= next_region_q;
        next_region_q <= !next_region_q;
      end else if (walker_step && found_any) begin
        case (found_op)
          OP_PIVOT: begin
            pivot_pending_q <= 1'b1;
            pivot_knot_q <= entry_knot[found];
            pivot_enable_q <= !entry_knot[found] || {pass_q, 1'b1} < knots_q;
            scan_q <= found + 6'd1;
          end
          OP_END: begin
            iteration_start_q <= 1'b1;
            if (horizon_last) begin
              walking_q <= 1'b0;
            end else if (!iteration_last) begin
              joint_q <= inward_q ? joint_q - 4'd1 : joint_q + 4'd1;
              scan_q <= inward_q ? start_inward : start_forward;
            end else if (inward_q) begin
              inward_q <= 1'b0;
              pass_q <= pass_q + 3'd1;
              joint_q <= 4'd0;
              scan_q <= start_forward;
            end else begin
              inward_q <= 1'b1;
              joint_q <= joints_q;
              scan_q <= start_inward;
            end
          end
          default: begin
            iteration_start_q <= 1'b0;
            pivot_pending_q <= 1'b0;
            scan_q <= found + 6'd1;
          end
        endcase
      end
    end
  end

  // ITEM QUEUE
  logic [1:0] fifo_valid_q;
  item_t      fifo_q [2];
  logic       pop;
  item_t      head;

  assign head = fifo_q[0];
  assign fifo_space = !fifo_valid_q[1] || pop;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fifo_valid_q <= 2'b00;
    end else begin
      case ({push, pop})
        2'b10: fifo_valid_q <= {fifo_valid_q[0], 1'b1};
        2'b01: fifo_valid_q <= {1'b0, fifo_valid_q[1]};
        default: fifo_valid_q <= fifo_valid_q;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      fifo_q[0] <= fifo_valid_q[1] ? fifo_q[1] : push_item;
      fifo_q[1] <= push_item;
    end else if (push) begin
      if (fifo_valid_q[0]) begin
        fifo_q[1] <= push_item;
      end else begin
        fifo_q[0] <= push_item;
      end
    end
  end

  // ISSUE
  // The issue stage runs one item at a time with no cycle between items, as the program's
  // schedule assumes. A forward iteration with an outward pair starts only when the builder has
  // flagged its joint ready for both knots, which is the only wait of the sweep.
  logic       current_valid_q;
  item_t      current_q;
  logic [2:0] round_q;
  logic [2:0] term_index_q;
  logic [4:0] wait_q;
  logic       first_cycle_q;
  term_t      position_term [POSITIONS];
  logic [2:0] round_cycles;
  logic       round_done;
  logic       item_done;
  logic       head_ready;
  logic       term_cycle;
  logic       release_now;
  logic       mark_now;

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      position_term[position] = primitive_term(current_q.primitive_code, round_q, position[0], term_index_q);
    end
    round_cycles = (position_term[0].count > position_term[1].count) ? position_term[0].count
                                                                     : position_term[1].count;
  end

  assign round_done = term_index_q + 3'd1 >= round_cycles;
  always_comb begin
    case (current_q.kind)
      ITEM_DOT: item_done = round_done && 4'(round_q) + 4'd1 == primitive_rounds(current_q.primitive_code);
      ITEM_NOP: item_done = wait_q == 5'd1;
      default: item_done = 1'b1;
    endcase
  end

  assign head_ready = !head.ready_wait || slot_ready[head.ready_slot][head.joint[2:0]];
  assign pop = fifo_valid_q[0] && (!current_valid_q || item_done) && head_ready;
  assign term_cycle = current_valid_q && current_q.kind == ITEM_DOT;
  assign release_now = current_valid_q && item_done && current_q.release_slot_valid;
  assign mark_now = current_valid_q && current_q.kind == ITEM_MARK;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      current_valid_q <= 1'b0;
      round_q <= 3'd0;
      term_index_q <= 3'd0;
      wait_q <= 5'd0;
      first_cycle_q <= 1'b0;
    end else if (pop) begin
      current_valid_q <= 1'b1;
      round_q <= 3'd0;
      term_index_q <= 3'd0;
      wait_q <= head.wait_cycles;
      first_cycle_q <= 1'b1;
    end else if (current_valid_q) begin
      first_cycle_q <= 1'b0;
      wait_q <= wait_q - 5'd1;
      if (item_done) begin
        current_valid_q <= 1'b0;
      end else if (round_done) begin
        round_q <= round_q + 3'd1;
        term_index_q <= 3'd0;
      end else begin
        term_index_q <= term_index_q + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      current_q <= head;
    end
  end

  // SLOT READY BITS
  // The acceleration of a joint is the last read of the previous pair's slot for that joint, so
  // it releases the slot when it issues. The builder reads for at least four cycles before its
  // first write, which lands after the last of those reads.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_ready[0] <= 8'd0;
      slot_ready[1] <= 8'd0;
    end else begin
      if (release_now) begin
        slot_ready[current_q.release_slot][current_q.joint[2:0]] <= 1'b0;
      end
      if (build_done) begin
        slot_ready[build_slot][build_joint] <= 1'b1;
      end
    end
  end

  // HORIZON END
  // The region is done once the horizon's last results write has landed.
  logic [4:0] drain_q;
  logic       drain_region_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      drain_q <= 5'd0;
      drain_region_q <= 1'b0;
      region_done <= 2'b00;
      region_busy_q <= 2'b00;
    end else begin
      region_done <= 2'b00;
      if (mark_now) begin
        drain_q <= DRAIN_CYCLES;
        drain_region_q <= current_q.region;
      end else if (drain_q != 5'd0) begin
        drain_q <= drain_q - 5'd1;
        if (drain_q == 5'd1) begin
          region_done[drain_region_q] <= 1'b1;
        end
      end
      if (horizon_start) begin
        region_busy_q[next_region_q] <= 1'b1;
      end
      if (drain_q == 5'd1) begin
        region_busy_q[drain_region_q] <= 1'b0;
      end
    end
  end

  // TERM STAGE
  // Registered one edge before the addresses, three before the wrapper's input register.
  logic       term_valid_q;
  logic [POSITIONS-1:0] term_active_q;
  logic [POSITIONS-1:0] term_first_q;
  logic [POSITIONS-1:0] term_last_q;
  logic [POSITIONS-1:0] term_negate_q;
  reference_t term_a_q [POSITIONS];
  reference_t term_b_q [POSITIONS];
  reference_t term_out_q [POSITIONS];
  logic [3:0] term_joint_q;
  logic [1:0] term_pair_q;
  logic       term_knot_b_q;
  logic       term_region_q;
  logic       term_pivot_q;
  logic       term_pivot_knot_q;
  logic       term_pivot_enable_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      term_valid_q <= 1'b0;
      term_active_q <= '0;
      term_pivot_q <= 1'b0;
    end else begin
      term_valid_q <= term_cycle;
      for (int position = 0; position < POSITIONS; position++) begin
        term_active_q[position] <= term_cycle && term_index_q < position_term[position].count;
      end
      term_pivot_q <= current_valid_q && first_cycle_q && current_q.pivot;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int position = 0; position < POSITIONS; position++) begin
      term_first_q[position] <= term_index_q == 3'd0;
      term_last_q[position] <= term_index_q + 3'd1 == position_term[position].count;
      term_negate_q[position] <= position_term[position].negate;
      term_a_q[position] <= position_term[position].a;
      term_b_q[position] <= position_term[position].b;
      term_out_q[position] <= position_term[position].out;
    end
    term_joint_q <= current_q.joint;
    term_pair_q <= current_q.pair;
    term_knot_b_q <= current_q.knot_b;
    term_region_q <= current_q.region;
    term_pivot_knot_q <= current_q.pivot_knot;
    term_pivot_enable_q <= current_q.pivot_enable;
  end

  // ADDRESS STAGE
  // Bank and word of every operand, the output and the pivot. No cycle of the program reads two
  // elements of one bank, so each bank takes at most one word.
  typedef struct packed {
    logic [3:0] bank;
    logic [7:0] word;
  } access_t;

  function automatic access_t locate(reference_t reference, logic [3:0] joint, logic slot);
    access_t access;
    location_t location;
    location = element_location(reference.object, reference.row, reference.column);
    access.bank = location.bank;
    access.word = element_word(reference.object, location.offset, slot,
                               element_index(reference.object, joint, reference.joint));
    return access;
  endfunction

  access_t operand_a [POSITIONS];
  access_t operand_b [POSITIONS];
  access_t destination [POSITIONS];
  access_t pivot_access;
  logic [SWEEP_BANKS-1:0] read_next;
  logic [7:0] read_addr_next [SWEEP_BANKS];
  logic [SWEEP_BANKS-1:0] read_conflict;

  always_comb begin
    logic slot;
    slot = term_pair_q[0];
    for (int position = 0; position < POSITIONS; position++) begin
      operand_a[position] = locate(term_a_q[position], term_joint_q, slot);
      operand_b[position] = locate(term_b_q[position], term_joint_q, slot);
      case (term_b_q[position].kind)
        REF_ONE: operand_b[position].bank = SOURCE_ONE;
        REF_RECIP: operand_b[position].bank = SOURCE_RECIP;
        default: begin
        end
      endcase
      destination[position] = locate(term_out_q[position], term_joint_q, slot);
      if (term_out_q[position].kind == REF_RESULT) begin
        destination[position].bank = BANK_RESULTS;
        destination[position].word = {1'b0, term_region_q, term_pair_q, 1'b0, term_joint_q[2:0]};
      end
    end
    pivot_access = locate(stored(OBJECT_INERTIA, 3'd2, 3'd2, JOINT_PREVIOUS), term_joint_q, slot);
  end

  always_comb begin
    for (int bank = 0; bank < SWEEP_BANKS; bank++) begin
      logic [3:0] code;
      logic [4:0] hits;
      access_t candidates [5];
      code = 4'(bank + 1);
      candidates = '{operand_a[0], operand_b[0], operand_a[1], operand_b[1], pivot_access};
      hits = {term_pivot_q,
              term_active_q[1] && term_b_q[1].kind == REF_STORED,
              term_active_q[1],
              term_active_q[0] && term_b_q[0].kind == REF_STORED,
              term_active_q[0]};
      read_next[bank] = 1'b0;
      read_addr_next[bank] = '0;
      read_conflict[bank] = 1'b0;
      for (int source = 0; source < 5; source++) begin
        if (hits[source] && candidates[source].bank == code) begin
          if (read_next[bank] && read_addr_next[bank] != candidates[source].word) begin
            read_conflict[bank] = 1'b1;
          end
          read_next[bank] = 1'b1;
          read_addr_next[bank] = candidates[source].word;
        end
      end
    end
  end

  // REQUEST STAGE
  // The bank requests leave here, two edges before the macro samples them. The lane controls
  // travel on to edge 1, where they meet the read data.
  typedef struct packed {
    logic       active;
    logic       first;
    logic       last;
    logic       negate;
    logic [3:0] a_bank;
    logic [3:0] b_source;
    logic [3:0] out_bank;
    logic [7:0] out_word;
  } control_t;

  control_t control_next [POSITIONS];
  control_t control_q [3][POSITIONS];
  logic [2:0] valid_line_q;
  logic [2:0] knot_b_line_q;
  logic [2:0] pivot_line_q;
  logic [2:0] pivot_knot_line_q;
  logic [2:0] pivot_enable_line_q;

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      control_next[position].active = term_active_q[position];
      control_next[position].first = term_first_q[position];
      control_next[position].last = term_last_q[position];
      control_next[position].negate = term_negate_q[position];
      control_next[position].a_bank = operand_a[position].bank;
      control_next[position].b_source = operand_b[position].bank;
      control_next[position].out_bank = destination[position].bank;
      control_next[position].out_word = destination[position].word;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_req <= '0;
      valid_line_q <= 3'b000;
      pivot_line_q <= 3'b000;
    end else begin
      read_req <= read_next;
      valid_line_q <= {valid_line_q[1:0], term_valid_q};
      pivot_line_q <= {pivot_line_q[1:0], term_pivot_q};
    end
  end

  always_ff @(posedge gated_clk) begin
    read_addr <= read_addr_next;
    control_q[0] <= control_next;
    control_q[1] <= control_q[0];
    control_q[2] <= control_q[1];
    knot_b_line_q <= {knot_b_line_q[1:0], term_knot_b_q};
    pivot_knot_line_q <= {pivot_knot_line_q[1:0], term_pivot_knot_q};
    pivot_enable_line_q <= {pivot_enable_line_q[1:0], term_pivot_enable_q};
  end

  // OPERAND SELECTS AND LANE CONTROLS
  // Registered at edge 1, one copy a lane, so that each select is a register next to its lane.
  control_t lane_control [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_control[lane] = control_q[2][lane % POSITIONS];
      lane_control[lane].active = control_q[2][lane % POSITIONS].active && valid_line_q[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      op_valid <= '0;
      recip_valid <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        sel_a[lane] <= '0;
        sel_b[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        op_valid[lane] <= lane_control[lane].active;
        for (int bank = 0; bank < SWEEP_BANKS; bank++) begin
          sel_a[lane][bank] <= lane_control[lane].active && lane_control[lane].a_bank == 4'(bank + 1);
        end
        for (int vector_bank = 0; vector_bank < 4; vector_bank++) begin
          sel_b[lane][vector_bank] <= lane_control[lane].active
                                   && lane_control[lane].b_source == 4'(BANK_V0 + vector_bank);
        end
        sel_b[lane][4] <= lane_control[lane].active && lane_control[lane].b_source == SOURCE_ONE;
        sel_b[lane][5] <= lane_control[lane].active && lane_control[lane].b_source == SOURCE_RECIP;
      end
      recip_valid <= pivot_line_q[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      op_first[lane] <= lane_control[lane].first;
      op_last[lane] <= lane_control[lane].last;
      op_negate[lane] <= lane_control[lane].negate;
      op_write[lane] <= (lane < POSITIONS) || knot_b_line_q[2];
      op_bank[lane] <= lane_control[lane].out_bank;
      op_word[lane] <= lane_control[lane].out_word;
    end
    recip_knot <= pivot_knot_line_q[2];
    recip_flag_enable <= pivot_enable_line_q[2];
  end

  // CLOCK ENABLE
  assign clock_enable = rst || walking_q || fifo_valid_q[0] || current_valid_q || term_valid_q || term_pivot_q
                     || valid_line_q != 3'b000 || pivot_line_q != 3'b000 || op_valid != '0 || recip_valid
                     || read_req != '0 || drain_q != 5'd0 || region_done != 2'b00 || hz_valid || hz_take
                     || build_done;

  // ASSERTIONS
  // No cycle of the program reads two words of one bank.
  one_word_a_bank: assert property (@(posedge clk) disable iff (rst) read_conflict == '0);

  // Every lane of the pivot's knot loads its reciprocal register exactly RECIP_LATENCY edges after
  // the macro samples the pivot's address, the edge that loads pivot_line_q[2]. recip_loaded is
  // registered at the load edge. A reset inside those 16 edges clears the reciprocal unit, so such
  // a pivot is not checked.
  recip_load_on_time: assert property (@(posedge clk) disable iff (rst)
    !$past(pivot_line_q[2], RECIP_LATENCY)
    || $past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4)
    || $past(rst, 5) || $past(rst, 6) || $past(rst, 7) || $past(rst, 8)
    || $past(rst, 9) || $past(rst, 10) || $past(rst, 11) || $past(rst, 12)
    || $past(rst, 13) || $past(rst, 14) || $past(rst, 15) || $past(rst, 16)
    || recip_loaded == ($past(pivot_knot_line_q[2], RECIP_LATENCY) ? 4'b1100 : 4'b0011));
  recip_load_expected: assert property (@(posedge clk) disable iff (rst)
    recip_loaded == '0 || $past(pivot_line_q[2], RECIP_LATENCY));

endmodule
