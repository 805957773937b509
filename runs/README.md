# Runs

One row per run that decided something. Setup figures are at the slow corner (1.08 V, 125 C) with
5% derate and 0.22 ns uncertainty, at the base period of 7.40 ns unless marked: ideal clock and
placement parasitics for the place runs, sign-off's extracted timing for the routed runs. Cells are after synthesis, without ABC's buffers and ties. Utilization is
standard cells and macros over the core. Overflow and DRC need global and detailed routing; a dash
means the stage was not reached.

| Run | Commit | Stage reached | WNS (ns) | TNS (ns) | Hold | Overflow | DRC | Logic cells | Area (util.) | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| place-base | 7fccdad (flow files as of 21:40, committed later in 8810b49 with changes) | detailed placement | -2.31 | -324.7 | not judged before the tree | - | - | 47,508 | 1.895 mm2 (58%) | place-trial.rst |
| place-speed | 7fccdad, `ABC_AREA=0` on the command line | detailed placement | -1.71 | -65.4 | not judged | - | - | 48,277 | 1.971 mm2 (61%) | place-trial.rst |
| place-fix2 | 8810b49 | detailed placement, then global route for the report | -1.13 (-1.40 at 7.13 ns) | -15.1 (-28.6 at 7.13 ns) | not judged | 231 (Metal5 150, Metal4 29, TopMetal1 31, Metal3 21) | - | 46,298 | 1.934 mm2 (59.5%) | place-trial.rst |
| place-fix3 | 3dadf9a | detailed placement, then global route for the report | -0.27 (-0.54 at 7.13 ns) | -0.3 (-1.9 at 7.13 ns) | not judged | 328 (Metal5 162, Metal4 77, TopMetal1 62, Metal3 26, Metal2 1) | - | 45,690 | 1.924 mm2 (59.2%) | place-trial.rst |
| route-1 | 8990881 | global routing, stopped without convergence | 0.00 after the tree (-0.49 at placement) | 0.0 after the tree (-1.1 at placement) | met at both corners after the tree (placement parasitics), 958 hold buffers | 42 to 92, swinging, at the LX2/LA2 channel mouth | - | 45,692 | 1.931 mm2 (51.6%) | route-1.rst |
| route-2 | 660235d, `make signoff` in a fresh clone | GDS and whole sign-off | -1.196 | not read | -0.082 ns at fast (5 endpoints) | 0 | 0 (router), 1 supply short | 45,692 | 54% | route-3.rst |
| route-3 | bc2a69f, `make signoff` in a fresh clone | GDS and whole sign-off | -1.107 | -5.95 | -0.0015 ns at fast (1 endpoint) | 0 | 0 (router), 1 supply short | 45,210 | 2.038 mm2 (54.4%) | route-3.rst |
| route-4 | b3bc16a flow, fc4a3ec repair, `make signoff` in a fresh clone | GDS, repair and whole sign-off | -2.004 | -72.19 | +0.054 | 0 | 26 (TV1.a), router 0 | 45,210 | 2.044 mm2 (52.1%) | route-4.rst |
| route-4b | fe13b5f, `make signoff` on route-4's flow results | repair, whole sign-off, own checks | +0.067 | 0 | +0.054 | 0 | 26 (TV1.a), router 0 | 45,208 | 2.045 mm2 (52.1%) | route-4.rst |
| route-6 | 25a528a flow, 11fb92f repair and sign-off, `make signoff-revision` in a fresh clone (first organization's RTL) | GDS, repair, whole sign-off, own checks | +0.305 (+0.035 at 7.13 ns) | 0 | +0.052 | 0 | 0 (main decks), router 0 | 46,485 | 2.057 mm2 (52.4%) | route-6.rst |
| b-round-0 | ffa8557, `eco/stepping_b.sh` on route-6 | round sign-off at 7.13 ns | +0.035 | 0 | +0.052 | - | - | same | same | stepping-b.rst |
| b-round-1 | ffa8557 | round 1, round sign-off at 7.13 ns, then whole sign-off of variant b | +0.146 | 0 | +0.052 | - | 0 (main decks), LVS clean | same, 71 instances touched | same | stepping-b.rst |
| ci-revised | ea94955, `.ci/run` in a fresh clone; then `make place place-report` | global placement (CI), detailed placement and a global route for the report | -0.27 after detailed placement | -1.06 | not judged | 29 | - | 51,448 | 47.6% at floorplan | this table |
| route-7 | 0e3afd5 flow to `5_route`, 25129f3 repair and sign-off, `make signoff` in a fresh clone (revised RTL, derived outline) | GDS, repair, whole sign-off, own checks | -0.296 | -0.696 | +0.020 | 0 | 0 (main decks), router 0 | 51,438 | 1.072 mm2 (52.0% at floorplan, 57.6% routed) | route-7.rst |
| b-round-0 (route-7) | 25129f3, `eco/stepping_b.sh` on route-7's database | round sign-off at 7.13 ns | -0.566 | -4.381 | +0.020 | - | - | same | same | stepping-b.rst |
| b-round-1 (route-7) | 25129f3 | round 1 and its sign-off at 7.13 ns | -0.430 | -1.036 | +0.019 | - | - | 209 instances touched | same | stepping-b.rst |
| b-round-2 (route-7) | 3ac949a, resumed after round 1 | round 2 and its sign-off at 7.13 ns | -0.369 | -0.630 | +0.019 | - | - | 291 instances touched | same | stepping-b.rst |
| b-round-3 (route-7) | f8923b0, resumed after round 2 | round 3 (sizing on round 2's routes) and its sign-off at 7.13 ns | +0.051 | 0 | +0.019 | - | - | 312 instances touched | same | stepping-b.rst |
| route-8 | a6a2e49 repair on route-7's `5_route` (flow 0e3afd5), sign-off again at a2884f0 | two-pass repair, GDS, whole sign-off, own checks | +0.239 (-0.031 at 7.13 ns) | 0 | +0.022 | 0 | 0 (main decks), router 0 | 51,438 | 1.073 mm2 (52.0% at floorplan, 57.6% routed) | route-8.rst |
| b-round-0 (route-8) | f8923b0, `eco/stepping_b.sh` on route-8's database | round sign-off at 7.13 ns | -0.031 | -0.053 | +0.022 | - | - | same | same | stepping-b.rst |
| b-round-1 (route-8) | f8923b0 | round 1 and its sign-off at 7.13 ns | -0.024 | -0.024 | +0.022 | - | - | 115 instances touched | same | stepping-b.rst |
| b-round-2 (route-8) | f8923b0 | round 2 and its sign-off at 7.13 ns | +0.051 | 0 | +0.022 | - | - | 141 instances touched | same | stepping-b.rst |
| b-round-3 (route-8) | f8923b0 | round 3 and its sign-off at 7.13 ns, final report and GDS | +0.050 | 0 | +0.022 | - | - | 156 instances touched | same | stepping-b.rst |
| b-route-8 | aaf0f60, `signoff run -D variant=b --record` on round 3's database, then own checks | whole sign-off of stepping B, own checks, hand-off views | +0.050 (7.13 ns) | 0 | +0.022 | 0 (incremental) | 0 (main decks), LVS clean | 156 instances touched | 57.6% routed | stepping-b.rst |
| release-1.0 (route-8) | aaf0f60 (base) and ad44b8c (b), `signoff run --release` in a clone inside the project's folder | release sign-off of both revisions | +0.239 / +0.050 | 0 | +0.022 | - | 0 (main decks), LVS clean | same | same | README.md |
| route-9 | 7dadc55, `make signoff NUM_CORES=8` in a fresh clone inside the project's folder | synthesis to GDS with the two-pass repair, whole sign-off and own checks of both revisions | +0.239 (-0.031 at 7.13 ns) | 0 | +0.022 | 0 | 0 (main decks), router 0 | 51,438 | 1.073 mm2 (52.0% at floorplan, 57.6% routed) | route-9.rst |
| b-round-0 (route-9) | 7dadc55, `eco/stepping_b.sh` in `make signoff` | round sign-off at 7.13 ns | -0.031 | -0.053 | +0.022 | - | - | same | same | route-9.rst |
| b-round-1 (route-9) | 7dadc55 | round 1 and its sign-off at 7.13 ns | -0.024 | -0.024 | +0.022 | - | - | 115 instances touched | same | route-9.rst |
| b-round-2 (route-9) | 7dadc55 | round 2 and its sign-off at 7.13 ns | +0.051 | 0 | +0.022 | - | - | 141 instances touched | same | route-9.rst |
| b-round-3 (route-9) | 7dadc55 | round 3 and its sign-off at 7.13 ns, final report and GDS | +0.050 | 0 | +0.022 | - | - | 156 instances touched | same | route-9.rst |
| b-route-9 | 7dadc55, whole sign-off of variant b in `make signoff`, own checks beside it | whole sign-off of stepping B, own checks, hand-off views | +0.050 (7.13 ns) | 0 | +0.022 | 0 (incremental) | 0 (main decks), LVS clean | 156 instances touched | 57.6% routed | route-9.rst |
| release-1.0 (route-9) | 7dadc55, `signoff run --release` on route-9's databases in the same clone | release sign-off of both revisions | +0.239 / +0.050 | 0 | +0.022 | - | 0 (main decks), LVS clean | same | same | route-9.rst |
| clock-tree trials c1 to c6 | 8afc5fe (route-9's flow at 01c9936 with the tree settings of each trial) | tree stage with its repair on route-9's placement | +0.2 (estimate after the repair) | 0 | 132 to 648 hold cells at the tree stage | - | - | same | same | clock-tree.rst |
| p1 | 8afc5fe, timing-driven placement | detailed placement (ideal clock) | +0.116 (-0.154 at 7.13 ns) | 0.0 (-1.4 at 7.13 ns) | not judged | - | - | same | 54.0% placed | clock-tree.rst |
| g1, g4 | 8afc5fe with the flow of the next commit (g4) and an earlier balance (g1), on p1's placement | global route | 0.00 after the stage's repair (-0.437 and -0.538 before it) | 0 | 0 and 52 hold cells at global route, 200 and 228 at the tree stage | 0 | - | same | same | clock-tree.rst |
| route-10 | 721ad6c, `make signoff NUM_CORES=8` in a fresh clone inside the project's folder | synthesis to GDS with the two-pass repair, whole sign-off and own checks of both revisions | +0.222 (-0.048 at 7.13 ns) | 0 (-0.053 at 7.13 ns) | +0.044 | 0 | 0 (main decks), router 0 | 51,438 | 1.002 mm2 (52.0% at floorplan, 55.6% routed) | route-10.rst |
| b-round-0 (route-10) | 721ad6c, `eco/stepping_b.sh` in `make signoff` | round sign-off at 7.13 ns | -0.048 | -0.053 | +0.044 | - | - | same | same | route-10.rst |
| b-round-1 (route-10) | 721ad6c | round 1 and its sign-off at 7.13 ns; round 2 cut off by the end of the session | +0.157 | 0 | +0.044 | - | - | 14 instances touched | same | route-10.rst |
| route-11 | `make signoff NUM_CORES=8` in a fresh clone made at 9b5b23c (flow and ECO files of 721ad6c) and moved to f816573 during the base's detailed routing | synthesis to GDS with the two-pass repair, whole sign-off and own checks of both revisions, views on sign-off's extraction | +0.222 (-0.048 at 7.13 ns) | 0 (-0.053 at 7.13 ns) | +0.044 | 0 | 0 (main decks), router 0 | 51,438 | 1.002 mm2 (52.0% at floorplan, 55.6% routed) | route-11.rst |
| b-round-0 (route-11) | f816573, `eco/stepping_b.sh` in `make signoff` | round sign-off at 7.13 ns | -0.048 | -0.053 | +0.044 | - | - | same | same | route-11.rst |
| b-round-1 (route-11) | f816573 | round 1 and its sign-off at 7.13 ns | +0.157 | 0 | +0.044 | - | - | 14 instances touched | same | route-11.rst |
| b-round-2 (route-11) | f816573 | round 2 and its sign-off at 7.13 ns | +0.157 | 0 | +0.044 | - | - | 17 instances touched | same | route-11.rst |
| b-round-3 (route-11) | f816573 | round 3 (no edit) and its sign-off at 7.13 ns, final report and GDS | +0.157 | 0 | +0.044 | - | - | 17 instances touched | same | route-11.rst |
| b-route-11 | f816573, whole sign-off of variant b in `make signoff`, own checks beside it | whole sign-off of stepping B, own checks, hand-off views | +0.157 (7.13 ns) | 0 | +0.044 | 0 (incremental) | 0 (main decks), LVS clean | 17 instances touched | 55.6% routed | route-11.rst |
| release-1.1 (route-11) | b501655 (base) and 49d5ad4 (b), `signoff run --release` on route-11's databases in the same clone | release sign-off of both revisions | +0.222 / +0.157 | 0 | +0.044 | - | 0 (main decks), LVS clean | same | same | route-11.rst |
| route-12 | f816573 with `LECCO_CLOCK_WINDOW = 0.30` in `flow/config.mk`, `make finish NUM_CORES=8` from the tree stage on route-11's placement | first post-route repair pass; the touch-up pass stopped with RSZ-0074 | +0.206 (repair's own estimate on sign-off's extraction) | 0 | +0.022 | 0 | router 0 | same | - | route-11.rst |
