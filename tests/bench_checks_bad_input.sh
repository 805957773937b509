#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/bench_checks_bad_input
mkdir -p "$work"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# FORCED SIGNALS
# Each fault acts once, with +fault=NAME, through the names that tb/checks/binds.sv expects.
cat >"$work/faults.sv" <<'VERILOG'
// Faults forced into the two-port macros and lane 0 for the bad-input runs.
module two_port_fault;

  string fault;
  bit done;

  initial begin
    fault = "none";
    void'($value$plusargs("fault=%s", fault));
  end

  // port B reads the word that port A writes, for one edge
  always @(negedge lecco_fdu_tb.clk) begin
    if (done) begin
      release RM_IHPSG13_2P_256x32_c2_bm_bist.B_MEN;
      release RM_IHPSG13_2P_256x32_c2_bm_bist.B_REN;
      release RM_IHPSG13_2P_256x32_c2_bm_bist.B_ADDR;
    end else if (fault == "two_port" && RM_IHPSG13_2P_256x32_c2_bm_bist.A_MEN === 1'b1
                 && RM_IHPSG13_2P_256x32_c2_bm_bist.A_WEN === 1'b1) begin
      done = 1'b1;
      force RM_IHPSG13_2P_256x32_c2_bm_bist.B_MEN = 1'b1;
      force RM_IHPSG13_2P_256x32_c2_bm_bist.B_REN = 1'b1;
      force RM_IHPSG13_2P_256x32_c2_bm_bist.B_ADDR = RM_IHPSG13_2P_256x32_c2_bm_bist.A_ADDR;
    end
  end

endmodule

module lane_fault #(
  parameter int LANE = 0
);

  import lane_check_pkg::*;

  string fault;
  int edges;
  int terms;
  bit armed;
  bit done;
  logic [23:0] wrong;

  initial begin
    fault = "none";
    void'($value$plusargs("fault=%s", fault));
  end

  // operand register A of lane 0 changes after an edge without a term
  always @(negedge lecco_fdu_tb.clk) begin
    if (LANE == 0 && fault == "operand_hold" && !done) begin
      if (fdu_mac_lane.term_valid === 1'b1) begin
        terms++;
      end else if (terms >= 20) begin
        armed = 1'b1;
      end
    end
  end

  always @(posedge lecco_fdu_tb.clk) begin
    edges++;
    if (armed && !done) begin
      done = 1'b1;
      wrong = fdu_mac_lane.operand_a_q ^ 24'h1;
      force fdu_mac_lane.operand_a_q = wrong;
    end

    // lane 0 skips the load of the first reciprocal, or loads one 40 edges after it
    if (LANE == 0 && load_edge[0].size() > 0) begin
      if (fault == "recip_missed" && edges == load_edge[0][0] - 1) begin
        force fdu_mac_lane.recip_load = 1'b0;
      end
      if (fault == "recip_stray" && edges == load_edge[0][0] + 39) begin
        force fdu_mac_lane.recip_load = 1'b1;
      end
      if (edges == load_edge[0][0] || edges == load_edge[0][0] + 40) begin
        release fdu_mac_lane.recip_load;
      end
    end
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist two_port_fault two_port_fault_instance ();
bind fdu_mac_lane lane_fault #(.LANE(LANE)) lane_fault_instance ();
VERILOG

# PLANTED CASES
# Copies of run single_joint, one folder each, with one wrong expected value or count.
rm -rf "$work/cases"
python3 - "$work/cases" <<'PYTHON'
import shutil
import sys
from pathlib import Path

target = Path(sys.argv[1])
source = Path("tests/cases")


def variant(name, change):
    folder = target / name
    folder.mkdir(parents=True)
    for path in source.glob("single_joint_0_*.hex"):
        shutil.copy(path, folder)
    change(folder)


def edit(folder, kind, change):
    path = folder / f"single_joint_0_{kind}.hex"
    text = path.read_text().splitlines()
    header = [line for line in text if line.startswith("//")]
    lines = [line for line in text if line and not line.startswith("//")]
    width = len(lines[0])
    lines = change(lines, width)
    path.write_text("\n".join(header + lines) + "\n")


def set_count(count):
    def change(lines, width):
        return [f"{count:0{width}X}"] + lines[1:]
    return change


def flip_operand(lines, width):
    # operand A of the tenth lane-0 term whose A is known
    found = [i for i in range(1, len(lines)) if lines[i][1] == "0" and int(lines[i][0], 16) & 1]
    index = found[9]
    lines[index] = f"{int(lines[index], 16) ^ (1 << 24):0{width}X}"
    return lines


def flip_reciprocal(lines, width):
    # first known reciprocal of knot B
    index = next(i for i in range(1, len(lines)) if int(lines[i][0], 16) == 3)
    lines[index] = f"{int(lines[index], 16) ^ 1:0{width}X}"
    return lines


def extra_operand(lines, width):
    last = max(i for i in range(1, len(lines)) if lines[i][1] == "0")
    return [f"{len(lines):0{width}X}"] + lines[1:] + [lines[last]]


def extra_reciprocal(lines, width):
    last = max(i for i in range(1, len(lines)) if int(lines[i][0], 16) & 1 == 0)
    return [f"{len(lines):0{width}X}"] + lines[1:] + [lines[last]]


variant("recip_missing", lambda folder: (folder / "single_joint_0_recip.hex").unlink())
variant("recip_count", lambda folder: edit(folder, "recip", set_count(4097)))
variant("operand_count", lambda folder: edit(folder, "operands", set_count(65537)))
variant("operand_value", lambda folder: edit(folder, "operands", flip_operand))
variant("operand_short", lambda folder: edit(folder, "operands", set_count(8)))
variant("operand_long", lambda folder: edit(folder, "operands", extra_operand))
variant("recip_value", lambda folder: edit(folder, "recip", flip_reciprocal))
variant("recip_short", lambda folder: edit(folder, "recip", set_count(1)))
variant("recip_long", lambda folder: edit(folder, "recip", extra_reciprocal))
PYTHON

# BUILD AND CLEAN RUN
# The faults are compiled in but idle, and the clean run must pass, or the bad inputs show nothing.
echo "+ tests/bench_checks.sh single_joint with the faults compiled in (log $work/single_joint.log)"
if ! BENCH_CHECKS_WORK=$work BENCH_CHECKS_TESTS=single_joint BENCH_CHECKS_SOURCES=$work/faults.sv \
  bash tests/bench_checks.sh; then
  echo "FAIL clean run of single_joint fails, so no bad input can be judged"
  exit 1
fi

# BAD INPUTS
# Each run goes on past its first failed assertion, so that an assertion of the RTL that fires first
# does not hide the check under test.
failed=0
expect() {
  local name=$1 plusargs=$2 pattern=$3
  local log="$work/$name.log"
  timeout 300 "$work/obj/bench" +test=single_joint +period_ns="$period" +verilator+error+limit+10 $plusargs \
    >"$log" 2>&1
  local status=$?
  if { [ $status -ne 0 ] || grep -Eq "Assertion failed|BENCH FAIL" "$log"; } && grep -Eq "$pattern" "$log"; then
    echo "PASS $name: $(grep -m1 -E "$pattern" "$log" | sed 's/.*Assertion failed in //')"
  else
    echo "FAIL $name: expected '$pattern' (exit $status, log $log)"
    failed=1
  fi
}

cases=$work/cases
expect two_port "+fault=two_port" "ports A and B access word"
expect operand_hold "+fault=operand_hold" "operand registers of lane 0 changed without a term"
expect recip_missed "+fault=recip_missed" "lane 0 did not load its reciprocal 16 edges after the pivot read"
expect recip_stray "+fault=recip_stray" "lane 0 loaded its reciprocal without a pivot read"
expect recip_missing "+cases=$cases/recip_missing" "reciprocal trace .* missing"
expect recip_count "+cases=$cases/recip_count" "holds 4097 reciprocals, more than 4096"
expect operand_count "+cases=$cases/operand_count" "holds 65537 terms, more than 65536"
expect operand_value "+cases=$cases/operand_value" "term [0-9]+ of lane 0 loaded"
expect operand_short "+cases=$cases/operand_short" "term [0-9]+ of lane [0-3] is beyond the model's trace"
expect operand_long "+cases=$cases/operand_long" "lane 0 ran [0-9]+ terms, fewer than the model's"
expect recip_value "+cases=$cases/recip_value" "reciprocal load [0-9]+ of lane [23] is [0-9a-f]+, model"
expect recip_short "+cases=$cases/recip_short" "reciprocal load [0-9]+ of lane [0-3] is beyond the model's pivots"
expect recip_long "+cases=$cases/recip_long" "lane [01] loaded [0-9]+ reciprocals, fewer than the model's"

# CONFIGURATION RUN
# The writes that the interface ignores are aimed so that a decoder which aliases space 2 or 3 or a
# bank number from 10 to 15 onto a live target changes the answers of run config.
echo "+ model: run config with aliasing configuration decoders"
if (cd model && python3 - <<'PYTHON'
import sys

import gen_cases
from fdu_model import Device

beats = gen_cases.config()[0]
expected = Device().run(beats)


def with_field(data, shift, value):
    return (data & ~(0xF << shift)) | (value << shift)


def space(data):
    return (data >> 92) & 0xF


def bank(data):
    return (data >> 88) & 0xF


decoders = {
    "banks 10 to 15 as their low three bits": lambda data: with_field(data, 88, bank(data) & 7)
    if space(data) == 1 and bank(data) >= 10 else data,
    "space 2 as space 0": lambda data: with_field(data, 92, 0) if space(data) == 2 else data,
    "space 2 as space 1": lambda data: with_field(data, 92, 1) if space(data) == 2 else data,
    "space 3 as space 0": lambda data: with_field(data, 92, 0) if space(data) == 3 else data,
    "space 3 as space 1": lambda data: with_field(data, 92, 1) if space(data) == 3 else data,
}
write = Device.config_write
missed = 0
for name, decode in decoders.items():
    Device.config_write = lambda device, data, decode=decode: write(device, decode(data))
    answers = Device().run(beats)
    Device.config_write = write
    differing = sum(1 for got, want in zip(answers, expected) if got != want) + abs(len(answers) - len(expected))
    print(f"{name}: {differing} of {len(expected)} answer beats differ")
    missed += differing == 0
sys.exit(1 if missed else 0)
PYTHON
); then
  echo "PASS config: every aliasing decoder changes the answers"
else
  echo "FAIL config: an aliasing decoder leaves the answers unchanged"
  failed=1
fi
exit $failed
