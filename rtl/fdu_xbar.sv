// Operand crossbar from the bank read-data registers to the lanes, and writeback merge into the banks.
module fdu_xbar
  import fdu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic [LANES-1:0] la_read,
  input  logic [7:0] la_read_addr [LANES],
  input  logic [LANES-1:0] lx_read,
  input  logic [7:0] lx_read_addr [LANES],
  input  logic [1:0] v_read,
  input  logic [7:0] v_read_addr [2],
  input  logic read_hold,

  input  logic [1:0] sel_a_la,
  input  logic [1:0] sel_a_lx,
  input  logic [LANES-1:0] sel_a_one,
  input  logic [4*LANES+3:0] sel_a_bcast,
  input  logic [4*LANES+3:0] sel_b_bcast,
  input  logic sel_b_one,

  input  logic [47:0] la_rdata [LANES],
  input  logic [47:0] lx_rdata [LANES],
  input  logic [47:0] v_rdata [2],

  output logic [23:0] op_a [LANES],
  output logic [23:0] op_b,
  output logic [23:0] recip_value,

  input  logic [LANES-1:0] wb_valid,
  input  logic [23:0] wb_value [LANES],
  input  logic [LANES-1:0] wb_sat,

  input  logic dest_la,
  input  logic [7:0] dest_la_addr,
  input  logic dest_la_half,
  input  logic [7:0] dest_v_addr [2],
  input  logic [3:0] dest_v_select [LANES],
  input  logic [1:0] dest_v_half [2],
  input  logic dest_res,
  input  logic [7:0] dest_res_addr,

  output logic sat_flag,

  output logic [LANES-1:0] la_p_req,
  output logic [LANES-1:0] la_p_we,
  output logic [7:0] la_p_addr [LANES],
  output logic [47:0] la_p_wdata [LANES],
  output logic [1:0] la_p_half [LANES],

  output logic [LANES-1:0] lx_p_req,
  output logic [LANES-1:0] lx_p_we,
  output logic [7:0] lx_p_addr [LANES],
  output logic [47:0] lx_p_wdata [LANES],
  output logic [1:0] lx_p_half [LANES],

  output logic [1:0] v_p_req,
  output logic [1:0] v_p_we,
  output logic [7:0] v_p_addr [2],
  output logic [47:0] v_p_wdata [2],
  output logic [1:0] v_p_half [2],

  output logic res_a_req,
  output logic [7:0] res_a_addr,
  output logic [23:0] res_a_wdata
);

  localparam int BANKS = 2 * LANES + 2;
  localparam int HALVES = 2 * BANKS;

  logic [23:0] bank_half [HALVES];
  logic [23:0] broadcast_a;
  logic [23:0] broadcast_b;
  logic [LANES-1:0] la_write;
  logic [1:0] v_write;
  logic [1:0] v_hit [2][LANES];

  // BANK HALVES
  // Numbered 2 * bank + half, banks LA0 .. LA(L-1), LX0 .. LX(L-1), V0, V1.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      bank_half[2*lane] = la_rdata[lane][23:0];
      bank_half[2*lane+1] = la_rdata[lane][47:24];
      bank_half[2*(LANES+lane)] = lx_rdata[lane][23:0];
      bank_half[2*(LANES+lane)+1] = lx_rdata[lane][47:24];
    end
    for (int bank = 0; bank < 2; bank++) begin
      bank_half[2*(2*LANES+bank)] = v_rdata[bank][23:0];
      bank_half[2*(2*LANES+bank)+1] = v_rdata[bank][47:24];
    end
  end

  // OPERAND MUXES
  // The selects are one-hot registers, so each operand is one AND-OR level over its sources.
  always_comb begin
    broadcast_a = 24'd0;
    broadcast_b = 24'd0;
    for (int half = 0; half < HALVES; half++) begin
      broadcast_a = broadcast_a | (bank_half[half] & {24{sel_a_bcast[half]}});
      broadcast_b = broadcast_b | (bank_half[half] & {24{sel_b_bcast[half]}});
    end

    for (int lane = 0; lane < LANES; lane++) begin
      op_a[lane] = broadcast_a
        | (la_rdata[lane][23:0] & {24{sel_a_la[0]}})
        | (la_rdata[lane][47:24] & {24{sel_a_la[1]}})
        | (lx_rdata[lane][23:0] & {24{sel_a_lx[0]}})
        | (lx_rdata[lane][47:24] & {24{sel_a_lx[1]}})
        | (VALUE_ONE & {24{sel_a_one[lane]}});
    end

    op_b = broadcast_b | (VALUE_ONE & {24{sel_b_one}});
    recip_value = broadcast_a;
  end

  // LA BANKS
  // Each lane writes its own bank, one half. A read that meets a write is a held term, which
  // the sequencer presents again in the next cycle, so the write takes the port.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      la_write[lane] = wb_valid[lane] && dest_la;
      la_p_req[lane] = la_read[lane] || la_write[lane];
      la_p_we[lane] = la_write[lane];
      la_p_addr[lane] = la_write[lane] ? dest_la_addr : la_read_addr[lane];
      la_p_wdata[lane] = {wb_value[lane], wb_value[lane]};
      la_p_half[lane] = {la_write[lane] && dest_la_half, la_write[lane] && !dest_la_half};
    end
  end

  // LX BANKS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lx_p_req[lane] = lx_read[lane];
      lx_p_we[lane] = 1'b0;
      lx_p_addr[lane] = lx_read_addr[lane];
      lx_p_wdata[lane] = 48'd0;
      lx_p_half[lane] = 2'b00;
    end
  end

  // V BANKS
  // The lanes of a round are merged into at most one word per bank. The sequencer registers
  // the selects already qualified by the lanes' writeback, so no lane flag enters this logic.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      v_p_half[bank] = dest_v_half[bank];
      v_p_wdata[bank] = 48'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int half = 0; half < 2; half++) begin
          v_hit[bank][lane][half] = dest_v_select[lane][2*bank+half];
          v_p_wdata[bank][24*half +: 24] = v_p_wdata[bank][24*half +: 24] | (wb_value[lane] & {24{v_hit[bank][lane][half]}});
        end
      end
      v_write[bank] = dest_v_half[bank] != 2'b00;
      v_p_req[bank] = v_read[bank] || v_write[bank];
      v_p_we[bank] = v_write[bank];
      v_p_addr[bank] = v_write[bank] ? dest_v_addr[bank] : v_read_addr[bank];
    end
  end

  // RESULTS AND FLAGS
  assign res_a_req = wb_valid[0] && dest_res;
  assign res_a_addr = dest_res_addr;
  assign res_a_wdata = wb_value[0];
  assign sat_flag = (wb_valid & wb_sat) != '0;

  // ASSERTIONS
  la_read_write_apart: assert property (@(posedge clk) disable iff (rst) read_hold || (la_read & la_write) == '0);
  v_read_write_apart: assert property (@(posedge clk) disable iff (rst) read_hold || (v_read & v_write) == 2'b00);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_v_select_check
    v_select_with_writeback: assert property (@(posedge clk) disable iff (rst) dest_v_select[lane] == 4'd0 || wb_valid[lane]);
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_v_half_check
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [LANES-1:0] writers;
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign writers[lane] = v_hit[bank][lane][half];
      end
      v_half_single_writer: assert property (@(posedge clk) disable iff (rst) $countones(writers) <= 1);
      v_half_matches_selects: assert property (@(posedge clk) disable iff (rst) dest_v_half[bank][half] == (writers != '0));
    end
  end

endmodule
