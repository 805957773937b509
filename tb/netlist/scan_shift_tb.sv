`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real TEST_PERIOD = 40.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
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

  logic [7:0] pattern [0:65535];
  string pattern_file;
  string observed_file;
  int cycles;
  int observed;

  // SHIFT
  // Each cycle records scan_out, which the previous edge set, and then drives the next bit at the
  // falling edge, half a period from either rising edge.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +patterns=FILE +observed=FILE +cycles=N");
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    observed = $fopen(observed_file, "w");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(TEST_PERIOD / 2);
      clk = 1'b0;
      $fwrite(observed, "%b\n", scan_out);
      scan_in = pattern[cycle];
      #(TEST_PERIOD / 2);
      clk = 1'b1;
    end

    $fclose(observed);
    $display("SHIFTED %0d cycles", cycles);
    $finish;
  end

endmodule
