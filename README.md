# Lecco-FDU

Lecco-FDU is the articulated-body forward-dynamics unit of a robot-arm motion controller. It takes
joint states for a horizon of up to eight knot points of an arm with up to eight revolute joints
from the MPC solver, runs the three passes of the articulated-body algorithm in 24-bit fixed point
on four multiply-accumulate lanes, and returns the joint accelerations. It is one flat block,
`lecco_fdu`, in IHP SG13G2 with thirteen SRAM macros, built with OpenROAD-flow-scripts and our own
Tcl hooks.

![Routed lecco_fdu](runs/route.png)

Routed and repaired database of run `route-6` (first organization's RTL, commits 25a528a and
11fb92f): macros purple, lanes and reciprocal green, sequencer, crossbar and transform builder
orange, ingress and egress blue, other cells grey, channel blockages hatched.

**Status: not signed off. The RTL was revised and is not frozen; the routed figures belong to the
previous RTL.**

- The sweep was reorganized (two lanes per knot, banks as the requirements assign them, the 21
  unique values of each symmetric inertia). The model meets the budget (7,100 sweep cycles for
  8 knots of 8 joints, 110.9 a joint and knot), the plan was reviewed again (rows 17 to 23 of
  the design review), and the new RTL passes all 8 bench runs with `bench_horizon_cycles` at
  7,780 against 8,448. Coverage and mutants pass in CI. It has not been placed with timing or
  routed; review rows 18 and 20 are open, so the RTL is not frozen.
- Run `route-6` closed the flow's own classes on the first organization's RTL (frozen at
  bc2a69f): SIGNOFF FAIL with 24 checks passed. Setup +0.305 ns and hold +0.052 ns at 7.40 ns,
  DRC clean in the main decks, LVS clean, the netlist matches the RTL, no hold cell at a macro
  input. Open in that run: one slew net, four clock pins over 150 ps at the typical corner, and
  the throughput of that RTL (47,843).
- Stepping B was tried on route-6's database by the scripted ECO rounds (`eco/`): the base meets
  7.13 ns as it stands (round 0, +0.035 ns), and round 1 buffers the one slew net with 71
  instances touched. The whole sign-off of that database gave SIGNOFF FAIL with 26 checks passed:
  power and IR drop need the workload run at 7.13 ns, the goals failed on that RTL's throughput
  and on a misnamed instance goal (fixed after the run), and the clock-pin slew is open. See
  `runs/stepping-b.rst`.

## Targets and measured results

Timing is sign-off's, with extracted parasitics, 5% derate and the specification's uncertainty.
Routed figures are of the first organization's RTL (run `route-6`); RTL figures of the revised
RTL come from `make ci` at ea94955.

| Target | Limit | Base (7.40 ns) | Stepping B (7.13 ns) | Run | Commit |
|---|---|---|---|---|---|
| Testbench, 8 runs, revised RTL | all pass | 8 of 8, also with the RTL's assertions and the lane checks | same RTL | ci | ea94955 |
| Line / branch coverage, revised RTL | 90% / 90% | 99.0% / 98.6% | | ci | ea94955 |
| Mutants, all / control, revised RTL | 85% / 70% | 27 of 30 / 17 of 20 (survivors listed) | | ci | ea94955 |
| `bench_horizon_cycles` | at most 8,448 | 7,780 (revised RTL); 47,843 (first RTL) | | ci / route-6 | ea94955 / bc2a69f |
| Setup WNS, `func`, slow | 0 | +0.305 ns | +0.146 ns | route-6 / b-round-1 | 11fb92f / ffa8557 |
| Setup WNS, `func`, fast; `shift` | 0 | +1.825; +1.557 ns | +1.825; +1.557 ns | route-6 / b-round-1 | 11fb92f / ffa8557 |
| Hold WNS, fast / slow | 0 | +0.052 / +0.182 ns | +0.052 / +0.182 ns | route-6 / b-round-1 | 11fb92f / ffa8557 |
| Slew / capacitance / fanout | Liberty's | 2 / 0 / 0 pins over (one net) | 0 / 0 / 0 | route-6 / b-round-1 | 11fb92f / ffa8557 |
| Clock pin slew at typical | 150 ps | 4 pins at up to 171 ps | same tree | route-6 | 11fb92f |
| Static IR drop, fed at the chip strap crossings | 3% per rail | VDD 0.119%, VSS 0.122% | | route-6 | 11fb92f |
| Global-route overflow / router violations / antennas | 0 | 0 / 0 / 0 (`runs/congestion.png`) | | route-6 | 25a528a |
| DRC (main decks; extra decks not run) / LVS | 0 / clean | 0 / clean | | route-6 | 11fb92f |
| Netlist against RTL (`rtl`) / equivalence | match / proved | match (10 of 22,579 points by simulation) / proved | equivalence proved | route-6 | 11fb92f |
| Scan shift, every chain (own) | pass | 8 chains of 805 or 806, pass | pass | route-6 | 11fb92f |
| Four-state reset after a random scan load (own) | no unknown control output | pass | pass | route-6 | 11fb92f |
| Register insertion / skew, slow (own) | recorded | 2.78 / 0.90 ns | same tree | route-6 | 11fb92f |
| Macro clock lead, slow / fast (own) | about 1.1 ns at slow | 1.90 / 0.83 ns | same tree | route-6 | 11fb92f |
| Hold cells at macro inputs (own) | at most 500 | 0 (408 hold cells in all) | | route-6 | 11fb92f |
| Logic cells after synthesis | 64,000 x 1.5 | 51,448 (revised RTL); 46,485 (first RTL) | | RTL synthesis / route-6 | a3ec4d4 / 25a528a |
| Utilization, cells and macros over the core (own) | 52% at floorplan | 47.6% at floorplan (revised RTL); 52.4% routed (first RTL) | | ci / route-6 | ea94955 / 11fb92f |
| Die area | at most 4,014,500 um2 | 4,014,418 um2 (2,447.04 x 1,640.52 um) | same outline | route-6 | 11fb92f |
| Power on the workload | recorded | 112.6 mW | | route-6 | 11fb92f |
| Stepping B, instances added, removed, resized, moved | at most 1,000 | | 71 (1 added, 46 resized, 24 moved, 0 removed), in one round | b-round-1 | ffa8557 |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the model's self-tests, the bench
with and without the RTL's assertions, the bench with the lane, reciprocal and two-port checks and
their bad-input test, coverage, mutants, the flow through global placement
with its constraint and floorplan checks, and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make ci` | the checks above |
| `make signoff NUM_CORES=8` | both revisions: the base flow to GDS with the post-route repair, then stepping B's ECO rounds (`eco/stepping_b.sh`); for each, `signoff run signoff/lecco_fdu.toml -D variant=... --record` and the own checks; about 5 hours on this machine |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty of each corner, SDC of each mode, for both revisions, in `build/handoff/base` and `build/handoff/b` |
| `make stepping-b` | the stepping-B ECO rounds on a copy of the routed base database, signed off round by round |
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
