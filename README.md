# Lecco-FDU

Lecco-FDU is the articulated-body forward-dynamics unit of a robot-arm motion controller. It takes
joint states for a horizon of up to eight knot points of an arm with up to eight revolute joints
from the MPC solver, runs the three passes of the articulated-body algorithm in 24-bit fixed point
on four multiply-accumulate lanes, and returns the joint accelerations. It is one flat block,
`lecco_fdu`, in IHP SG13G2 with thirteen SRAM macros, built with OpenROAD-flow-scripts and our own
Tcl hooks.

![Routed lecco_fdu](runs/route.png)

Routed and repaired database of run `route-4b` (commit fe13b5f): macros purple, lanes and reciprocal green,
sequencer, crossbar and transform builder orange, ingress and egress blue, other cells grey,
channel blockages hatched.

**Status: RTL frozen (commit bc2a69f), routed with a post-route repair stage, not signed off.**
`make signoff` ran to the end on run `route-4b` (commit fe13b5f, on the flow results of run
`route-4`) and every check has a verdict: SIGNOFF FAIL with 24 checks passed. Setup and hold are
met at both corners in both modes, routing, LVS, IR drop, equivalence, the gate-level bench, scan
shift and the reset simulation pass. Open: three electrical pins, 26 TV1.a markers (grid fixed
in bf762ce, not yet routed), the netlist-to-RTL register match (synthesis hook committed after
the run, shown on a floorplan database only), hold cells at macro inputs and the horizon
throughput, each in `signoff/pending`. Flow and grid commits after fe13b5f have not been
through a routed run. The stepping-B ECO rounds are not run yet.

## Targets and measured results

Timing is sign-off's, with extracted parasitics, 5% derate and the specification's
uncertainty; the base period is 7.40 ns. Runs `route-4` and `route-4b` are in `runs/route-4.rst`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Testbench, 8 runs | all pass | 8 of 8, also with the RTL's assertions and on both netlists (gatesim) | route-3 | bc2a69f |
| Line / branch coverage | 90% / 90% | 98.3% / 97.2% | route-3 | bc2a69f |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | route-3 | bc2a69f |
| `bench_horizon_cycles` | at most 8,448 | 47,843 | route-3 | bc2a69f |
| Setup WNS / TNS, `func`, slow | 0 | +0.067 ns / 0 | route-4b | fe13b5f |
| Setup WNS / TNS, `func`, fast | 0 | +1.830 ns / 0 | route-4b | fe13b5f |
| Setup WNS / TNS, `shift`, slow and fast | 0 | +1.576 / +1.830 ns | route-4b | fe13b5f |
| Hold WNS, `func` and `shift`, slow | 0 | +0.113 ns | route-4b | fe13b5f |
| Hold WNS / TNS, `func` and `shift`, fast | 0 | +0.054 ns / 0 | route-4b | fe13b5f |
| Slew / capacitance / fanout | Liberty's | 1 / 1 / 1 pins over | route-4b | fe13b5f |
| Static IR drop, fed at the chip strap crossings | 3% per rail | VDD 0.116%, VSS 0.131% | route-4b | fe13b5f |
| Global-route overflow | 0 | 0 (`runs/congestion.png`) | route-4 | b3bc16a |
| Detailed-route violations / antennas | 0 / 0 | 0 / 0 | route-4b | fe13b5f |
| Routing check (opens, shorts) | 0 | 0 / 0 | route-4b | fe13b5f |
| DRC (main decks; extra decks not run) | 0 | 26 TV1.a (grid fixed in bf762ce, not routed) | route-4b | fe13b5f |
| LVS | clean | clean | route-4b | fe13b5f |
| Netlist against RTL (`rtl`) | proved or simulated equal | 5,109 of 5,908 next states differ | route-4b | fe13b5f |
| Scan shift, every chain (own) | pass | 8 chains of 783 or 784, all pass | route-3 | bc2a69f |
| Four-state reset after a random scan load (own) | no unknown control output | pass | route-3 | bc2a69f |
| Register skew / insertion, slow (own) | recorded | 0.66 ns / 2.72 ns mean | route-4b | fe13b5f |
| Macro clock lead, slow / fast (own) | about 1.1 ns at slow | 1.89 / 0.81 ns mean | route-4b | fe13b5f |
| Hold cells at macro inputs (own) | at most 500 | 562 | route-4b | fe13b5f |
| Pivot reciprocal latency | at most 16 cycles | 16 cycles, RTL assertion in every run | `scripts/bench_assert.sh` | bc2a69f |
| Logic cells after synthesis (no buffers, ties) | plan 32,000 | 45,210, with 6,267 flops | route-3 | bc2a69f |
| Instances / cell area, fill left out (own) | recorded | 66,525 / 1.048 mm2, macros 0.997 mm2 | route-4b | fe13b5f |
| Utilization, cells and macros over the core (own) | 52% | 52.1% of the 2,426.88 x 1,617.84 um core | route-4b | fe13b5f |
| Outline for 52% (RTL freeze) | about 3:2 | core 2,426.88 x 1,617.84 um, die 2,447.04 x 1,640.52 um | derived from route-3 | 1676324 and later |
| Stepping B, instances touched | at most 1,000 | not run | | |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the model's self-tests, the bench
with and without the RTL's assertions, coverage, mutants, the flow through global placement
with its constraint and floorplan checks, and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make ci` | the checks above |
| `make signoff NUM_CORES=8` | flow to GDS with the post-route repair, `signoff run signoff/lecco_fdu.toml --record`, then the own checks; about 4 hours on this machine |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty of each corner, SDC of each mode, in `build/handoff/` |
| `make own-checks` | hand-off views, bench with assertions, scan shift, four-state reset and their bad-input tests, utilization, clock report |
| `make finish` | the flow to `6_final.odb` and `6_final.gds` (stages: `place`, `cts`, `global-route`, `route`, then the post-route repair of `flow/repair.sh` against sign-off's extraction) |
| `make model` | regenerates `rtl/fdu_program_rom.sv` and `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make power-sources` | regenerates `signoff/power_sources.toml` from the final database |

Runs repeat exactly only at one thread count; the recorded runs use `NUM_CORES=8`.

## Layout of the repository

- `doc/`: the specification (`plan.rst`), the interface (`interface.rst`), integration notes and
  the design review table.
- `rtl/`: the SystemVerilog, one module per file; `fdu_program_rom.sv` is generated.
- `model/`: the bit-exact reference model, the program generator and the case generator.
- `tb/`, `tests/cases/`: the testbench and its generated cases.
- `constraints/`: one SDC per mode. `flow/`: the ORFS configuration and our hooks.
- `eco/`: the stepping-B timing ECO rounds on a copy of the routed base database.
- `scripts/`: the project's own checks and the hand-off script. `signoff/`: the sign-off
  configuration, the generated feed points (`power_sources.toml`) and the pending list.
- `tb/netlist/`: the gate-level scan-shift and reset simulations.
- `runs/`: the run table and records.
