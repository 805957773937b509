// Shared constants of the sweep machine: banks, stored objects and their memory map.
package fdu_pkg;

  localparam logic [23:0] VALUE_ONE = 24'h008000;
  localparam logic [23:0] VALUE_MARKER = 24'h800000;
  localparam logic [23:0] RECIP_MAX = 24'h7FFFFF;

  // BANK CODES
  // Codes 0 to 9 are the bank numbers of the configuration space
  localparam logic [3:0] BANK_M = 4'd0;
  localparam logic [3:0] BANK_T0 = 4'd1;
  localparam logic [3:0] BANK_T1 = 4'd2;
  localparam logic [3:0] BANK_N0 = 4'd3;
  localparam logic [3:0] BANK_N1 = 4'd4;
  localparam logic [3:0] BANK_N2 = 4'd5;
  localparam logic [3:0] BANK_V0 = 4'd6;
  localparam logic [3:0] BANK_V1 = 4'd7;
  localparam logic [3:0] BANK_V2 = 4'd8;
  localparam logic [3:0] BANK_V3 = 4'd9;
  localparam logic [3:0] BANK_RESULTS = 4'd10;
  localparam logic [3:0] SOURCE_ONE = 4'd11;
  localparam logic [3:0] SOURCE_RECIP = 4'd12;
  localparam logic [3:0] BANK_NONE = 4'd15;

  localparam int CONFIG_BANKS = 10;

  // The sweep reads banks T0 to V3, index = code - 1
  localparam int SWEEP_BANKS = 9;
  // The lanes write banks N0 to V3, index = code - 3
  localparam int LANE_BANKS = 7;

  // PROGRAM ROM FIELDS
  localparam logic [1:0] OP_NOP = 2'd0;
  localparam logic [1:0] OP_DOT = 2'd1;
  localparam logic [1:0] OP_PIVOT = 2'd2;
  localparam logic [1:0] OP_END = 2'd3;

  localparam logic [1:0] ROLE_OUTWARD = 2'd0;
  localparam logic [1:0] ROLE_ACCEL = 2'd1;
  localparam logic [1:0] ROLE_INWARD = 2'd2;

  // Primitive numbers as the program generator assigns them, in order of first use in the ROM
  localparam logic [4:0] PRIMITIVE_VELOCITY = 5'd0;
  localparam logic [4:0] PRIMITIVE_ACCELERATION = 5'd1;
  localparam logic [4:0] PRIMITIVE_BIAS = 5'd2;
  localparam logic [4:0] PRIMITIVE_VELOCITY_PRODUCT = 5'd3;
  localparam logic [4:0] PRIMITIVE_MOMENTUM = 5'd4;
  localparam logic [4:0] PRIMITIVE_JOINT_ACCELERATION = 5'd5;
  localparam logic [4:0] PRIMITIVE_REDUCED_INERTIA = 5'd6;
  localparam logic [4:0] PRIMITIVE_UPDATE_BIAS = 5'd7;
  localparam logic [4:0] PRIMITIVE_P = 5'd8;
  localparam logic [4:0] PRIMITIVE_G = 5'd9;
  localparam logic [4:0] PRIMITIVE_H = 5'd10;
  localparam logic [4:0] PRIMITIVE_TORQUE_TERM = 5'd11;
  localparam logic [4:0] PRIMITIVE_UPDATE_TOP_LEFT = 5'd12;
  localparam logic [4:0] PRIMITIVE_PIVOT = 5'd13;
  localparam logic [4:0] PRIMITIVE_UPDATE_BOTTOM_RIGHT = 5'd14;
  localparam logic [4:0] PRIMITIVE_UPDATE_TOP_RIGHT = 5'd15;
  localparam logic [4:0] PRIMITIVE_PROJECTED = 5'd16;
  localparam logic [4:0] PRIMITIVE_REDUCED_BIAS = 5'd17;

  // STORED OBJECTS
  localparam logic [3:0] OBJECT_TRANSFORM = 4'd0;          // E in rows 0-2, B in rows 3-5
  localparam logic [3:0] OBJECT_INERTIA = 4'd1;            // IA, symmetric
  localparam logic [3:0] OBJECT_RATE_TORQUE = 4'd2;        // qd in row 0, tau in row 1
  localparam logic [3:0] OBJECT_VELOCITY_PRODUCT = 4'd3;   // c
  localparam logic [3:0] OBJECT_BIAS = 4'd4;               // pA
  localparam logic [3:0] OBJECT_PROJECTED = 4'd5;          // W
  localparam logic [3:0] OBJECT_TORQUE_TERM = 4'd6;        // R u
  localparam logic [3:0] OBJECT_VELOCITY = 4'd7;           // v, index 0 the base vector
  localparam logic [3:0] OBJECT_MOMENTUM = 4'd8;           // h
  localparam logic [3:0] OBJECT_REDUCED_INERTIA = 4'd9;    // Ia, symmetric
  localparam logic [3:0] OBJECT_REDUCED_BIAS = 4'd10;      // pa
  localparam logic [3:0] OBJECT_P = 4'd11;
  localparam logic [3:0] OBJECT_G = 4'd12;
  localparam logic [3:0] OBJECT_H = 4'd13;
  localparam logic [3:0] OBJECT_ACCELERATION = 4'd14;      // a, index 0 the base acceleration
  localparam logic [3:0] OBJECT_ACCELERATION_Z = 4'd15;    // a'[2]

  // OPERAND REFERENCES
  localparam logic [2:0] REF_STORED = 3'd1;
  localparam logic [2:0] REF_ONE = 3'd2;
  localparam logic [2:0] REF_RECIP = 3'd3;
  localparam logic [2:0] REF_RESULT = 3'd4;

  // An element of a stored object at joint j + joint
  typedef struct packed {
    logic [2:0] kind;
    logic [3:0] object;
    logic [2:0] row;
    logic [2:0] column;
    logic [1:0] joint;
  } reference_t;

  localparam logic [1:0] JOINT_PREVIOUS = 2'b11;
  localparam logic [1:0] JOINT_SAME = 2'b00;
  localparam logic [1:0] JOINT_NEXT = 2'b01;

  typedef struct packed {
    logic [3:0] bank;
    logic [3:0] offset;
  } location_t;

  function automatic location_t place(logic [3:0] bank, int offset);
    location_t location;
    location.bank = bank;
    location.offset = 4'(offset);
    return location;
  endfunction

  // MEMORY MAP
  // Bank and offset of every element, as in the specification's memory map. Symmetric objects
  // keep the upper triangle.
  function automatic location_t element_location(logic [3:0] object, logic [2:0] row, logic [2:0] column);
    logic [2:0] low;
    logic [2:0] high;
    location_t location;
    low = (row < column) ? row : column;
    high = (row < column) ? column : row;
    location = place(BANK_NONE, 0);
    case (object)
      OBJECT_TRANSFORM: begin
        case ({row, column})
          {3'd0, 3'd0}: location = place(BANK_T0, 0);
          {3'd0, 3'd2}: location = place(BANK_T0, 1);
          {3'd1, 3'd1}: location = place(BANK_T0, 2);
          {3'd2, 3'd0}: location = place(BANK_T0, 3);
          {3'd2, 3'd2}: location = place(BANK_T0, 4);
          {3'd3, 3'd1}: location = place(BANK_T0, 5);
          {3'd4, 3'd0}: location = place(BANK_T0, 6);
          {3'd4, 3'd2}: location = place(BANK_T0, 7);
          {3'd5, 3'd1}: location = place(BANK_T0, 8);
          {3'd0, 3'd1}: location = place(BANK_T1, 0);
          {3'd1, 3'd0}: location = place(BANK_T1, 1);
          {3'd1, 3'd2}: location = place(BANK_T1, 2);
          {3'd2, 3'd1}: location = place(BANK_T1, 3);
          {3'd3, 3'd0}: location = place(BANK_T1, 4);
          {3'd3, 3'd2}: location = place(BANK_T1, 5);
          {3'd4, 3'd1}: location = place(BANK_T1, 6);
          {3'd5, 3'd0}: location = place(BANK_T1, 7);
          {3'd5, 3'd2}: location = place(BANK_T1, 8);
          default: location = place(BANK_NONE, 0);
        endcase
      end
      OBJECT_INERTIA: begin
        case ({low, high})
          {3'd0, 3'd3}: location = place(BANK_N0, 0);
          {3'd1, 3'd1}: location = place(BANK_N0, 1);
          {3'd1, 3'd4}: location = place(BANK_N0, 2);
          {3'd1, 3'd5}: location = place(BANK_N0, 3);
          {3'd2, 3'd2}: location = place(BANK_N0, 4);
          {3'd3, 3'd5}: location = place(BANK_N0, 5);
          {3'd4, 3'd4}: location = place(BANK_N0, 6);
          {3'd0, 3'd0}: location = place(BANK_N1, 0);
          {3'd0, 3'd5}: location = place(BANK_N1, 1);
          {3'd1, 3'd2}: location = place(BANK_N1, 2);
          {3'd1, 3'd3}: location = place(BANK_N1, 3);
          {3'd2, 3'd4}: location = place(BANK_N1, 4);
          {3'd2, 3'd5}: location = place(BANK_N1, 5);
          {3'd3, 3'd4}: location = place(BANK_N1, 6);
          {3'd0, 3'd1}: location = place(BANK_N2, 0);
          {3'd0, 3'd2}: location = place(BANK_N2, 1);
          {3'd0, 3'd4}: location = place(BANK_N2, 2);
          {3'd2, 3'd3}: location = place(BANK_N2, 3);
          {3'd3, 3'd3}: location = place(BANK_N2, 4);
          {3'd4, 3'd5}: location = place(BANK_N2, 5);
          {3'd5, 3'd5}: location = place(BANK_N2, 6);
          default: location = place(BANK_NONE, 0);
        endcase
      end
      OBJECT_RATE_TORQUE: location = (row == 3'd0) ? place(BANK_V0, 0) : place(BANK_V2, 0);
      OBJECT_VELOCITY_PRODUCT: begin
        case (row)
          3'd4: location = place(BANK_V0, 0);
          3'd1: location = place(BANK_V1, 0);
          3'd3: location = place(BANK_V2, 0);
          3'd0: location = place(BANK_V3, 0);
          default: location = place(BANK_NONE, 0);
        endcase
      end
      OBJECT_BIAS: begin
        case (row)
          3'd1: location = place(BANK_V0, 0);
          3'd5: location = place(BANK_V0, 1);
          3'd2: location = place(BANK_V1, 0);
          3'd3: location = place(BANK_V2, 0);
          3'd0: location = place(BANK_V3, 0);
          3'd4: location = place(BANK_V3, 1);
          default: location = place(BANK_NONE, 0);
        endcase
      end
      OBJECT_PROJECTED: begin
        case (row)
          3'd4: location = place(BANK_V0, 0);
          3'd0: location = place(BANK_V1, 0);
          3'd5: location = place(BANK_V1, 1);
          3'd3: location = place(BANK_V2, 0);
          3'd1: location = place(BANK_V3, 0);
          default: location = place(BANK_NONE, 0);
        endcase
      end
      OBJECT_TORQUE_TERM: location = place(BANK_V2, 0);
      OBJECT_VELOCITY: begin
        case (row)
          3'd2: location = place(BANK_V0, 0);
          3'd0: location = place(BANK_V1, 0);
          3'd3: location = place(BANK_V1, 1);
          3'd1: location = place(BANK_V2, 0);
          3'd5: location = place(BANK_V2, 1);
          3'd4: location = place(BANK_V3, 0);
          default: location = place(BANK_NONE, 0);
        endcase
      end
      OBJECT_MOMENTUM: begin
        case (row)
          3'd5: location = place(BANK_V0, 0);
          3'd0: location = place(BANK_V1, 0);
          3'd3: location = place(BANK_V1, 1);
          3'd1: location = place(BANK_V2, 0);
          3'd2: location = place(BANK_V3, 0);
          3'd4: location = place(BANK_V3, 1);
          default: location = place(BANK_NONE, 0);
        endcase
      end
      OBJECT_REDUCED_INERTIA: begin
        case ({low, high})
          {3'd0, 3'd1}: location = place(BANK_V0, 0);
          {3'd0, 3'd5}: location = place(BANK_V0, 1);
          {3'd1, 3'd3}: location = place(BANK_V0, 2);
          {3'd0, 3'd3}: location = place(BANK_V1, 0);
          {3'd3, 3'd4}: location = place(BANK_V1, 1);
          {3'd3, 3'd5}: location = place(BANK_V1, 2);
          {3'd5, 3'd5}: location = place(BANK_V1, 3);
          {3'd0, 3'd0}: location = place(BANK_V2, 0);
          {3'd0, 3'd4}: location = place(BANK_V2, 1);
          {3'd1, 3'd5}: location = place(BANK_V2, 2);
          {3'd4, 3'd4}: location = place(BANK_V2, 3);
          {3'd1, 3'd1}: location = place(BANK_V3, 0);
          {3'd1, 3'd4}: location = place(BANK_V3, 1);
          {3'd3, 3'd3}: location = place(BANK_V3, 2);
          {3'd4, 3'd5}: location = place(BANK_V3, 3);
          default: location = place(BANK_NONE, 0);
        endcase
      end
      OBJECT_REDUCED_BIAS: begin
        case (row)
          3'd4: location = place(BANK_V0, 0);
          3'd0: location = place(BANK_V1, 0);
          3'd5: location = place(BANK_V1, 1);
          3'd1: location = place(BANK_V2, 0);
          3'd3: location = place(BANK_V3, 0);
          default: location = place(BANK_NONE, 0);
        endcase
      end
      OBJECT_P: begin
        case ({row, column})
          {3'd0, 3'd0}: location = place(BANK_V0, 0);
          {3'd1, 3'd1}: location = place(BANK_V0, 1);
          {3'd2, 3'd2}: location = place(BANK_V0, 2);
          {3'd0, 3'd1}: location = place(BANK_V1, 0);
          {3'd1, 3'd2}: location = place(BANK_V1, 1);
          {3'd0, 3'd2}: location = place(BANK_V2, 0);
          {3'd2, 3'd0}: location = place(BANK_V2, 1);
          {3'd1, 3'd0}: location = place(BANK_V3, 0);
          {3'd2, 3'd1}: location = place(BANK_V3, 1);
          default: location = place(BANK_NONE, 0);
        endcase
      end
      OBJECT_G: begin
        case ({row, column})
          {3'd0, 3'd2}: location = place(BANK_V0, 0);
          {3'd1, 3'd1}: location = place(BANK_V0, 1);
          {3'd1, 3'd0}: location = place(BANK_V1, 0);
          {3'd2, 3'd1}: location = place(BANK_V1, 1);
          {3'd0, 3'd0}: location = place(BANK_V2, 0);
          {3'd1, 3'd2}: location = place(BANK_V2, 1);
          {3'd2, 3'd2}: location = place(BANK_V2, 2);
          {3'd0, 3'd1}: location = place(BANK_V3, 0);
          {3'd2, 3'd0}: location = place(BANK_V3, 1);
          default: location = place(BANK_NONE, 0);
        endcase
      end
      OBJECT_H: begin
        case ({row, column})
          {3'd0, 3'd0}: location = place(BANK_V0, 0);
          {3'd1, 3'd1}: location = place(BANK_V0, 1);
          {3'd2, 3'd0}: location = place(BANK_V1, 0);
          {3'd2, 3'd1}: location = place(BANK_V2, 0);
          {3'd0, 3'd1}: location = place(BANK_V3, 0);
          {3'd1, 3'd0}: location = place(BANK_V3, 1);
          default: location = place(BANK_NONE, 0);
        endcase
      end
      OBJECT_ACCELERATION: begin
        case (row)
          3'd0: location = place(BANK_V0, 0);
          3'd5: location = place(BANK_V0, 1);
          3'd1: location = place(BANK_V1, 0);
          3'd4: location = place(BANK_V2, 0);
          3'd2: location = place(BANK_V3, 0);
          3'd3: location = place(BANK_V3, 1);
          default: location = place(BANK_NONE, 0);
        endcase
      end
      default: location = place(BANK_V0, 0);
    endcase
    return location;
  endfunction

  // Base word, stride, slot copies and index shift of each object
  function automatic logic [7:0] object_base(logic [3:0] object);
    case (object)
      OBJECT_TRANSFORM: return 8'd0;
      OBJECT_INERTIA: return 8'd0;
      OBJECT_RATE_TORQUE: return 8'd0;
      OBJECT_VELOCITY_PRODUCT: return 8'd16;
      OBJECT_BIAS: return 8'd32;
      OBJECT_PROJECTED: return 8'd48;
      OBJECT_TORQUE_TERM: return 8'd64;
      OBJECT_VELOCITY: return 8'd72;
      OBJECT_MOMENTUM: return 8'd90;
      OBJECT_REDUCED_INERTIA: return 8'd106;
      OBJECT_REDUCED_BIAS: return 8'd138;
      OBJECT_P: return 8'd154;
      OBJECT_G: return 8'd178;
      OBJECT_H: return 8'd202;
      OBJECT_ACCELERATION: return 8'd218;
      default: return 8'd236;
    endcase
  endfunction

  function automatic logic [3:0] object_stride(logic [3:0] object);
    case (object)
      OBJECT_TRANSFORM: return 4'd9;
      OBJECT_INERTIA: return 4'd7;
      OBJECT_REDUCED_INERTIA: return 4'd4;
      OBJECT_P: return 4'd3;
      OBJECT_G: return 4'd3;
      OBJECT_BIAS: return 4'd2;
      OBJECT_PROJECTED: return 4'd2;
      OBJECT_VELOCITY: return 4'd2;
      OBJECT_MOMENTUM: return 4'd2;
      OBJECT_REDUCED_BIAS: return 4'd2;
      OBJECT_H: return 4'd2;
      OBJECT_ACCELERATION: return 4'd2;
      default: return 4'd1;
    endcase
  endfunction

  function automatic logic object_slotted(logic [3:0] object);
    return object == OBJECT_TRANSFORM || object == OBJECT_INERTIA || object == OBJECT_RATE_TORQUE
        || object == OBJECT_VELOCITY_PRODUCT;
  endfunction

  function automatic logic object_shifted(logic [3:0] object);
    return object == OBJECT_VELOCITY || object == OBJECT_ACCELERATION;
  endfunction

  // Index of an element's joint within its object: joint j plus the reference's offset, plus one
  // for the shifted objects, whose index 0 holds the base vector
  function automatic logic [4:0] element_index(logic [3:0] object, logic [3:0] joint, logic [1:0] offset);
    return 5'(joint) + {{3{offset[1]}}, offset} + (object_shifted(object) ? 5'd1 : 5'd0);
  endfunction

  // Word of an element: base + (slot x indices + index) x stride + offset, where the slotted
  // objects have 8 indices
  function automatic logic [7:0] element_word(logic [3:0] object, logic [3:0] offset, logic slot,
                                              logic [4:0] index);
    logic [4:0] block;
    logic [7:0] scaled;
    block = index + ((object_slotted(object) && slot) ? 5'd8 : 5'd0);
    scaled = 8'(block) * 8'(object_stride(object));
    return object_base(object) + scaled + 8'(offset);
  endfunction

endpackage
