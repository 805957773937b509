// Operand crossbar from the bank read-data registers to the lanes, and lane writeback to the banks.
module fdu_xbar
  import fdu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,

  // OPERANDS
  // Selects are one-hot registers: A over banks T0 to V3, B over V0 to V3, one and the reciprocal
  input  logic [SWEEP_BANKS-1:0] sel_a [LANES],
  input  logic [5:0]  sel_b [LANES],
  input  logic [47:0] bank_rdata [SWEEP_BANKS],
  input  logic [23:0] recip_reg [LANES],
  output logic [23:0] op_a [LANES],
  output logic [23:0] op_b [LANES],

  // WRITEBACK
  input  logic [LANES-1:0] wb_valid,
  input  logic [23:0] wb_value [LANES],
  input  logic [LANES-1:0] wb_sat,
  input  logic [3:0]  wb_bank [LANES],
  input  logic [7:0]  wb_word [LANES],
  output logic        sat_flag,

  // One write bus per lane-written bank, N0 to V3
  output logic [LANE_BANKS-1:0] lane_req,
  output logic [7:0]  lane_addr [LANE_BANKS],
  output logic [47:0] lane_wdata [LANE_BANKS],
  output logic [1:0]  lane_mask [LANE_BANKS],

  // Results, knot A and knot B of one output
  output logic [1:0]  results_req,
  output logic [7:0]  results_addr [2],
  output logic [23:0] results_wdata [2]
);

  localparam int POSITIONS = LANES / 2;

  // OPERAND MUXES
  // Lanes 0 and 1 compute knot A from half 0 of every word, lanes 2 and 3 knot B from half 1.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [23:0] half_value [SWEEP_BANKS];
      for (int bank = 0; bank < SWEEP_BANKS; bank++) begin
        half_value[bank] = (lane >= POSITIONS) ? bank_rdata[bank][47:24] : bank_rdata[bank][23:0];
      end
      op_a[lane] = '0;
      for (int bank = 0; bank < SWEEP_BANKS; bank++) begin
        op_a[lane] = op_a[lane] | (half_value[bank] & {24{sel_a[lane][bank]}});
      end
      op_b[lane] = (VALUE_ONE & {24{sel_b[lane][4]}}) | (recip_reg[lane] & {24{sel_b[lane][5]}});
      for (int vector = 0; vector < 4; vector++) begin
        op_b[lane] = op_b[lane] | (half_value[BANK_V0 - 1 + vector] & {24{sel_b[lane][vector]}});
      end
    end
  end

  // LANE WRITES
  // Both knots of a lane position write one word, knot A in half 0, so the lanes of knot A carry
  // the write and the lanes of knot B the mask of half 1. The select sits here, next to the
  // writeback registers, so that each bank takes one write bus. Two outputs of one cycle can meet
  // on one bank (Ia34 and Ia35 in V1), and the second then waits one cycle in the spill register,
  // which is the edge at which the bank's queue would have written it.
  typedef struct packed {
    logic        valid;
    logic [3:0]  bank;
    logic [7:0]  word;
    logic [47:0] data;
    logic [1:0]  mask;
  } write_t;

  write_t spill_q;
  write_t spill_next;
  write_t candidates [POSITIONS + 1];
  logic [1:0] spill_count;

  always_comb begin
    candidates[0] = spill_q;
    for (int position = 0; position < POSITIONS; position++) begin
      candidates[position + 1].valid = wb_valid[position] && wb_bank[position] != BANK_RESULTS;
      candidates[position + 1].bank = wb_bank[position];
      candidates[position + 1].word = wb_word[position];
      candidates[position + 1].data = {wb_value[position + POSITIONS], wb_value[position]};
      candidates[position + 1].mask = {wb_valid[position + POSITIONS], 1'b1};
    end
    spill_next = '0;
    spill_count = '0;
    for (int bank = 0; bank < LANE_BANKS; bank++) begin
      lane_req[bank] = 1'b0;
      lane_addr[bank] = '0;
      lane_wdata[bank] = '0;
      lane_mask[bank] = '0;
      for (int index = 0; index <= POSITIONS; index++) begin
        if (candidates[index].valid && candidates[index].bank == 4'(BANK_N0 + bank)) begin
          if (!lane_req[bank]) begin
            lane_req[bank] = 1'b1;
            lane_addr[bank] = candidates[index].word;
            lane_wdata[bank] = candidates[index].data;
            lane_mask[bank] = candidates[index].mask;
          end else begin
            spill_next = candidates[index];
            spill_count = spill_count + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_q.valid <= 1'b0;
    end else begin
      spill_q.valid <= spill_next.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_next.valid) begin
      spill_q.bank <= spill_next.bank;
      spill_q.word <= spill_next.word;
      spill_q.data <= spill_next.data;
      spill_q.mask <= spill_next.mask;
    end
  end

  // RESULTS
  // Knot B goes to the word of knot A plus 8, which is the next knot's row.
  always_comb begin
    results_req = '0;
    results_addr[0] = '0;
    results_addr[1] = '0;
    results_wdata[0] = '0;
    results_wdata[1] = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      if (wb_valid[position] && wb_bank[position] == BANK_RESULTS) begin
        results_req = {wb_valid[position + POSITIONS], 1'b1};
        results_addr[0] = wb_word[position];
        results_addr[1] = wb_word[position] | 8'h08;
        results_wdata[0] = wb_value[position];
        results_wdata[1] = wb_value[position + POSITIONS];
      end
    end
  end

  // FLAGS
  assign sat_flag = (wb_valid & wb_sat) != '0;

  // ASSERTIONS
  // At most one write a cycle waits.
  one_spill: assert property (@(posedge clk) disable iff (rst) spill_count <= 2'd1);

  one_result_position: assert property (@(posedge clk) disable iff (rst)
    $countones({wb_valid[0] && wb_bank[0] == BANK_RESULTS, wb_valid[1] && wb_bank[1] == BANK_RESULTS}) <= 1);

  // A knot B output is written only with its knot A output.
  for (genvar position = 0; position < POSITIONS; position++) begin : g_pair_check
    knot_b_with_knot_a: assert property (@(posedge clk) disable iff (rst)
      !wb_valid[position + POSITIONS] || wb_valid[position]);
  end

endmodule
