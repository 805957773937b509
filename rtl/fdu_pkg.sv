// Shared types of the sweep machine: instruction fields and operand sources.
package fdu_pkg;

  localparam int VALUE_BITS = 24;
  localparam int ACC_BITS = 40;
  localparam logic [23:0] VALUE_ONE = 24'h008000;
  localparam logic [23:0] VALUE_MARKER = 24'h800000;
  localparam logic [23:0] RECIP_MAX = 24'h7FFFFF;

  // SLOT OFFSETS
  localparam logic [7:0] LA_SLOT_OFFSET = 8'h80;
  localparam logic [7:0] LX_SLOT_OFFSET = 8'h60;
  localparam logic [9:0] V_SLOT_OFFSET = 10'h180;

  typedef enum logic [1:0] {
    OP_NOP = 2'd0,
    OP_DOT = 2'd1,
    OP_RECIP = 2'd2,
    OP_END = 2'd3
  } op_t;

  typedef enum logic [2:0] {
    A_ONE = 3'd0,
    A_UNIT = 3'd1,
    A_LROW_LA = 3'd2,
    A_LROW_LX = 3'd3,
    A_VEC = 3'd4,
    A_MEL_LA = 3'd5,
    A_MEL_LX = 3'd6,
    A_LOCAL = 3'd7
  } a_source_t;

  typedef enum logic [2:0] {
    B_ONE = 3'd0,
    B_VEC = 3'd1,
    B_MEL_LA = 3'd2,
    B_MEL_LX = 3'd3,
    B_RECIP = 3'd4
  } b_source_t;

  // base + slot * offset + joint * jstride + term * kstep + column * cstep
  typedef struct packed {
    logic [9:0] base;
    logic slot;
    logic [3:0] jstride;
    logic kstep;
    logic [3:0] cstep;
    logic [2:0] row;  // MEL row, UNIT index, LOCAL table
  } address_t;

  typedef struct packed {
    op_t op;
    logic [7:0] wait_cycles;
    logic [3:0] nout;
    logic [3:0] ncol;
    logic [3:0] nterm;
    logic skip_last;
    logic pre;
    a_source_t pre_a;
    address_t pre_a_addr;
    b_source_t pre_b;
    address_t pre_b_addr;
    a_source_t a;
    address_t a_addr;
    b_source_t b;
    address_t b_addr;
    logic neg;
    logic capt;
    logic wla;
    address_t la_addr;
    logic wv;
    address_t v_addr;
    logic wres;
  } instruction_t;

endpackage
