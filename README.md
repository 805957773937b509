# Lecco-FDU

Lecco-FDU is the articulated-body forward-dynamics unit of a robot-arm motion controller. It takes
joint states for a horizon of up to eight knot points of an arm with up to eight revolute joints
from the MPC solver, runs the three passes of the articulated-body algorithm in 24-bit fixed point
on four multiply-accumulate lanes, and returns the joint accelerations. It is one flat block,
`lecco_fdu`, in IHP SG13G2 with thirteen SRAM macros, built with OpenROAD-flow-scripts and our own
Tcl hooks.

![Routed lecco_fdu](runs/route.png)

Routed and repaired database of run `route-10`: macros purple, lanes and reciprocal green,
sequencer, crossbar and transform builder orange, ingress and egress blue, other cells grey,
channel blockages hatched.

**Status: release 1.1 in progress. Its base, built by run `route-10` (`make signoff` from a
clean checkout at 721ad6c), gives `SIGNOFF PASS lecco_fdu-base: 29 passed` with every own check
passing. Stepping B has not yet been signed off on it: round 0 read -0.048 ns at 7.13 ns on 2
endpoints (TNS -0.053 ns), and round 1 (14 instances) met 7.13 ns with +0.157 ns and hold
+0.044 ns by its round sign-off, but the run was ended during round 2, before stepping B's whole
sign-off.** The released revisions are those of release 1.0, commit
01c9936 (run `route-9` at 7dadc55), which stays buildable from it; the stepping-B column below
is release 1.0's.

Release 1.1 rebuilt the clock tree on the same RTL, outline, pins, macros and power grid
(`doc/plan.rst`, Clock tree; diagnosis and trials in `runs/clock-tree.rst`). Placement is
timing-driven, the tree has `sg13g2_buf_4` leaves and `sg13g2_buf_16` trunks every 200 um
without dummy loads, the tree builder's delay buffers are replaced by the flow's own balance of
the clock gates and free branches, and the tree stage repairs setup by sizing only. Against
release 1.0 at the slow corner: register insertion 2.01 to 2.51 ns (mean 2.26 ns) for 2.33 to
4.67 ns (mean 3.55 ns), register skew 0.494 ns for 2.34 ns, macro lead 1.27 ns for 2.87 ns, 296
hold cells for 792, workload power 72.8 mW for 88.9 mW (clock network 18.3 mW for 32.7 mW), and
18,860 nJ of workload energy for 23,022 nJ. Global route reads 0.00 ns after its repair (-0.77 ns
before), and the post-route repair needed 92 and 17 edits (548 and 73).

- The RTL is frozen (a3ec4d4, one assertion corrected at 63e7674 with the logic unchanged): all
  11 bench runs pass with `bench_horizon_cycles` at 7,780 against 8,448, coverage is 99.0% of
  lines and 98.6% of branches, and 27 of 30 mutants are caught (18 of 20 in control logic).
- Open: stepping B's rounds and whole sign-off on route-10's base, then `signoff run --release`
  on both revisions and the release commit of 1.1. In `signoff/pending`: five mutant survivors
  (6, 10, 22, 90, 110), each with why no port-level test catches it.
- Weaknesses, not limits: the register skew of 0.494 ns at slow leaves 6 ps of the 0.5 ns
  target; the macro lead at the fast corner is 0.55 ns (0.44 ns at its worst pin), so the bank
  registers' clock-to-output carries the rest of the macros' fast hold; the ECO rounds'
  two-corner session reads setup 0.1 to 0.2 ns worse than sign-off; the slew-buffer procedure
  stands in both `flow/post_route.tcl` and `eco/rounds.tcl`, and the session set-up of
  `scripts/clock_tree.tcl` repeats that of `scripts/clock_report.tcl`; 6 of 20,595 points of the
  register match rest on random simulation, not proof; the kit's extra rule decks are not run
  (above 10,000 cells, as configured).

## Targets and measured results

Timing is sign-off's, with extracted parasitics, 5% derate and the specification's uncertainty.
The base's figures are of run `route-10` (`make signoff NUM_CORES=8` from a clean checkout at
721ad6c), the base of release 1.1. Stepping B's are release 1.0's, of its rounds on route-9's
base (`b-round-N (route-9)`) and its whole sign-off (`b-route-9`), at 7dadc55. Release 1.0's base
figures are in `runs/route-10.rst` beside route-10's.

| Target | Limit | Base (7.40 ns) | Stepping B (7.13 ns) | Run | Commit |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed | release 1.0: SIGNOFF PASS, 30 passed; `--release` 31 passed | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Testbench, 11 runs | all pass | 11 of 11, also with the RTL's assertions and the lane checks | same RTL | route-10 | 721ad6c |
| Line / branch coverage | 90% / 90% | 99.0% / 98.6% | same RTL | route-10 | 721ad6c |
| Mutants, all / control | 85% / 70% | 27 of 30 / 18 of 20 (survivors listed) | same RTL | route-10 | 721ad6c |
| `bench_horizon_cycles` | at most 8,448 | 7,780 | same RTL | route-10 | 721ad6c |
| Setup WNS, `func`, slow | 0; base +0.2 ns for stepping B | +0.222 ns (round 0 at 7.13 ns: -0.048 ns on 2 endpoints, TNS -0.053 ns) | release 1.0: +0.050 ns (round 3 on route-9) | route-10 / b-round-3 (route-9) | 721ad6c / 7dadc55 |
| Setup WNS, `func` fast; `shift` slow | 0 | +1.826; +1.559 ns | +1.826; +1.568 ns | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Hold WNS, fast / slow | 0 | +0.044 / +0.156 ns | +0.022 / +0.110 ns | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Slew / capacitance / fanout | Liberty's | 0 / 0 / 0 pins over | 0 / 0 / 0 | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Clock pin slew at typical | 150 ps | 129 ps | 98 ps | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Stream port register skew, slow | 0.5 ns | 0.235 ns | 0.188 ns | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Register skew over all registers, slow (own) | 0.5 ns | 0.494 ns | release 1.0: 2.34 ns | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Mean register insertion, slow / fast (own) | 2.5 ns at slow | 2.255 ns (2.011 to 2.505) / 1.069 ns | release 1.0: 3.55 ns | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Macro lead, slow / fast (own) | 0.8 to 1.4 ns at slow | 1.265 / 0.553 ns | release 1.0: 2.87 / 1.18 ns | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Hold cells in all / at macro inputs (own) | 400 / 0 | 296 / 0 | release 1.0: 795 / 0 | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Placement (ideal clock) / global route, setup before detailed routing | -0.37 ns | +0.116 ns (run `p1`, the same placement) / 0.00 ns after the stage's repair (-0.538 ns before it) | - | p1, route-10 | 8afc5fe, 721ad6c |
| Workload energy | at most 21,000 nJ | 18,860 nJ (72.8 mW) | release 1.0: 92.3 mW at 7.13 ns (about 23,000 nJ) | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Static IR drop, fed at the chip strap crossings | 3% per rail | 0.090% | 0.125% | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Global-route overflow / router violations / antennas | 0 | 0 / 0 / 0 (`runs/congestion.png`, drawn by route-10's final report) | 0 incremental-route markers in every round | route-10 / b-round-N (route-9) | 721ad6c / 7dadc55 |
| DRC (main decks; extra decks not run) / LVS | 0 / clean | 0 / clean | 0 / clean | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Netlist against RTL (`rtl`) / equivalence | match / proved | match / proved | equivalence and frozen items pass in every round | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Scan shift, every chain (own) | pass | 8 chains of 722 or 723, pass | 8 chains, pass | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Four-state reset after a random scan load (own) | no unknown control output | pass | pass | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Logic cells after synthesis | 64,000 x 1.5 | 51,438 | same netlist | route-10 | 721ad6c |
| Utilization, cells and macros over the core (own) | 52% at floorplan | 52.0% at floorplan, 55.6% routed | 57.6% routed | route-10 / b-route-9 | 721ad6c / 7dadc55 |
| Die area | at most 3,678,300 um2 | 3,678,288 um2 (2,344.80 x 1,568.70 um) | same outline | route-10 | 721ad6c |
| Stepping B, instances added + removed + resized + moved | at most 1,000 | | release 1.0: 156 after 3 rounds (9 added, 0 removed, 96 resized, 51 moved) | b-round-3 (route-9) | 7dadc55 |

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the model's self-tests, the bench
with and without the RTL's assertions, the bench with the lane, reciprocal and two-port checks and
their bad-input test, coverage, mutants, the flow through global placement
with its constraint and floorplan checks, and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make ci` | the checks above |
| `make signoff NUM_CORES=8` | both revisions: the base flow to GDS with the post-route repair, then stepping B's ECO rounds (`eco/stepping_b.sh`); for each, `signoff run signoff/lecco_fdu.toml -D variant=... --record` with the own checks beside it; run `route-10` took 208 minutes to the base's GDS at 8 threads while another build shared the machine, and 30 minutes for the base's sign-off; run `route-9` took 176 minutes for both revisions alone on the machine (base flow 99, base sign-off 16, stepping B's rounds 60, its sign-off 16.5) |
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
