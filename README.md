# Lecco-FDU

Lecco-FDU is the articulated-body forward-dynamics unit of a robot-arm motion controller. It takes
joint states for a horizon of up to eight knot points of an arm with up to eight revolute joints
from the MPC solver, runs the three passes of the articulated-body algorithm in 24-bit fixed point
on four multiply-accumulate lanes, and returns the joint accelerations. It is one flat block,
`lecco_fdu`, in IHP SG13G2 with thirteen SRAM macros, built with OpenROAD-flow-scripts and our own
Tcl hooks.

![Placed lecco_fdu](runs/place.png)

Placed database of run `place-fix3` (commit 3dadf9a): macros purple, lanes and reciprocal green, sequencer,
crossbar and transform builder orange, ingress and egress blue, other cells grey.

**Status: trial netlist, placed, not signed off.** The RTL passes its testbench, coverage and
mutant bars; the flow runs through detailed placement, where setup is within 5% of the period.
The horizon throughput and global-route overflow miss their targets (see below and
`signoff/pending`). Clock tree, routing, GDS and the stepping-B ECO rounds are not run yet.

## Targets and measured results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Testbench, 7 scenarios | all pass | 7 of 7 pass, also with the RTL's assertions compiled in | `make ci` | 2b44fae |
| Line / branch coverage | 90% / 90% | 98.3% / 97.2% | `signoff --only coverage` | 3dadf9a |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | `signoff --only mutants` | 3dadf9a |
| `bench_horizon_cycles` | at most 8,448 | 47,825 (first horizon alone 22,155) | bench `workload` | 2b44fae |
| Sweep cycles, 8 knots of 8 joints | servo period 8,448 | 20,917 | `model/gen_program.py` | 1c840ba |
| Setup WNS / TNS at placement, slow corner, 7.40 ns | within 5% (-0.37 ns) | -0.27 ns / -0.3 ns (1 endpoint) | place-fix3 | 3dadf9a |
| Setup WNS / TNS at placement, slow corner, 7.13 ns | recorded | -0.54 ns / -1.9 ns | place-fix3 | 3dadf9a |
| Global-route overflow at placement | 0 | 328 (east pin channels, `runs/congestion.png`) | place-fix3 | 3dadf9a |
| Cells after synthesis, logic (without buffers and ties) | plan 32,000 | 45,690, with 6,228 flops; 62,309 placed instances | place-fix3 | 3dadf9a |
| Utilization, cells and macros over the core | 52% at the start | 57.2% at floorplan (CI run), 59.2% after placement | place-fix3 | 3dadf9a |
| Pivot reciprocal latency | at most 16 cycles | 16 cycles, RTL assertion in every run | `scripts/bench_assert.sh` | 2b44fae |
| Setup and hold, both modes, both corners, routed | no violation | not run | | |
| Static IR drop | 3% per rail | not run | | |
| DRC / LVS | 0 / 0 | not run | | |
| Stepping B, instances touched | at most 1,000 | not run | | |

Open: the horizon throughput (the sweep's lane organization), global-route overflow in the east
pin channels, and everything after placement. `signoff/pending` lists the misses.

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
