`timescale 1ns / 1ps

module reset_sim_tb;

  localparam real TEST_PERIOD = 40.0;
  localparam real CORE_PERIOD = 7.4;
  localparam int RESET_CYCLES = 8;  // minimum rst_n low time
  localparam int RESET_EDGE = 5;  // rising edge after rst_n falls that clears every register
  localparam int READY_LIMIT = 8;  // cycles from release to in_ready high
  localparam int CHECK_CYCLES = 50;
  localparam int REPORT_LIMIT = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic in_valid = 1'b0;
  logic [1:0] in_type = '0;
  logic in_last = 1'b0;
  logic [95:0] in_data = '0;
  wire in_ready;
  wire out_valid;
  logic out_ready = 1'b1;
  wire out_last;
  wire [47:0] out_data;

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

  `include "flops.svh"

  logic [7:0] pattern [0:65535];
  string pattern_file;
  int load_cycles;
  int flop_count;
  int unknown_flops;
  int failures = 0;
  int ready_cycle = 0;
  bit apply_reset;

  task automatic report(input int cycle, input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_known(input int cycle, input string name, input logic value);
    if ($isunknown(value)) begin
      report(cycle, $sformatf("%s = %b", name, value));
    end
  endtask

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("load_cycles=%d", load_cycles)
        || !$value$plusargs("flops=%d", flop_count)) begin
      $fatal(1, "usage: +patterns=FILE +load_cycles=N +flops=N [+no_reset]");
    end
    apply_reset = !$test$plusargs("no_reset");
    if (load_cycles > 0) begin
      $readmemb(pattern_file, pattern, 0, load_cycles - 1);
    end

    // SCAN LOAD
    scan_en = load_cycles > 0;
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      #(TEST_PERIOD / 2);
      clk = 1'b0;
      scan_in = pattern[cycle];
      #(TEST_PERIOD / 2);
      clk = 1'b1;
    end
    #(TEST_PERIOD / 2);
    clk = 1'b0;
    count_unknown_flops(unknown_flops);
    $display("LOAD %0d shift cycles, %0d of %0d flops unknown", load_cycles, unknown_flops, flop_count);
    if (load_cycles > 0 && unknown_flops > 0) begin
      report(0, "scan load left flops unknown");
    end

    // RESET
    // rst_n falls and rises at falling edges, so it is low for exactly RESET_CYCLES rising edges.
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = !apply_reset;
    if (apply_reset) begin
      $display("RESET rst_n low for edges 1 to %0d, outputs checked from edge %0d to %0d",
               RESET_CYCLES, RESET_EDGE, RESET_CYCLES + CHECK_CYCLES);
    end else begin
      $display("RESET none, outputs checked from edge %0d to %0d", RESET_EDGE, RESET_CYCLES + CHECK_CYCLES);
    end

    for (int cycle = 1; cycle <= RESET_CYCLES + CHECK_CYCLES; cycle++) begin
      #(CORE_PERIOD / 2);
      clk = 1'b1;
      #(CORE_PERIOD / 2);
      clk = 1'b0;
      if (cycle >= RESET_EDGE) begin
        check_known(cycle, "in_ready", in_ready);
        check_known(cycle, "out_valid", out_valid);
        check_known(cycle, "out_last", out_last);
      end
      if (apply_reset && cycle >= RESET_EDGE && cycle <= RESET_CYCLES && (in_ready === 1'b1 || out_valid === 1'b1)) begin
        report(cycle, $sformatf("in_ready = %b, out_valid = %b while in reset", in_ready, out_valid));
      end
      if (cycle > RESET_CYCLES && ready_cycle == 0 && in_ready === 1'b1) begin
        ready_cycle = cycle;
      end
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
    end

    // RESULT
    if (apply_reset && (ready_cycle == 0 || ready_cycle > RESET_CYCLES + READY_LIMIT)) begin
      report(RESET_CYCLES + READY_LIMIT, $sformatf("in_ready not high within %0d cycles of release", READY_LIMIT));
    end
    if (failures > REPORT_LIMIT) begin
      $display("FAIL %0d more", failures - REPORT_LIMIT);
    end
    if (ready_cycle > 0) begin
      $display("READY in_ready high at edge %0d, %0d after release", ready_cycle, ready_cycle - RESET_CYCLES);
    end
    count_unknown_flops(unknown_flops);
    $display("END %0d of %0d flops unknown, with bank contents unknown from the start", unknown_flops, flop_count);
    $display("RESULT %s %0d", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

endmodule
