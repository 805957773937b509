# Lecco-FDU

Lecco-FDU is the articulated-body forward-dynamics unit of a robot-arm motion controller. It takes
joint states for a horizon of up to eight knot points of an arm with up to eight revolute joints
from the MPC solver, runs the three passes of the articulated-body algorithm in 24-bit fixed point
on four multiply-accumulate lanes, and returns the joint accelerations. It is one flat block,
`lecco_fdu`, in IHP SG13G2 with thirteen SRAM macros, built with OpenROAD-flow-scripts and our own
Tcl hooks.

![Routed lecco_fdu](runs/route.png)

Routed and repaired base database of run `route-11`: macros purple, lanes and reciprocal green,
sequencer, crossbar and transform builder orange, ingress and egress blue, other cells grey,
channel blockages hatched.

**Status: release 1.1, this commit. Both revisions, built by run `route-11` (`make signoff
NUM_CORES=8` from a clean checkout; its flow and ECO files are those of 721ad6c, its hand-off
step and own checks those of f816573), give `SIGNOFF PASS lecco_fdu-base: 29 passed` and
`SIGNOFF PASS lecco_fdu-b: 30 passed`, their own check scripts exit 0, and `signoff run --release` gives `SIGNOFF PASS
lecco_fdu-base: 30 passed` and `SIGNOFF PASS lecco_fdu-b: 31 passed` on the same databases.
One target of release 1.1 is missed and listed in `signoff/pending`: the register skew over all
registers at the slow corner is 0.507 ns on sign-off's extraction, against 0.5 ns.** Release 1.0
is commit 01c9936 (run `route-9` at 7dadc55), which stays buildable from it.

Release 1.1 rebuilt the clock tree on the same RTL, outline, pins, macros and power grid
(`doc/plan.rst`, Clock tree; diagnosis and trials in `runs/clock-tree.rst`). Placement is
timing-driven, the tree has `sg13g2_buf_4` leaves and `sg13g2_buf_16` trunks every 200 um
without dummy loads, the tree builder's delay buffers are replaced by the flow's own balance of
the clock gates and free branches, and the tree stage repairs setup by sizing only. The hand-off
views and the project's clock figures are written on sign-off's extraction of each corner.

- The RTL is frozen (a3ec4d4, one assertion corrected at 63e7674 with the logic unchanged): all
  11 bench runs pass with `bench_horizon_cycles` at 7,780 against 8,448, coverage is 99.0% of
  lines and 98.6% of branches, and 27 of 30 mutants are caught (18 of 20 in control logic).
- Open, in `signoff/pending`: the register skew (0.507 ns; a trial with a 0.30 ns balance window,
  run `route-12`, read 0.446 ns after its first post-route repair pass but stopped in the
  touch-up pass with RSZ-0074, `runs/route-11.rst`); five mutant survivors (6, 10, 22, 90, 110),
  each with why no port-level test catches it.
- Weaknesses, not limits: the macro lead at the fast corner is 0.551 ns (0.440 ns at its worst
  pin), so the bank registers' clock-to-output carries the rest of the macros' fast hold; the ECO
  rounds' two-corner session reads setup up to 0.2 ns worse than sign-off; the slew-buffer
  procedure stands in both `flow/post_route.tcl` and `eco/rounds.tcl`, and the session set-up of
  `scripts/clock_tree.tcl` repeats that of `scripts/clock_report.tcl`; 6 of 20,595 points of the
  register match rest on random simulation, not proof; the kit's extra rule decks are not run
  (above 10,000 cells, as configured).

## Targets and measured results

Timing is sign-off's, with extracted parasitics, 5% derate and the specification's uncertainty.
The own clock figures are the clock report's on sign-off's SPEF of each corner. Every figure is of
run `route-11`: the base's whole sign-off (`route-11`), stepping B's rounds
(`b-round-N (route-11)`) and its whole sign-off (`b-route-11`). Release 1.0's figures are in
`runs/route-9.rst`, and the clock figures before and after the views moved to sign-off's
extraction in `runs/route-11.rst`.

| Target | Limit | Base (7.40 ns) | Stepping B (7.13 ns) | Run | Commit |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed; `--release` 30 passed | SIGNOFF PASS, 30 passed; `--release` 31 passed | route-11 / b-route-11 | f816573 |
| Testbench, 11 runs | all pass | 11 of 11, also with the RTL's assertions and the lane checks | same RTL, gate-level runs pass | route-11 / b-route-11 | f816573 |
| Line / branch coverage | 90% / 90% | 99.0% / 98.6% | same RTL | route-11 | f816573 |
| Mutants, all / control | 85% / 70% | 27 of 30 / 18 of 20 (survivors listed) | same RTL | route-11 | f816573 |
| `bench_horizon_cycles` | at most 8,448 | 7,780 | same RTL | route-11 | f816573 |
| Setup WNS, `func`, slow | 0; base +0.2 ns for stepping B | +0.222 ns (round 0 at 7.13 ns: -0.048 ns on 2 endpoints, TNS -0.053 ns) | +0.157 ns, TNS 0 | route-11 / b-route-11 | f816573 |
| Setup WNS, `func` fast; `shift` slow | 0 | +1.826; +1.559 ns | +1.826; +1.559 ns | route-11 / b-route-11 | f816573 |
| Hold WNS, fast / slow | 0 | +0.044 / +0.156 ns | +0.044 / +0.156 ns | route-11 / b-route-11 | f816573 |
| Slew / capacitance / fanout | Liberty's | 0 / 0 / 0 pins over | 0 / 0 / 0 | route-11 / b-route-11 | f816573 |
| Clock pin slew at typical | 150 ps | 129 ps | 129 ps | route-11 / b-route-11 | f816573 |
| Stream port register skew, slow | 0.5 ns | 0.235 ns | 0.235 ns | route-11 / b-route-11 | f816573 |
| Register skew over all registers, slow (own) | 0.5 ns | **0.507 ns, missed (pending)** | 0.507 ns | route-11 / b-route-11 | f816573 |
| Mean register insertion, slow / fast (own) | 2.5 ns at slow | 2.330 ns (2.086 to 2.593) / 1.031 ns | 2.330 / 1.031 ns | route-11 / b-route-11 | f816573 |
| Macro lead, slow / fast (own) | 0.8 to 1.4 ns at slow | 1.274 / 0.551 ns | 1.274 / 0.551 ns | route-11 / b-route-11 | f816573 |
| Hold cells in all / at macro inputs (own) | 400 / 0 | 296 / 0 | 297 / 0 | route-11 / b-route-11 | f816573 |
| Placement (ideal clock) / global route, setup before detailed routing | -0.37 ns | +0.116 ns (run `p1`, the same placement) / 0.00 ns after the stage's repair (-0.538 ns before it) | - | p1, route-11 | 8afc5fe, f816573 |
| Workload energy | at most 21,000 nJ | 18,860 nJ (72.8 mW) | 18,860 nJ (75.6 mW) | route-11 / b-route-11 | f816573 |
| Static IR drop, fed at the chip strap crossings | 3% per rail | 0.090% | 0.094% | route-11 / b-route-11 | f816573 |
| Global-route overflow / router violations / antennas | 0 | 0 / 0 / 0 (`runs/congestion.png`, drawn by the final report) | 0 / 0 / 0, no incremental-route marker in any round | route-11 / b-route-11 | f816573 |
| DRC (main decks; extra decks not run) / LVS | 0 / clean | 0 / clean | 0 / clean | route-11 / b-route-11 | f816573 |
| Netlist against RTL (`rtl`) / equivalence | match / proved | match / proved | match / proved, and in every round | route-11 / b-route-11 | f816573 |
| Hand-off SPEF against sign-off's, each corner (own) | same | same | same | route-11 / b-route-11 | f816573 |
| Scan shift, every chain (own) | pass | 8 chains of 722 or 723, pass | 8 chains, pass | route-11 / b-route-11 | f816573 |
| Four-state reset after a random scan load (own) | no unknown control output | pass | pass | route-11 / b-route-11 | f816573 |
| Logic cells after synthesis | 64,000 x 1.5 | 51,438 | same netlist | route-11 | f816573 |
| Utilization, cells and macros over the core (own) | 52% at floorplan | 52.0% at floorplan, 55.6% routed | 55.6% routed | route-11 / b-route-11 | f816573 |
| Die area | at most 3,678,300 um2 | 3,678,288 um2 (2,344.80 x 1,568.70 um) | same outline | route-11 | f816573 |
| Stepping B, instances added + removed + resized + moved | at most 1,000 | | 17 after 3 rounds (4 added, 0 removed, 11 resized, 2 moved) | b-round-3 (route-11) | f816573 |

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the model's self-tests, the bench
with and without the RTL's assertions, the bench with the lane, reciprocal and two-port checks and
their bad-input test, coverage, mutants, the flow through global placement
with its constraint and floorplan checks, and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make ci` | the checks above |
| `make signoff NUM_CORES=8` | both revisions: the base flow to GDS with the post-route repair, then stepping B's ECO rounds (`eco/stepping_b.sh`); for each, `signoff run signoff/lecco_fdu.toml -D variant=... --record` with the own checks beside it; run `route-11` took 194 minutes for both revisions (base flow 95, base sign-off 20, stepping B's rounds 74 and its sign-off 25, these two beside another flow run) |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty of each corner, SDC of each mode, for both revisions, in `build/handoff/base` and `build/handoff/b`; each corner's SPEF is sign-off's extraction of that corner (`signoff run --only parasitics`), and its Liberty is written on it |
| `make stepping-b` | the stepping-B ECO rounds on a copy of the routed base database, signed off round by round; with `STEPPING_B_RESUME=1`, rounds that have their database and sign-off are kept |
| `make own-checks` | hand-off views, bench with assertions, scan shift, four-state reset and their bad-input tests, the bad-input test of the view check, utilization, clock report, clock tree structure (`make clock-tree`: levels, cells by size, gates, early and late registers, clock wire by layer), each on the hand-off SPEF of its corner; `make signoff` then compares each hand-off SPEF with the whole sign-off run's SPEF of that corner (`make view-parasitics`) |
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
