# Lecco-FDU

Lecco-FDU is the articulated-body forward-dynamics unit of a robot-arm motion controller. It takes
joint states for a horizon of up to eight knot points of an arm with up to eight revolute joints
from the MPC solver, runs the three passes of the articulated-body algorithm in 24-bit fixed point
on four multiply-accumulate lanes, and returns the joint accelerations. It is one flat block,
`lecco_fdu`, in IHP SG13G2 with thirteen SRAM macros, built with OpenROAD-flow-scripts and our own
Tcl hooks.

![Routed lecco_fdu](runs/route.png)

Routed database of run `route-3` (commit bc2a69f): macros purple, lanes and reciprocal green,
sequencer, crossbar and transform builder orange, ingress and egress blue, other cells grey,
channel blockages hatched.

**Status: RTL frozen (commit bc2a69f), first routed pass, not signed off.** `make signoff` has run
from a clean checkout to GDS and through the sign-off (run `route-3`), where every check but
`drc`, `levels`, `goals` and `record` has a verdict; the deck run was still going when the runs
were stopped. Global and detailed routing are clean and free of antennas, and IR drop, power,
equivalence, the gate-level bench and scan pass. Open: setup at the slow corner, slew and
capacitance on long routed nets, one hold endpoint, one supply short (fixed in the grid script,
not rerun), well spacing at the macro edges (DRC, partial), the netlist-to-RTL register match,
hold cells at macro inputs and the horizon throughput. `signoff/pending` lists every miss with
its cause. The stepping-B ECO rounds are not run yet.

## Targets and measured results

Timing is sign-off's, with extracted parasitics, 5% derate and the specification's
uncertainty; the base period is 7.40 ns. Run `route-3` is `make signoff NUM_CORES=8` on commit
bc2a69f (`runs/route-3.rst`).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Testbench, 8 runs | all pass | 8 of 8, also with the RTL's assertions and on both netlists (gatesim) | route-3 | bc2a69f |
| Line / branch coverage | 90% / 90% | 98.3% / 97.2% | route-3 | bc2a69f |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | route-3 | bc2a69f |
| `bench_horizon_cycles` | at most 8,448 | 47,843 | route-3 | bc2a69f |
| Setup WNS / TNS, `func`, slow | 0 | -1.107 ns / -5.95 ns (22 endpoints) | route-3 | bc2a69f |
| Setup WNS / TNS, `func`, fast | 0 | met / 0 | route-3 | bc2a69f |
| Setup WNS / TNS, `shift`, slow and fast | 0 | met / 0 | route-3 | bc2a69f |
| Hold WNS, `func` and `shift`, slow | 0 | +0.044 ns | route-3 | bc2a69f |
| Hold WNS / TNS, `func` and `shift`, fast | 0 | -0.0015 ns / -0.0015 ns (1 endpoint) | route-3 | bc2a69f |
| Slew / capacitance | Liberty's | 83 / 101 pins over at slow, 25 macro outputs over at fast | route-3 | bc2a69f |
| Static IR drop, fed at the chip strap crossings | 3% per rail | VDD 0.11%, VSS 0.12% | route-3 | bc2a69f |
| Global-route overflow | 0 | 0 (`runs/congestion.png`) | route-3 | bc2a69f |
| Detailed-route violations / antennas | 0 / 0 | 0 / 0 | route-3 | bc2a69f |
| Routing check (opens, shorts) | 0 | 1 short, VDD to VSS on Metal5 (grid fixed in 1676324) | route-3 | bc2a69f |
| DRC | 0 | no verdict (deck stopped); route-2: 8 NW.b1 markers in the finished parts | route-2, route-3 | 660235d, bc2a69f |
| LVS | clean | 1 short, VDD to VSS (same cause) | route-3 | bc2a69f |
| Netlist against RTL (`rtl`) | proved or simulated equal | 5,103 of 5,918 next states differ with 1,009 RTL registers unpaired | route-3 | bc2a69f |
| Scan shift, every chain (own) | pass | 8 chains of 783 or 784, all pass | route-3 | bc2a69f |
| Four-state reset after a random scan load (own) | no unknown control output | pass | route-3 | bc2a69f |
| Register skew / insertion, slow (own) | recorded | 0.64 ns / 2.60 ns mean | route-3 | bc2a69f |
| Macro clock lead, slow / fast (own) | about 1.1 ns at slow | 1.72 / 0.76 ns mean | route-3 | bc2a69f |
| Hold cells at macro inputs (own) | at most 500 | 678 | route-3 | bc2a69f |
| Pivot reciprocal latency | at most 16 cycles | 16 cycles, RTL assertion in every run | `scripts/bench_assert.sh` | bc2a69f |
| Logic cells after synthesis (no buffers, ties) | plan 32,000 | 45,210, with 6,267 flops | route-3 | bc2a69f |
| Instances / cell area, fill left out (own) | recorded | 66,175 / 1.041 mm2, macros 0.997 mm2 | route-3 | bc2a69f |
| Utilization, cells and macros over the core (own) | 52% | 54.4% of the 2,370.24 x 1,580.04 um core | route-3 | bc2a69f |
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
| `make signoff NUM_CORES=8` | flow to GDS, the post-route repair, `signoff run signoff/lecco_fdu.toml --record`, then the own checks; about 4 hours on this machine |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty of each corner, SDC of each mode, in `build/handoff/` |
| `make own-checks` | hand-off views, bench with assertions, scan shift, four-state reset and their bad-input tests, utilization, clock report |
| `make finish` | the flow to `6_final.odb` and `6_final.gds` (stages: `place`, `cts`, `global-route`, `route`) |
| `make eco` | one repair round on the routed database against sign-off's extraction (`eco/eco.sh`), finished as variant `base-eco`, which sign-off and the hand-off views read |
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
- `eco/`: the post-route repair stage on the routed database.
- `scripts/`: the project's own checks and the hand-off script. `signoff/`: the sign-off
  configuration, the generated feed points (`power_sources.toml`) and the pending list.
- `tb/netlist/`: the gate-level scan-shift and reset simulations.
- `runs/`: the run table and records.
