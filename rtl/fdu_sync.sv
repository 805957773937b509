// Two-flop synchronizer for the asynchronous reset input.
module fdu_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q[0] <= d;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_q[stage] <= stage_q[stage-1];
    end
  end

  assign q = stage_q[STAGES-1];

endmodule
