# Lecco-FDU

Lecco-FDU is the articulated-body forward-dynamics unit of a robot-arm motion controller. It takes
joint states for a horizon of up to eight knot points of an arm with up to eight revolute joints
from the MPC solver, runs the three passes of the articulated-body algorithm in 24-bit fixed point
on four multiply-accumulate lanes, and returns the joint accelerations. It is one flat block,
`lecco_fdu`, in IHP SG13G2 with thirteen SRAM macros, built with OpenROAD-flow-scripts and our own
Tcl hooks.

![Routed lecco_fdu](runs/route.png)

Routed and repaired database of runs `route-8` and `route-9` (the same picture: route-9 rebuilt
the database from a clean checkout at 7dadc55): macros purple, lanes and reciprocal green,
sequencer, crossbar and transform builder orange, ingress and egress blue, other cells grey,
channel blockages hatched.

**Status: release 1.0. Both revisions give SIGNOFF PASS, rebuilt from a clean checkout.**
`make signoff NUM_CORES=8` in a fresh clone of 7dadc55 (run `route-9`) built the base at
135.2 MHz and stepping B at 140.2 MHz from the committed files and signed off each:
`SIGNOFF PASS lecco_fdu-base: 29 passed` and `SIGNOFF PASS lecco_fdu-b: 30 passed`, with every own check
passing. `signoff run --release` on the same databases gave `SIGNOFF PASS lecco_fdu-base: 30
passed` and `SIGNOFF PASS lecco_fdu-b: 31 passed`. The release commit differs from 7dadc55 only
in this README, `doc/integration.rst` and `runs/`; `.ci/run` in a fresh clone of 7dadc55 with an
empty HOME passed in 9 minutes. What stays open is listed below and in `signoff/pending`.

- The revised sweep organization is frozen (RTL at a3ec4d4, one assertion corrected at 63e7674
  with the logic unchanged). It passes all 11 bench runs with `bench_horizon_cycles` at 7,780
  against 8,448, coverage of 99.0% of lines and 98.6% of branches, and catches 27 of 30 mutants
  (18 of 20 in control logic). Five mutants survive and are listed in `signoff/pending`.
- The outline was derived at RTL freeze for 52% at floorplan: a die of 2,344.80 x 1,568.70 um
  (3,678,288 um2 against the limit of 4,014,500).
- The base (135.2 MHz), run `route-9`: setup +0.239 ns, hold +0.022 ns, no electrical miss, port
  register skew 0.188 ns, DRC clean in the main decks, LVS clean and IR drop 0.1205%. Route-9
  rebuilt run `route-8`'s database exactly (the same repair report and the same final netlist);
  route-8 was the first run of the two-pass post-route repair. See `runs/route-9.rst` and
  `runs/route-8.rst`.
- Stepping B (140.2 MHz) is made by the ECO rounds in `eco/` on a copy of the base's routed
  database. Three rounds (sizing; design-rule repair and sizing; sizing on the new routes) take
  setup at 7.13 ns from -0.031 ns to +0.050 ns with 156 of the 1,000 instances, hold and
  electrical rules met, equivalence and the frozen items passing in every round; route-9's rounds
  read as route-8's did. See `runs/stepping-b.rst`.
- Hand-off views of both revisions (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF
  at both corners, SDC of each mode, each corner written in a session of its own, Liberty without
  the SDC's driving cell) were built by the own checks of run route-9; `doc/integration.rst` gives
  outline, pins, clock, reset, scan and supply.
- Open, in `signoff/pending`: five mutant survivors (6, 10, 22, 90, 110), each with why no
  port-level test catches it. Weaknesses, not limits: register skew of 2.34 ns at slow (free
  branches against gated ones); detailed placement read -0.69 ns with an ideal clock in the
  derived outline, more than the 5% of the period that the plan asks before routing (run
  route-9's worst path: lane 3's partial-product carry into its term register through
  minimum-size cells with 0.8 to 1.0 ns slews, which the tree stage's repair sizes; the
  estimate after it reads +0.20 ns); the rounds'
  two-corner session reads setup 0.1 to 0.2 ns worse than sign-off, so round 3 resized 10 cells
  that sign-off did not need; the slew-buffer procedure stands in both `flow/post_route.tcl` and
  `eco/rounds.tcl`; 6 of 20,595 points of the register match rest on random simulation, not
  proof; the kit's extra rule decks are not run (above 10,000 cells, as configured).

## Targets and measured results

Timing is sign-off's, with extracted parasitics, 5% derate and the specification's uncertainty.
The base's figures are of run `route-9` (`make signoff` from a clean checkout at 7dadc55);
stepping B's are of its rounds in that run (`b-round-N (route-9)`) and of its whole sign-off
(`b-route-9`). Runs route-8 and its rounds gave the same figures at earlier commits
(`runs/README.md`).

| Target | Limit | Base (7.40 ns) | Stepping B (7.13 ns) | Run | Commit |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed; `--release` 30 passed | SIGNOFF PASS, 30 passed; `--release` 31 passed | route-9 / b-route-9 | 7dadc55 / 7dadc55 |
| Testbench, 11 runs | all pass | 11 of 11, also with the RTL's assertions and the lane checks | same RTL | route-9 | 7dadc55 |
| Line / branch coverage | 90% / 90% | 99.0% / 98.6% | same RTL | route-9 | 7dadc55 |
| Mutants, all / control | 85% / 70% | 27 of 30 / 18 of 20 (survivors listed) | same RTL | route-9 | 7dadc55 |
| `bench_horizon_cycles` | at most 8,448 | 7,780 | same RTL | route-9 | 7dadc55 |
| Setup WNS, `func`, slow | 0 | +0.239 ns | +0.050 ns (round 3; round 0 -0.031 ns on 3 endpoints, TNS -0.053 ns) | route-9 / b-round-3 (route-9) | 7dadc55 / 7dadc55 |
| Setup WNS, `func` fast; `shift` slow | 0 | +1.826; +1.568 ns | +1.826; +1.568 ns | route-9 / b-round-3 (route-9) | 7dadc55 / 7dadc55 |
| Hold WNS, fast / slow | 0 | +0.022 / +0.110 ns | +0.022 / +0.110 ns | route-9 / b-round-3 (route-9) | 7dadc55 / 7dadc55 |
| Slew / capacitance / fanout | Liberty's | 0 / 0 / 0 pins over | 0 / 0 / 0 | route-9 / b-round-3 (route-9) | 7dadc55 / 7dadc55 |
| Clock pin slew at typical | 150 ps | 98 ps | 98 ps | route-9 / b-route-9 | 7dadc55 / 7dadc55 |
| Stream port register skew, slow | 0.5 ns | 0.188 ns | 0.188 ns | route-9 / b-route-9 | 7dadc55 / 7dadc55 |
| Static IR drop, fed at the chip strap crossings | 3% per rail | 0.1205% | 0.125% | route-9 / b-route-9 | 7dadc55 / 7dadc55 |
| Global-route overflow / router violations / antennas | 0 | 0 / 0 / 0 (`runs/congestion.png`, drawn by route-9's final report) | 0 incremental-route markers in every round | route-9 | 7dadc55 |
| DRC (main decks; extra decks not run) / LVS | 0 / clean | 0 / clean | 0 / clean | route-9 / b-route-9 | 7dadc55 / 7dadc55 |
| Netlist against RTL (`rtl`) / equivalence | match / proved | match (6 of 20,595 points by simulation) / proved | equivalence and frozen items pass in every round; register match (6 of 20,595 points by simulation) | route-9 / b-round-3 (route-9), b-route-9 | 7dadc55 / 7dadc55 |
| Scan shift, every chain (own) | pass | 8 chains of 722 or 723, pass | 8 chains, pass | route-9 / b-route-9 | 7dadc55 / 7dadc55 |
| Four-state reset after a random scan load (own) | no unknown control output | pass | pass | route-9 / b-route-9 | 7dadc55 / 7dadc55 |
| Register insertion / skew, slow (own) | recorded | 3.55 / 2.34 ns | 3.55 / 2.34 ns | route-9 / b-route-9 | 7dadc55 / 7dadc55 |
| Port register insertion, slow / fast (own) | recorded | 3.44 to 3.68 / 1.54 to 1.64 ns | same tree | route-9 | 7dadc55 |
| Macro clock lead, slow / fast (own) | about 1.1 ns at slow | 2.87 / 1.18 ns | same tree | route-9 | 7dadc55 |
| Hold cells at macro inputs (own) | at most 500 | 0 (792 hold cells in all) | 0 (795 hold cells in all) | route-9 / b-route-9 | 7dadc55 / 7dadc55 |
| Logic cells after synthesis | 64,000 x 1.5 | 51,438 | same netlist | route-9 | 7dadc55 |
| Utilization, cells and macros over the core (own) | 52% at floorplan | 52.0% at floorplan, 57.6% routed | 57.6% routed | route-9 / b-route-9 | 7dadc55 / 7dadc55 |
| Die area | at most 4,014,500 um2 | 3,678,288 um2 (2,344.80 x 1,568.70 um) | same outline | route-9 | 7dadc55 |
| Power on the workload | recorded | 88.9 mW | 92.3 mW at 7.13 ns | route-9 / b-route-9 | 7dadc55 / 7dadc55 |
| Stepping B, instances added + removed + resized + moved | at most 1,000 | | 156 after 3 rounds (9 added, 0 removed, 96 resized, 51 moved) | b-round-3 (route-9) | 7dadc55 |

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the model's self-tests, the bench
with and without the RTL's assertions, the bench with the lane, reciprocal and two-port checks and
their bad-input test, coverage, mutants, the flow through global placement
with its constraint and floorplan checks, and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make ci` | the checks above |
| `make signoff NUM_CORES=8` | both revisions: the base flow to GDS with the post-route repair, then stepping B's ECO rounds (`eco/stepping_b.sh`); for each, `signoff run signoff/lecco_fdu.toml -D variant=... --record` with the own checks beside it; 176 minutes at 8 threads on this machine from a clean checkout (run `route-9`: base flow 99, base sign-off 16, stepping B's rounds 60, its sign-off 16.5, the last two beside the base's sign-off) |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty of each corner, SDC of each mode, for both revisions, in `build/handoff/base` and `build/handoff/b` |
| `make stepping-b` | the stepping-B ECO rounds on a copy of the routed base database, signed off round by round; with `STEPPING_B_RESUME=1`, rounds that have their database and sign-off are kept |
| `make own-checks` | hand-off views, bench with assertions, scan shift, four-state reset and their bad-input tests, utilization, clock report |
| `make finish` | the flow to `6_final.odb` and `6_final.gds` (stages: `place`, `cts`, `global-route`, `route`, then the two-pass post-route repair of `flow/repair.sh` against sign-off's extraction) |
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
