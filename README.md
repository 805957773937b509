# Lecco-FDU

Lecco-FDU is the articulated-body forward-dynamics unit of a robot-arm motion controller. It takes
joint states for a horizon of up to eight knot points of an arm with up to eight revolute joints
from the MPC solver, runs the three passes of the articulated-body algorithm in 24-bit fixed point
on four multiply-accumulate lanes, and returns the joint accelerations. It is one flat block,
`lecco_fdu`, in IHP SG13G2 with thirteen SRAM macros, built with OpenROAD-flow-scripts and our own
Tcl hooks.

![Placed lecco_fdu](runs/place.png)

Placed database of run `place-fix2`: macros purple, lanes and reciprocal green, sequencer,
crossbar and transform builder orange, ingress and egress blue, other cells grey.

**Status: trial netlist, placed, not signed off.** The RTL passes its testbench, coverage and
mutant bars; the flow runs through detailed placement. Setup at placement and the horizon
throughput miss their targets (see below and `signoff/pending`). Clock tree, routing, GDS and the
stepping-B ECO rounds are not run yet.

## Targets and measured results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Testbench, 7 scenarios | all pass | 7 of 7 pass | `signoff --only lock,design,bench` | see runs/README.md |
| Line / branch coverage | 90% / 90% | 98.0% / 96.2% | `signoff --only coverage` | 7fccdad |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 | `signoff --only mutants` | 56db12f |
| `bench_horizon_cycles` | at most 8,448 | 47,825 (first horizon alone 22,155) | bench `workload` | 7fccdad |
| Setup WNS at placement, slow corner, 7.40 ns | within 5% (-0.37 ns) | see runs/README.md | `place-*` | see runs/README.md |
| Cells after synthesis (logic, without buffers) | plan 32,000 | see runs/README.md | `place-*` | see runs/README.md |
| Utilization after placement | 52% at floorplan | see runs/README.md | `place-*` | see runs/README.md |
| Setup and hold, both modes, both corners, routed | 0 violations | not run | | |
| Static IR drop | 3% per rail | not run | | |
| DRC / LVS | 0 / 0 | not run | | |
| Pivot reciprocal latency | at most 16 cycles | 16 cycles (RTL assertion, every run) | `scripts/bench_assert.sh` | see runs/README.md |
| Stepping B, instances touched | at most 1,000 | not run | | |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator 5, Icarus Verilog and Python 3 with NumPy.

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the model's self-tests, the bench
with and without the RTL's assertions, mutants, the flow through global placement with its
constraint and floorplan checks, and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make ci` | the checks above |
| `make model` | regenerates `rtl/fdu_program_rom.sv` and `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan swap, placement, repair, detailed placement |
| `make picture` | `runs/place.png` from the placed database |

## Layout of the repository

- `doc/`: the specification (`plan.rst`), the interface (`interface.rst`), integration notes and
  the design review table.
- `rtl/`: the SystemVerilog, one module per file; `fdu_program_rom.sv` is generated.
- `model/`: the bit-exact reference model, the program generator and the case generator.
- `tb/`, `tests/cases/`: the testbench and its generated cases.
- `constraints/`: one SDC per mode. `flow/`: the ORFS configuration and our hooks.
- `scripts/`: the project's own checks. `signoff/`: the sign-off configuration and pending list.
- `runs/`: the run table and records.
