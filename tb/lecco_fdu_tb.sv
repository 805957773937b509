module lecco_fdu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS FROM THE INTERFACE
  localparam int SERVO_CYCLES = 8448;
  localparam int RESET_EFFECT_EDGE = 5;        // fifth rising edge after rst_n falls
  localparam int RESET_RELEASE_EDGES = 4;      // same chain on release
  localparam int RESET_MIN_CYCLES = 8;
  localparam int RESET_LONG_CYCLES = 37;
  localparam int RESET_START_CYCLES = 16;
  localparam int READY_RISE_CYCLES = 8;
  localparam int STATE_READY_LOW = 3;
  localparam int BACKPRESSURE_CYCLES = 3 * SERVO_CYCLES;

  // RESET IN THE SWEEP
  // Run reset_sweep applies a reset of the minimum length in each cycle from the last state beat
  // of its horizon to the first answer beat, one segment a cycle, and its last segment runs the
  // horizon to the end.
  localparam int SWEEP_RESETS = 500;

  // RUN BOUNDS
  localparam int IN_DEPTH = 16384;
  localparam int OUT_DEPTH = 8192;
  localparam int HORIZON_ALLOWANCE = 2 * SERVO_CYCLES;
  localparam int TAIL_CYCLES = 500;
  localparam int ERRORS_MAX = 10;

  // PACKET TYPES
  localparam logic [1:0] TYPE_STATE = 2'd0;
  localparam logic [1:0] TYPE_WRITE = 2'd1;
  localparam logic [1:0] TYPE_READ = 2'd2;

  // OUTPUT READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  // RESET PHASES
  localparam int PHASE_RESET = 0;
  localparam int PHASE_RELEASE = 1;
  localparam int PHASE_RUN = 2;
  localparam int PHASE_TAIL = 3;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [1:0] in_type = '0;
  logic in_last = 1'b0;
  logic [95:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic out_last;
  logic [47:0] out_data;

  lecco_fdu dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_type(in_type),
    .in_last(in_last),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_last(out_last),
    .out_data(out_data)
  );

  // SCENARIO
  string test_name;
  string cases_folder;
  real period_ns;
  int unsigned random_state;
  int segments;
  bit gaps;
  bit paced;
  int ready_mode;
  bit repeat_case;

  // CASE FILES
  logic [99:0] in_beats [IN_DEPTH];
  logic [51:0] out_beats [OUT_DEPTH];
  int in_count;
  int out_count;
  bit beat_first [IN_DEPTH];
  int beat_answer [IN_DEPTH];
  bit answer_state [OUT_DEPTH];
  int answer_first_edge [OUT_DEPTH];
  int answer_total;
  int state_packets;
  int cut_in;
  int cut_out;

  // RUN STATE
  int cycle;
  int segment;
  int deadline;
  int last_progress;
  int errors;
  int phase;
  int reset_length;
  int reset_edges;
  int release_edges;
  bit ready_seen;
  bit reset_request;
  int reset_count;
  int reset_due;
  int tail_left;
  bit finished;

  // DRIVER AND MONITOR STATE
  int in_index;
  int out_index;
  int out_answer;
  bit offer_active;
  int gap_left;
  int stall_left;
  int last_state_offer;
  int ready_low_due;
  int outstanding_states;
  bit held_beat;
  logic held_last;
  logic [47:0] held_data;
  int first_out_valid;
  int input_wait;
  int input_wait_longest;
  int horizon_longest;
  int beats_in_total;
  int beats_out_total;

  // SAMPLED OUTPUTS
  logic sample_in_ready;
  logic sample_out_valid;
  logic sample_out_last;
  logic [47:0] sample_out_data;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("BENCH FAIL test=%s segment=%0d cycle=%0d time=%0.1fns: %s", test_name, segment, cycle,
             $realtime, message);
    if (errors >= ERRORS_MAX) begin
      $display("BENCH FAIL test=%s: stopped after %0d errors", test_name, errors);
      finished = 1'b1;
      $finish;
      return;
    end
  endtask

  // SCENARIO SETUP AND CLOCK
  initial begin
    int unsigned seed;
    period_ns = 7.4;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      $display("BENCH FAIL period_ns=%0.3f is not a clock period", period_ns);
      $finish;
    end
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    cases_folder = "tests/cases";
    void'($value$plusargs("cases=%s", cases_folder));
    segments = 1;
    gaps = 1'b0;
    paced = 1'b0;
    ready_mode = READY_ALWAYS;
    repeat_case = 1'b0;
    seed = 32'h1234_5678;
    finished = 1'b0;
    case (test_name)
      "workload": begin
        paced = 1'b1;
        seed = 32'h0000_1001;
      end
      "config": begin
        gaps = 1'b1;
        ready_mode = READY_RANDOM;
        seed = 32'h0000_1002;
      end
      "backpressure": begin
        ready_mode = READY_HELD;
        seed = 32'h0000_1003;
      end
      "reset": begin
        segments = 3;
        gaps = 1'b1;
        ready_mode = READY_RANDOM;
        seed = 32'h0000_1004;
      end
      "framing": begin
        gaps = 1'b1;
        ready_mode = READY_RANDOM;
        seed = 32'h0000_1005;
      end
      "numeric": begin
        ready_mode = READY_RANDOM;
        seed = 32'h0000_1006;
      end
      "odd": begin
        gaps = 1'b1;
        seed = 32'h0000_1007;
      end
      "single_joint": begin
        seed = 32'h0000_1008;
      end
      "reset_sweep": begin
        segments = SWEEP_RESETS + 1;
        repeat_case = 1'b1;
        seed = 32'h0000_1009;
      end
      "stream": begin
        seed = 32'h0000_100A;
      end
      "halves": begin
        gaps = 1'b1;
        ready_mode = READY_RANDOM;
        seed = 32'h0000_100B;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        finished = 1'b1;
        $finish;
      end
    endcase
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed == 0) ? 32'h9E37_79B9 : seed;

    cycle = 0;
    segment = -1;
    errors = 0;
    phase = PHASE_RESET;
    reset_length = RESET_START_CYCLES;
    reset_edges = 0;
    release_edges = 0;
    reset_request = 1'b0;
    reset_count = 0;
    reset_due = -1;
    held_beat = 1'b0;
    first_out_valid = -1;
    input_wait = 0;
    input_wait_longest = 0;
    horizon_longest = 0;
    beats_in_total = 0;
    beats_out_total = 0;
    offer_active = 1'b0;
    in_index = 0;
    in_count = 0;
    out_index = 0;
    out_count = 0;
    $display("test=%s seed=%0d period_ns=%0.3f segments=%0d", test_name, seed, period_ns, segments);

    // clock
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // CASE LOADING
  task automatic load_segment(input int number);
    int file_number;
    string in_file;
    string out_file;
    logic [1:0] packet_type;
    int answers_out;
    int last_state_first;
    int last_answer_first;
    int bound;
    bit packet_open;

    file_number = repeat_case ? 0 : number;
    in_file = $sformatf("%s/%s_%0d_in.hex", cases_folder, test_name, file_number);
    out_file = $sformatf("%s/%s_%0d_out.hex", cases_folder, test_name, file_number);
    in_beats[0] = '1;
    out_beats[0] = '1;
    $readmemh(in_file, in_beats);
    $readmemh(out_file, out_beats);
    if (in_beats[0] === '1 || out_beats[0] === '1) begin
      $display("BENCH FAIL test=%s: case file %s or %s missing", test_name, in_file, out_file);
      finished = 1'b1;
      $finish;
      return;
    end
    in_count = int'(in_beats[0]);
    out_count = int'(out_beats[0]);
    if (in_count < 1 || in_count >= IN_DEPTH || out_count >= OUT_DEPTH) begin
      $display("BENCH FAIL test=%s: case file beat count out of range (%0d in, %0d out)", test_name,
               in_count, out_count);
      finished = 1'b1;
      $finish;
      return;
    end

    // packets and the answers they cause
    answer_total = 0;
    state_packets = 0;
    packet_open = 1'b0;
    last_state_first = -1;
    for (int index = 0; index < in_count; index++) begin
      logic [99:0] beat;
      beat = in_beats[index + 1];
      beat_first[index] = !packet_open;
      beat_answer[index] = -1;
      if (!packet_open) begin
        packet_type = beat[98:97];
        if ((packet_type == TYPE_STATE || packet_type == TYPE_READ) && answer_total >= OUT_DEPTH) begin
          $display("BENCH FAIL test=%s: case file has more than %0d answered packets", test_name, OUT_DEPTH);
          finished = 1'b1;
          $finish;
          return;
        end
        if (packet_type == TYPE_STATE || packet_type == TYPE_READ) begin
          answer_state[answer_total] = (packet_type == TYPE_STATE);
          answer_first_edge[answer_total] = -1;
          answer_total++;
        end
        if (packet_type == TYPE_STATE) begin
          state_packets++;
        end
      end
      if (packet_type == TYPE_STATE || packet_type == TYPE_READ) begin
        beat_answer[index] = answer_total - 1;
      end
      packet_open = !beat[96];
      if (beat[99]) begin
        $display("BENCH FAIL test=%s: input beat %0d has bit 99 set", test_name, index);
        finished = 1'b1;
        $finish;
        return;
      end
    end

    // answers in the expected stream
    answers_out = 0;
    last_answer_first = 0;
    cut_out = -1;
    for (int index = 0; index < out_count; index++) begin
      if (out_beats[index + 1][48]) begin
        if (index - last_answer_first + 1 >= 2) begin
          cut_out = last_answer_first + (index - last_answer_first + 1) / 2 - 1;
        end
        answers_out++;
        last_answer_first = index + 1;
      end
    end
    if (number == segments - 1 && answers_out != answer_total) begin
      $display("BENCH FAIL test=%s: case file has %0d answers for %0d answered packets", test_name,
               answers_out, answer_total);
      finished = 1'b1;
      $finish;
      return;
    end

    // reset cut points
    cut_in = -1;
    for (int index = 0; index < in_count; index++) begin
      if (beat_first[index] && in_beats[index + 1][98:97] == TYPE_STATE) begin
        last_state_first = index;
      end
    end
    if (last_state_first >= 0) begin
      int length;
      length = 0;
      while (last_state_first + length < in_count) begin
        length++;
        if (in_beats[last_state_first + length][96]) begin
          break;
        end
      end
      if (length >= 2) begin
        cut_in = last_state_first + length / 2 - 1;
      end
    end
    if (test_name == "reset" && number == 0 && cut_in < 0) begin
      $display("BENCH FAIL test=%s: segment 0 has no state packet to cut", test_name);
      finished = 1'b1;
      $finish;
      return;
    end
    if (test_name == "reset" && number == 1 && cut_out < 0) begin
      $display("BENCH FAIL test=%s: segment 1 has no answer to cut", test_name);
      finished = 1'b1;
      $finish;
      return;
    end
    if (test_name == "reset_sweep" && state_packets == 0) begin
      $display("BENCH FAIL test=%s: the case has no state packet to reset in", test_name);
      finished = 1'b1;
      $finish;
      return;
    end

    bound = 4000 + 10 * in_count + 8 * out_count + HORIZON_ALLOWANCE * state_packets;
    if (paced) begin
      bound += SERVO_CYCLES * state_packets;
    end
    if (ready_mode == READY_HELD) begin
      bound += BACKPRESSURE_CYCLES;
    end
    deadline = cycle + bound;
    last_progress = cycle;
    if (!repeat_case || number == 0 || number == segments - 1) begin
      $display("segment %0d: %0d input beats, %0d output beats, %0d answers, %0d state packets, bound %0d cycles",
               number, in_count, out_count, answer_total, state_packets, bound);
    end
  endtask

  task automatic start_segment();
    segment++;
    load_segment(segment);
    in_index = 0;
    out_index = 0;
    out_answer = 0;
    gap_left = 0;
    stall_left = 0;
    last_state_offer = -1;
    ready_low_due = 0;
    outstanding_states = 0;
    held_beat = 1'b0;
    offer_active = 1'b0;
  endtask

  // INPUT DRIVER
  task automatic offer_beat();
    logic [99:0] beat;
    beat = in_beats[in_index + 1];
    in_valid = 1'b1;
    in_type = beat[98:97];
    in_last = beat[96];
    in_data = beat[95:0];
    offer_active = 1'b1;
    if (beat_first[in_index] && beat[98:97] == TYPE_STATE) begin
      last_state_offer = cycle + 1;
    end
  endtask

  task automatic idle_input();
    in_valid = 1'b0;
    if (gaps) begin
      in_type = 2'(next_random());
      in_last = 1'(next_random());
      in_data = {next_random(), next_random(), next_random()};
    end
  endtask

  task automatic drive_input();
    bit pacing_wait;
    if (offer_active) begin
      return;
    end
    if (gap_left > 0) begin
      gap_left--;
      idle_input();
      return;
    end
    if (in_index >= in_count) begin
      idle_input();
      return;
    end
    pacing_wait = paced && beat_first[in_index] && in_beats[in_index + 1][98:97] == TYPE_STATE
                  && last_state_offer >= 0 && cycle + 1 < last_state_offer + SERVO_CYCLES;
    if (pacing_wait) begin
      idle_input();
      return;
    end
    offer_beat();
  endtask

  task automatic draw_gap();
    int unsigned draw;
    gap_left = 0;
    if (!gaps) begin
      return;
    end
    draw = next_random();
    if (draw % 64 == 0) begin
      gap_left = 20 + int'((draw >> 8) % 100);
    end else if (draw % 4 == 0) begin
      gap_left = 1 + int'((draw >> 8) % 7);
    end
  endtask

  // OUTPUT READY
  task automatic drive_ready();
    int unsigned draw;
    case (ready_mode)
      READY_ALWAYS: out_ready = 1'b1;
      READY_RANDOM: begin
        if (stall_left > 0) begin
          stall_left--;
          out_ready = 1'b0;
        end else begin
          draw = next_random();
          if (draw % 256 == 0) begin
            stall_left = 20 + int'((draw >> 8) % 200);
            out_ready = 1'b0;
          end else begin
            out_ready = (draw % 4) != 0;
          end
        end
      end
      default: out_ready = first_out_valid >= 0 && cycle + 1 > first_out_valid + BACKPRESSURE_CYCLES;
    endcase
  endtask

  function automatic bit holding_output();
    return ready_mode == READY_HELD && !(first_out_valid >= 0 && cycle > first_out_valid + BACKPRESSURE_CYCLES);
  endfunction

  // TRANSFERS AT THE NEXT EDGE
  task automatic take_input();
    logic [99:0] beat;
    int answer;
    int edge_number;
    edge_number = cycle + 1;
    beat = in_beats[in_index + 1];
    answer = beat_answer[in_index];
    if (beat[98:97] == TYPE_WRITE || beat[98:97] == TYPE_READ) begin
      if (outstanding_states > 0) begin
        fail($sformatf("configuration beat %0d (type %0d) accepted at edge %0d while %0d state answers are not fully taken",
                       in_index, beat[98:97], edge_number, outstanding_states));
      end
    end
    if (beat[98:97] == TYPE_STATE) begin
      ready_low_due = STATE_READY_LOW;
      if (beat_first[in_index]) begin
        outstanding_states++;
      end
    end
    if (beat_first[in_index] && answer >= 0) begin
      answer_first_edge[answer] = edge_number;
    end
    if (test_name == "reset" && segment == 0 && in_index == cut_in) begin
      reset_request = 1'b1;
    end
    if (test_name == "reset_sweep" && segment < segments - 1 && beat[98:97] == TYPE_STATE && beat[96]) begin
      reset_due = edge_number + segment;
    end
    in_index++;
    beats_in_total++;
    offer_active = 1'b0;
    last_progress = cycle;
    draw_gap();
  endtask

  task automatic take_output();
    logic [51:0] expected;
    int edge_number;
    edge_number = cycle + 1;
    last_progress = cycle;
    beats_out_total++;
    if (out_index >= out_count) begin
      fail($sformatf("output beat %0d taken at edge %0d beyond the %0d expected: last=%0b data=%012h",
                     out_index, edge_number, out_count, sample_out_last, sample_out_data));
      out_index++;
      return;
    end
    expected = out_beats[out_index + 1];
    if (sample_out_last !== expected[48] || sample_out_data !== expected[47:0]) begin
      fail($sformatf("output beat %0d (answer %0d) at edge %0d: got last=%0b data=%012h, expected last=%0b data=%012h",
                     out_index, out_answer, edge_number, sample_out_last, sample_out_data, expected[48],
                     expected[47:0]));
    end
    if (expected[48]) begin
      if (answer_state[out_answer]) begin
        outstanding_states--;
        if (answer_first_edge[out_answer] >= 0
            && edge_number - answer_first_edge[out_answer] > horizon_longest) begin
          horizon_longest = edge_number - answer_first_edge[out_answer];
        end
        if (test_name == "workload" || test_name == "stream") begin
          $display("answer %0d: first state beat at edge %0d, last acceleration beat at edge %0d, %0d cycles",
                   out_answer, answer_first_edge[out_answer], edge_number,
                   edge_number - answer_first_edge[out_answer]);
        end
      end
      out_answer++;
    end
    if (test_name == "reset" && segment == 1 && out_index == cut_out) begin
      reset_request = 1'b1;
    end
    out_index++;
  endtask

  // PROTOCOL AND RESET CHECKS
  task automatic check_outputs();
    bit reset_effective;
    reset_effective = (phase == PHASE_RESET && reset_edges >= RESET_EFFECT_EDGE)
                      || (phase == PHASE_RELEASE && release_edges <= RESET_RELEASE_EDGES);
    if (reset_effective) begin
      if (sample_in_ready !== 1'b0 || sample_out_valid !== 1'b0) begin
        fail($sformatf("in_ready=%0b out_valid=%0b while reset is effective (%0d edges after rst_n fell, %0d after it rose)",
                       sample_in_ready, sample_out_valid, reset_edges, release_edges));
      end
    end

    // offered output beat held until taken
    if (held_beat && !(phase == PHASE_RESET && reset_edges >= RESET_EFFECT_EDGE)) begin
      if (sample_out_valid !== 1'b1 || sample_out_last !== held_last || sample_out_data !== held_data) begin
        fail($sformatf("offered output beat changed before it was taken: was last=%0b data=%012h, now valid=%0b last=%0b data=%012h",
                       held_last, held_data, sample_out_valid, sample_out_last, sample_out_data));
      end
    end

    // state beat spacing
    if (ready_low_due > 0) begin
      if (sample_in_ready !== 1'b0) begin
        fail($sformatf("in_ready high %0d cycles after an accepted state beat", STATE_READY_LOW + 1 - ready_low_due));
      end
      ready_low_due--;
    end

    // ready after release
    if (phase == PHASE_RELEASE) begin
      if (sample_in_ready === 1'b1) begin
        ready_seen = 1'b1;
      end
      if (release_edges >= READY_RISE_CYCLES && !ready_seen) begin
        fail($sformatf("in_ready still low %0d cycles after rst_n rose", release_edges));
        ready_seen = 1'b1;
      end
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("test=%s: %0d cycles, %0d input beats and %0d output beats taken, %0d resets",
             test_name, cycle, beats_in_total, beats_out_total, reset_count);
    if (ready_mode == READY_HELD) begin
      $display("longest wait of an offered input beat: %0d cycles", input_wait_longest);
    end
    if (test_name == "workload") begin
      $display("FIGURE horizon_cycles %0d", horizon_longest);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // MAIN LOOP
  // Inputs are driven and outputs sampled at the falling edge. Outputs come from flops, so the
  // values seen here are the ones the next rising edge samples, and both transfers are decided
  // now.
  task automatic step();
    cycle++;
    if (phase == PHASE_RESET) begin
      reset_edges++;
    end
    if (phase == PHASE_RELEASE) begin
      release_edges++;
    end
    sample_in_ready = in_ready;
    sample_out_valid = out_valid;
    sample_out_last = out_last;
    sample_out_data = out_data;

    check_outputs();

    // watchdogs
    if (phase != PHASE_RESET && phase != PHASE_TAIL) begin
      if (cycle > deadline) begin
        fail($sformatf("watchdog: segment %0d not done by cycle %0d (%0d of %0d input beats, %0d of %0d output beats)",
                       segment, deadline, in_index, in_count, out_index, out_count));
        finish_run();
        return;
      end
      if (!holding_output() && cycle - last_progress > HORIZON_ALLOWANCE) begin
        fail($sformatf("watchdog: no transfer for %0d cycles (%0d of %0d input beats, %0d of %0d output beats)",
                       HORIZON_ALLOWANCE, in_index, in_count, out_index, out_count));
        finish_run();
        return;
      end
    end

    // reset sequencing
    case (phase)
      PHASE_RESET: begin
        if (reset_edges >= reset_length) begin
          rst_n = 1'b1;
          phase = PHASE_RELEASE;
          release_edges = 0;
          ready_seen = 1'b0;
          start_segment();
        end
      end
      PHASE_RELEASE: begin
        if (release_edges >= READY_RISE_CYCLES) begin
          phase = PHASE_RUN;
        end
      end
      PHASE_TAIL: begin
        tail_left--;
        if (tail_left <= 0) begin
          finish_run();
          return;
        end
      end
      default: begin
      end
    endcase
    if (reset_due >= 0 && cycle >= reset_due) begin
      reset_due = -1;
      reset_request = 1'b1;
    end
    if (reset_request && phase != PHASE_RESET) begin
      reset_request = 1'b0;
      reset_count++;
      rst_n = 1'b0;
      phase = PHASE_RESET;
      reset_edges = 0;
      reset_length = (reset_count == 1 || test_name == "reset_sweep") ? RESET_MIN_CYCLES : RESET_LONG_CYCLES;
      if (test_name != "reset_sweep") begin
        $display("reset %0d: rst_n low at %0.1fns for %0d cycles", reset_count, $realtime, reset_length);
      end
    end
    if (phase == PHASE_RUN && segment == segments - 1 && in_index >= in_count && out_index >= out_count) begin
      phase = PHASE_TAIL;
      tail_left = TAIL_CYCLES;
    end

    // drive the next cycle
    if (segment < 0) begin
      in_valid = 1'b0;
      out_ready = 1'b0;
    end else if (phase == PHASE_TAIL) begin
      idle_input();
      out_ready = 1'b1;
    end else begin
      if (phase == PHASE_RESET && !offer_active && in_index < in_count) begin
        gap_left = 0;
        offer_beat();
      end else begin
        drive_input();
      end
      drive_ready();
    end
    if (sample_out_valid === 1'b1 && first_out_valid < 0 && phase == PHASE_RUN) begin
      first_out_valid = cycle;
    end

    // transfers
    held_beat = 1'b0;
    if (segment >= 0) begin
      if (in_valid && sample_in_ready === 1'b1) begin
        input_wait = 0;
        take_input();
      end else if (in_valid) begin
        input_wait++;
        if (input_wait > input_wait_longest) begin
          input_wait_longest = input_wait;
        end
      end
      if (sample_out_valid === 1'b1 && out_ready) begin
        take_output();
      end else if (sample_out_valid === 1'b1) begin
        held_beat = 1'b1;
        held_last = sample_out_last;
        held_data = sample_out_data;
      end
    end
  endtask

  always @(negedge clk) begin
    if (!finished) begin
      step();
    end
  end

endmodule
