# Lecco-FDU

Lecco-FDU is the articulated-body forward-dynamics unit of a robot-arm motion controller. It takes
joint states for a horizon of up to eight knot points of an arm with up to eight revolute joints
from the MPC solver, runs the three passes of the articulated-body algorithm in 24-bit fixed point
on four multiply-accumulate lanes, and returns the joint accelerations. It is one flat block,
`lecco_fdu`, in IHP SG13G2 with thirteen SRAM macros, built with OpenROAD-flow-scripts and our own
Tcl hooks.

![Routed lecco_fdu](runs/route.png)

Routed and repaired database of run `route-7` (RTL frozen at a3ec4d4, flow at 25129f3): macros
purple, lanes and reciprocal green, sequencer, crossbar and transform builder orange, ingress and
egress blue, other cells grey, channel blockages hatched.

**Status: not signed off.** Neither revision gives SIGNOFF PASS yet. Every open item stands in
`signoff/pending` with its figure and cause.

- The revised sweep organization is frozen (RTL at a3ec4d4, one assertion corrected at 63e7674
  with the logic unchanged). It passes all 11 bench runs with `bench_horizon_cycles` at 7,780
  against 8,448, coverage of 99.0% of lines and 98.6% of branches, and catches 27 of 30 mutants
  (18 of 20 in control logic). Five mutants survive and are listed.
- The outline was derived again at RTL freeze for 52% at floorplan: a die of 2,344.80 x
  1,568.70 um (3,678,288 um2 against the limit of 4,014,500).
- Run `route-7` routed the block in that outline with no global-route overflow and no router
  violation, DRC clean in the main decks, LVS clean, IR drop 0.120%. Sign-off of the base gave
  SIGNOFF FAIL with 25 checks passed. Open: setup -0.296 ns at 7.40 ns on three bits of one
  lane's accumulator, behind a chain of rebuffer cells that the post-route repair strung; one
  capacitance and one macro-input slew pin; the skew of the stream port registers (0.865 ns
  against 0.5 ns). See `runs/route-7.rst`.
- Stepping B is made by the ECO rounds in `eco/` on a copy of route-7's database. Two rounds took setup at 7.13 ns from -0.566 ns to -0.369 ns on three endpoints, with the electrical rules clean and 291 instances touched; it is not signed off.
  See `runs/stepping-b.rst` for each round.
- The base's hand-off views (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF at
  both corners, SDC of each mode) were built by route-7's own checks. Stepping B's views, its
  whole sign-off and `signoff run --release` were not run in this pass.

## Targets and measured results

Timing is sign-off's, with extracted parasitics, 5% derate and the specification's uncertainty.
Routed figures are of run `route-7` (flow at 25129f3 on the RTL frozen at a3ec4d4); stepping B's
are of its rounds on that database.

| Target | Limit | Base (7.40 ns) | Stepping B (7.13 ns) | Run | Commit |
|---|---|---|---|---|---|
| Testbench, 11 runs | all pass | 11 of 11, also with the RTL's assertions and the lane checks | same RTL | route-7 | 25129f3 |
| Line / branch coverage | 90% / 90% | 99.0% / 98.6% | | route-7 | 25129f3 |
| Mutants, all / control | 85% / 70% | 27 of 30 / 18 of 20 (survivors listed) | | route-7 | 25129f3 |
| `bench_horizon_cycles` | at most 8,448 | 7,780 | same RTL | route-7 | 25129f3 |
| Setup WNS / TNS, `func`, slow | 0 | -0.296 ns / -0.696 ns, 3 endpoints | -0.369 ns / -0.630 ns, 3 endpoints (round 2; round 0 -0.566 ns) | route-7 / b-round-2 | 25129f3 / 3ac949a |
| Setup WNS, `func` fast; `shift` slow | 0 | +1.826; +1.568 ns | +1.826; +1.568 ns | route-7 / b-round-2 | 25129f3 / 3ac949a |
| Hold WNS, fast / slow | 0 | +0.020 / +0.108 ns | +0.019 / +0.113 ns | route-7 / b-round-2 | 25129f3 / 3ac949a |
| Slew / capacitance / fanout | Liberty's | 1 / 1 / 0 pins over | 0 / 0 / 0 | route-7 / b-round-2 | 25129f3 / 3ac949a |
| Clock pin slew at typical | 150 ps | 97 ps | same tree | route-7 | 25129f3 |
| Stream port register skew, slow / typical | 0.5 ns | 0.865 / 0.520 ns | same tree | route-7 | 25129f3 |
| Static IR drop, fed at the chip strap crossings | 3% per rail | 0.120% | not run | route-7 | 25129f3 |
| Global-route overflow / router violations / antennas | 0 | 0 / 0 / 0 (`runs/congestion.png`) | | route-7 | 25129f3 |
| DRC (main decks; extra decks not run) / LVS | 0 / clean | 0 / clean | not run | route-7 | 25129f3 |
| Netlist against RTL (`rtl`) / equivalence | match / proved | match (6 of 20,595 points by simulation) / proved | equivalence proved in every round | route-7 / b-round-2 | 25129f3 |
| Scan shift, every chain (own) | pass | 8 chains of 722 or 723, pass | not run | route-7 | 25129f3 |
| Four-state reset after a random scan load (own) | no unknown control output | pass | not run | route-7 | 25129f3 |
| Register insertion / skew, slow (own) | recorded | 3.55 / 2.34 ns | same tree | route-7 | 25129f3 |
| Macro clock lead, slow / fast (own) | about 1.1 ns at slow | 2.87 / 1.18 ns | same tree | route-7 | 25129f3 |
| Hold cells at macro inputs (own) | at most 500 | 0 (770 hold cells in all) | | route-7 | 25129f3 |
| Logic cells after synthesis | 64,000 x 1.5 | 51,438 | same netlist | route-7 | 25129f3 |
| Utilization, cells and macros over the core (own) | 52% at floorplan | 52.0% at floorplan, 57.6% routed | | route-7 | 25129f3 |
| Die area | at most 4,014,500 um2 | 3,678,288 um2 (2,344.80 x 1,568.70 um) | same outline | route-7 | 25129f3 |
| Power on the workload | recorded | 88.9 mW | not run | route-7 | 25129f3 |
| Stepping B, instances added, removed, resized, moved | at most 1,000 | | 291 after 2 rounds (16 added, 66 removed, 146 resized, 63 moved) | b-round-2 | 3ac949a |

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
| `make stepping-b` | the stepping-B ECO rounds on a copy of the routed base database, signed off round by round; with `STEPPING_B_RESUME=1`, rounds that have their database and sign-off are kept |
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
