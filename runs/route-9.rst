route-9: ``make signoff`` from a clean checkout at 7dadc55
==========================================================

Run ``route-9`` is ``make signoff NUM_CORES=8`` in a fresh clone of commit 7dadc55, inside the
project's folder so that sign-off compares the locked limits, with ``build/`` linked to an empty
folder. It rebuilt both revisions from the committed files: the base flow from synthesis to GDS
with the two-pass post-route repair, then stepping B's three ECO rounds on a copy of the routed
base database, then the whole sign-off of each revision with its own checks beside it. Afterwards
``signoff run signoff/lecco_fdu.toml -D variant=... --release`` ran on each revision's database in
the same clone. A first start of this run on an earlier machine was ended by a restart of that
machine during stepping B; its base figures up to that point were the same as below. It is not
counted.

What it shows
-------------

The clean checkout rebuilds run ``route-8``'s base exactly at 8 threads: the repair stage's report
(``repair.txt``) is line for line route-8's (pass 1 from -0.863 ns to -0.071 ns with 548 edits, the
touch-up to +0.201 ns with 73 edits, no antenna left), and the final netlist ``6_final.v`` has the
same MD5 sum as route-8's (``5cc92f0f...``). Stepping B's rounds on it read the same as on
route-8 (below). Since route-8 the files that the flow reads changed by one RTL assertion with no
logic (63e7674), the ``make signoff`` target, and the hand-off script's Liberty views; none of them
changes the layout.

Verdicts
--------

``make signoff`` (whole sign-off with ``--record``, own checks beside it)::

    SIGNOFF PASS lecco_fdu-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks base: exit 0
    SIGNOFF PASS lecco_fdu-b: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks b: exit 0

``signoff run --release`` on the same databases::

    SIGNOFF PASS lecco_fdu-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lecco_fdu-b: 31 passed; not applicable: rebuilt, levels, faults

In the release runs ``record`` compares the figures with ``runs/signoff.csv`` (16 items for the
base, 17 for stepping B); the whole runs of ``make signoff`` wrote the same figures to it again
(``--record``), so the file did not change. Notes that sign-off printed in every run: equivalence and the register match compare with
``scan_en`` at 0 and leave the scan outputs out; 6 of 20,595 compare points of the register match
rest on 20,000 random cycles (the lanes' reciprocal bit 23); the kit's extra rule decks were not
run (``decks.extra_rules`` is false above 10,000 cells) and density was not checked; the SRAM
macros are black boxes in DRC and LVS; power comes from a zero-delay run, without glitch power;
IR drop is static, with ideal supplies at the feed points.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (7.40 ns)
     - Stepping B (7.13 ns)
   * - Setup WNS, func slow / typical / fast
     - +0.239 / +1.728 / +1.826 ns
     - +0.050 / +1.728 / +1.826 ns
   * - Setup WNS, shift slow
     - +1.568 ns
     - +1.568 ns
   * - Hold WNS, fast / typical / slow
     - +0.022 / +0.045 / +0.110 ns
     - +0.022 / +0.050 / +0.110 ns
   * - Electrical pins over (slew, capacitance, fanout)
     - 0
     - 0
   * - Clock-pin slew at typical / port register skew at slow
     - 98 ps / 0.188 ns
     - 98 ps / 0.188 ns
   * - DRC (main decks) / LVS / router violations
     - 0 / clean / 0
     - 0 / clean / 0
   * - Power on the workload / IR drop
     - 88.9 mW / 0.1205%
     - 92.3 mW / 0.125%
   * - Placed cells / cell area / utilization routed
     - 73,298 / 1.073 mm2 / 57.6%
     - 73,308 / 1.073 mm2 / 57.6%
   * - Wire length / vias
     - 4.105 m / 498,433
     - 4.107 m / 498,507
   * - ``bench_horizon_cycles`` / coverage lines, branches / mutants all, control
     - 7,780 / 99.0%, 98.6% / 90%, 90% (27 of 30, 18 of 20)
     - same RTL
   * - Instances touched (added + removed + resized + moved)
     - -
     - 156 (9 added, 0 removed, 96 resized, 51 moved)

Own checks (``build/own/base.log``): the 11 bench runs with the RTL's assertions and the lane,
reciprocal and two-port checks pass, and each bad-input test of those checks fails as it must; scan
shift through all 8 chains (5,777 scan flops, 722 or 723 a chain) passes and rejects the netlists
with the scan data or the scan enable tied low; the four-state reset after a random scan load
passes and fails without reset (162 faults); utilization 57.6%; register insertion at slow 2.33 to
4.67 ns (mean 3.55, skew 2.34 ns); the 154 port registers at fast 1.54 to 1.64 ns; macro lead at
fast 1.18 ns mean; 792 hold cells, none at a macro input; the reciprocal's stages where route-8 had
them (318, 351, 55 and 353 to 795 um). Own checks of stepping B (``build/own/b.log``): the
same bench runs and bad-input tests, scan shift through all 8 chains and the four-state reset
pass; utilization 57.6%; register insertion at slow 3.55 ns mean (skew 2.34 ns); the port
registers at slow 3.44 to 3.68 ns; 795 hold cells, none at a macro input. Both revisions' hand-off
views were written (``build/handoff/base`` and ``build/handoff/b``); the fast Liberty view of the
base gives ``out_valid`` 2.111 ns clock-to-output at the smallest load, as on route-8's database.

Stepping B's rounds
-------------------

``eco/stepping_b.sh``, called by ``make signoff``, on a copy of this run's routed base database.
Sign-off's figures of each round (``parasitics,slack,electrical,equiv`` and, from round 1 on,
``frozen``):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS / TNS, func slow
     - Failing endpoints
     - Hold WNS, fast / slow
     - Total added, removed, resized, moved
   * - 0 (the base at 7.13 ns)
     - -0.031 ns / -0.053 ns
     - 3 (lane 2's multiplier, ``operand_a_q[8]`` to ``product_sum_q[20]``)
     - +0.022 / +0.110 ns
     - 0
   * - 1
     - -0.024 ns / -0.024 ns
     - 1 (the same multiplier, from ``operand_b_q[22]``)
     - +0.022 / +0.110 ns
     - 115 (1, 0, 74, 40)
   * - 2
     - +0.051 ns / 0
     - 0
     - +0.022 / +0.110 ns
     - 141 (9, 0, 86, 46)
   * - 3
     - +0.050 ns / 0
     - 0
     - +0.022 / +0.110 ns
     - 156 (9, 0, 96, 51)

Each round's report (``round_N.txt``) is line for line that of the same round on route-8
(``runs/stepping-b.rst``). Rounds 0 and 1 print ``SIGNOFF FAIL`` and rounds 2 and 3 ``SIGNOFF
PARTIAL``, since a round's sign-off runs only its groups; ``make signoff`` prints those lines of
the log with the whole sign-off's verdict, which is the last line of each revision.

Stage times
-----------

At ``NUM_CORES=8`` on this machine, read from the logs' times. This machine ran the stages about
twice as fast as the one that ran route-7 and route-8, with the same results.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis / floorplan / placement / clock tree
     - 2 / 0.5 / 5.6 / 2.4
   * - Global route / detailed route
     - 6 / 35
   * - Post-route repair: extraction and pass 1 / extraction and touch-up
     - 13 / 10.5
   * - Antenna repair and fill / final report and GDS
     - 19 / 5
   * - Base flow in all (14:06 to 15:45)
     - 99
   * - Base whole sign-off (own checks beside it, 8 minutes)
     - 16
   * - Stepping B: round 0 sign-off, rounds 1 to 3 with their sign-offs, final report and GDS
     - 60 (15:45 to 16:45)
   * - Stepping B whole sign-off (own checks beside it)
     - 16.5
   * - ``make signoff`` in all
     - 176 (14:06 to 17:02)
   * - ``signoff run --release``, base / b
     - 16.5 / 17

What was not run: the kit's extra rule decks; a proof of the 6 register-match points that
sign-off compared by simulation.
