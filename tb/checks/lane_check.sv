// Lane check: operand and reciprocal registers against the reference model's trace.
module lane_check #(
  parameter int LANE = 0
) (
  input logic term_valid,
  input logic [23:0] operand_a,
  input logic [23:0] operand_b,
  input logic recip_load,
  input logic [23:0] recip_value
);

  timeunit 1ns;
  timeprecision 1ps;

  import lane_check_pkg::*;

  localparam int KNOT = LANE / 2;
  localparam int OPERANDS_MAX = 65536;
  localparam int RECIPROCALS_MAX = 4096;

  // MODEL TRACES OF THE SEGMENT
  // Operand line: flags (A known, B known, order free), lane, operand A, operand B.
  // Reciprocal line: knot in bit 24, value known in bit 25, value.
  logic [55:0] operand_trace [OPERANDS_MAX + 1];
  logic [27:0] recip_trace [RECIPROCALS_MAX + 1];
  int operand_count;
  int recip_count;
  bit operands_traced;
  int loaded_segment = -1;
  int operand_next;
  int recip_next;

  // RUN STATE
  int edges;
  int reset_low_edge;
  bit quiet;
  int pivot_next;
  bit term_before;
  bit recip_before;
  logic [23:0] operand_a_before;
  logic [23:0] operand_b_before;
  int terms;
  int terms_compared;
  int reciprocals;

  task automatic load_traces(input int segment);
    string recip_file;
    string operand_file;
    // A run that repeats one case reads the traces of segment 0 again at every segment
    recip_file = case_file("recip", lecco_fdu_tb.repeat_case ? 0 : segment);
    operand_file = case_file("operands", lecco_fdu_tb.repeat_case ? 0 : segment);
    loaded_segment = segment;
    recip_count = 0;
    operand_count = 0;
    recip_next = 1;
    operand_next = 1;
    if (!file_exists(recip_file)) begin
      $error("reciprocal trace %s missing", recip_file);
      return;
    end
    $readmemh(recip_file, recip_trace);
    recip_count = int'(recip_trace[0]);
    if (recip_count > RECIPROCALS_MAX) begin
      $error("%s holds %0d reciprocals, more than %0d", recip_file, recip_count, RECIPROCALS_MAX);
    end

    // Runs with large horizons have no operand trace, and only the hold rule is checked there.
    operands_traced = file_exists(operand_file);
    if (operands_traced) begin
      $readmemh(operand_file, operand_trace);
      operand_count = int'(operand_trace[0]);
      if (operand_count > OPERANDS_MAX) begin
        $error("%s holds %0d terms, more than %0d", operand_file, operand_count, OPERANDS_MAX);
      end
    end
  endtask

  function automatic bit lane_entry(input int index);
    return int'(operand_trace[index][51:48]) == LANE;
  endfunction

  function automatic bit recip_entry(input int index);
    return int'(recip_trace[index][24]) == KNOT;
  endfunction

  // OPERAND REGISTERS AFTER A TERM
  task automatic check_term();
    logic [3:0] flags;
    logic [23:0] expected_a;
    logic [23:0] expected_b;
    bit direct;
    bit swapped;
    string unknown_a;
    string unknown_b;
    terms++;
    if (!operands_traced) begin
      return;
    end
    while (operand_next <= operand_count && !lane_entry(operand_next)) begin
      operand_next++;
    end
    if (operand_next > operand_count) begin
      $error("term %0d of lane %0d is beyond the model's trace", terms, LANE);
      return;
    end
    flags = operand_trace[operand_next][55:52];
    expected_a = operand_trace[operand_next][47:24];
    expected_b = operand_trace[operand_next][23:0];
    direct = (!flags[0] || operand_a === expected_a) && (!flags[1] || operand_b === expected_b);
    swapped = flags[2] && (!flags[0] || operand_b === expected_a) && (!flags[1] || operand_a === expected_b);
    if (!direct && !swapped) begin
      unknown_a = flags[0] ? "" : " (unknown)";
      unknown_b = flags[1] ? "" : " (unknown)";
      $error("term %0d of lane %0d loaded A=%06h B=%06h, model A=%06h%s B=%06h%s", terms, LANE, operand_a,
             operand_b, expected_a, unknown_a, expected_b, unknown_b);
    end
    terms_compared++;
    operand_next++;
  endtask

  // RECIPROCAL REGISTER AFTER A LOAD
  task automatic check_reciprocal();
    reciprocals++;
    while (recip_next <= recip_count && !recip_entry(recip_next)) begin
      recip_next++;
    end
    if (recip_next > recip_count) begin
      $error("reciprocal load %0d of lane %0d is beyond the model's pivots of knot %0d", reciprocals,
             LANE, KNOT);
      return;
    end
    if (recip_trace[recip_next][25] && recip_value !== recip_trace[recip_next][23:0]) begin
      $error("reciprocal load %0d of lane %0d is %06h, model %06h", reciprocals, LANE, recip_value,
             recip_trace[recip_next][23:0]);
    end
    recip_next++;
  endtask

  always @(posedge lecco_fdu_tb.clk) begin
    edges++;
  end

  // Sampled at the falling edge: register values are those after the last rising edge, controls
  // those that the next rising edge acts on.
  always @(negedge lecco_fdu_tb.clk) begin
    if (lecco_fdu_tb.rst_n !== 1'b1) begin
      reset_low_edge = edges;
    end
    quiet = edges - reset_low_edge <= RESET_RELEASE_EDGES;
    if (lecco_fdu_tb.segment >= 0 && lecco_fdu_tb.segment != loaded_segment) begin
      load_traces(lecco_fdu_tb.segment);
    end

    if (quiet) begin
      // a reset clears the pivots in flight
      pivot_next = load_edge[KNOT].size();
    end else begin
      if (term_before) begin
        check_term();
      end else if (operand_a !== operand_a_before || operand_b !== operand_b_before) begin
        $error("operand registers of lane %0d changed without a term: A %06h to %06h, B %06h to %06h",
               LANE, operand_a_before, operand_a, operand_b_before, operand_b);
      end

      if (pivot_next < load_edge[KNOT].size() && load_edge[KNOT][pivot_next] == edges) begin
        pivot_next++;
        if (recip_before) begin
          check_reciprocal();
        end else begin
          $error("lane %0d did not load its reciprocal 16 edges after the pivot read", LANE);
        end
      end else if (recip_before) begin
        $error("lane %0d loaded its reciprocal without a pivot read of knot %0d 16 edges before", LANE,
               KNOT);
      end
    end

    term_before = term_valid;
    recip_before = recip_load;
    operand_a_before = operand_a;
    operand_b_before = operand_b;
  end

  // WHOLE TRACE AT THE END OF A PASSING RUN
  final begin
    if (lecco_fdu_tb.errors == 0 && lecco_fdu_tb.phase == lecco_fdu_tb.PHASE_TAIL) begin
      while (operand_next <= operand_count && !lane_entry(operand_next)) begin
        operand_next++;
      end
      while (recip_next <= recip_count && !recip_entry(recip_next)) begin
        recip_next++;
      end
      if (operands_traced && operand_next <= operand_count) begin
        $error("lane %0d ran %0d terms, fewer than the model's", LANE, terms);
      end
      if (recip_next <= recip_count) begin
        $error("lane %0d loaded %0d reciprocals, fewer than the model's", LANE, reciprocals);
      end
    end
    $display("%m: lane %0d: %0d terms, %0d compared with the model; %0d reciprocal loads", LANE, terms,
             terms_compared, reciprocals);
  end

endmodule
