// Pivot reads shared between the reciprocal unit's monitor and the lane checks.
package lane_check_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // The pivot's recip input register loads at edge 2, and the lanes' reciprocal registers at edge 16
  localparam int PIVOT_TO_LANES = 14;

  // From rst_n low until 8 edges after it rises, when in_ready may rise, nothing is checked
  localparam int RESET_RELEASE_EDGES = 8;

  // Edge, counted from the first clock edge, at which each knot's lanes must load a reciprocal
  int load_edge [2][$];

  function automatic string case_file(input string suffix, input int segment);
    string test_name;
    string folder;
    test_name = "workload";
    folder = "tests/cases";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", folder));
    return $sformatf("%s/%s_%0d_%s.hex", folder, test_name, segment, suffix);
  endfunction

  function automatic bit file_exists(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

endpackage
