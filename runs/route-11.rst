route-11: release 1.1 again, with the views and clock figures on sign-off's corners
===================================================================================

Run ``route-11`` is ``make signoff NUM_CORES=8`` in a fresh clone inside the project's folder,
with ``build/`` linked to an empty folder. The clone was made at 9b5b23c, whose flow, ECO and
constraint files are those of 721ad6c (run ``route-10``), and was moved to f816573 during the
base's detailed routing. f816573 changes only the hand-off step, the clock reports and the own
checks, none of which the flow or the ECO rounds read, so every stage ran on the files that
f816573 holds. The base flow took 95 minutes alone on the machine.

The base came out as route-10's to the last figure: the same post-route repair report
(``-0.371 ns`` before, 92 and 17 edits), the same 70,520 cells, 3.740 m of wire and 471,993
vias, and the same sign-off figures.

Views and clock figures on nominal RC
-------------------------------------

Until f816573 the hand-off step extracted the routed database once with the kit's nominal rules,
in the slow and in the fast session alike, and wrote both corners' SPEF and Liberty from that
extraction. The clock report and the clock-tree report read those files. Sign-off times the slow
corner with maximum RC and the fast corner with minimum RC; its SPEF of the slow corner carries
``*C_UNIT 1.12 PF`` and that of the fast corner ``*C_UNIT 0.88 PF``. So the views and the clock
figures of route-10 were neither corner's.

The new check ``scripts/view_parasitics.py`` compares each hand-off SPEF with the whole sign-off
run's SPEF of the same corner. On the views that the old hand-off step writes (run here on
route-11's base with ``scripts/handoff.tcl`` of 9b5b23c) it fails::

    slow: C_UNIT 1 / 1.12, nets 71057 / 71057, largest difference in total capacitance 10.7143%
    slow: FAIL *C_UNIT 1 PF in the view, 1.12 PF in sign-off's
    slow: FAIL 71057 nets differ in total capacitance by over 0.01%, worst u_ingress\.cfg_value_q\[16\] by 10.71%
    fast: C_UNIT 1 / 0.88, nets 71057 / 71057, largest difference in total capacitance 13.6364%
    fast: FAIL *C_UNIT 1 PF in the view, 0.88 PF in sign-off's
    fast: FAIL 71057 nets differ in total capacitance by over 0.01%, worst _096887_ by 13.64%
    view parasitics: FAIL

On the views of f816573, which copy sign-off's extraction of each corner, it passes with no
difference for either revision.

Before and after
----------------

The same routed base, read with nominal RC in both corners (the hand-off step and clock report of
9b5b23c, run on route-11's base, which give route-10's recorded figures to the last digit) and
with sign-off's RC of each corner (f816573, ``build/own/base``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Nominal RC
     - Sign-off's RC
   * - Register insertion, slow: min / mean / max
     - 2.011 / 2.255 / 2.505 ns
     - 2.086 / 2.330 / 2.593 ns
   * - Register skew, slow / fast
     - 0.494 / 0.259 ns
     - 0.507 / 0.242 ns
   * - Register insertion, fast: mean
     - 1.069 ns
     - 1.031 ns
   * - Macro clock pins, slow / fast: mean
     - 0.913 / 0.470 ns
     - 0.975 / 0.437 ns
   * - Macro lead, slow / fast: mean (worst pin)
     - 1.265 (1.092) / 0.553 (0.435) ns
     - 1.274 (1.095) / 0.551 (0.440) ns
   * - Stream port registers, slow / fast
     - 2.011 to 2.492 / 0.964 to 1.158 ns
     - 2.086 to 2.581 / 0.924 to 1.115 ns
   * - ``out_valid`` clock-to-output in the Liberty view, smallest slew and load, slow / fast
     - 2.652 / 1.234 ns
     - 2.702 / 1.208 ns

The register skew at the slow corner is 0.507 ns, 7 ps over the 0.5 ns target. The latest
registers are the 179 behind the egress unit's gate (2.567 to 2.593 ns); the next latest group,
the read-data registers of ``V3``, ends at 2.532 ns. The earliest are the ingress beat registers
(2.086 ns) and the model store's input registers (2.092 ns). The flow's balance
(``flow/clock_balance.tcl``) brings every group within 0.40 ns of the latest register on the
placement estimate, and routing with sign-off's slow RC adds 0.107 ns to that window, against the
0.1 ns that the plan left for it.

Trial with a 0.30 ns window (route-12)
--------------------------------------

To see whether a tighter balance meets the target, a second clone of f816573 took route-11's
synthesis, floorplan and placement results (the same inputs, copied with their order of dates
kept) and ran ``make finish NUM_CORES=8`` from the tree stage with ``LECCO_CLOCK_WINDOW = 0.30``
in ``flow/config.mk``, beside route-11's stepping B. The tree stage logged::

    [INFO FLW-0532] Clock groups (coarse): 37 padded with 104 buffers; latest register 2.521 ns
    [INFO FLW-0532] Clock groups (fine): 4 padded with 4 buffers; latest register 2.547 ns
    [INFO RSZ-0032] Inserted 234 hold buffers.

against 74 and 0 buffers and 206 hold buffers with 0.40 ns. Global route gave the same setup
after its repair (+0.188 ns) and fewer hold cells (45 against 72). The first post-route repair
pass started from -0.247 ns (route-11: -0.371 ns) and ended at +0.206 ns with hold +0.022 ns
(route-11: -0.130 ns). The clock report on its database (``7_repair.odb``) and sign-off's
extraction of it read, at slow and fast:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-11 (0.40 ns)
     - route-12, first repair pass (0.30 ns)
   * - Register insertion, slow: min / mean / max
     - 2.086 / 2.330 / 2.593 ns
     - 2.216 / 2.420 / 2.662 ns
   * - Register skew, slow / fast
     - 0.507 / 0.242 ns
     - 0.446 / 0.236 ns
   * - Macro lead, slow / fast
     - 1.274 / 0.551 ns
     - 1.346 / 0.579 ns
   * - Hold cells
     - 296
     - 287

Its touch-up pass then stopped in the second ``repair_design`` of ``flow/post_route.tcl``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place24631/X' and net 'net24630' at grid (831600, 147600): found route to 1 pins, expected 2

So route-12 reached neither GDS nor sign-off, and this session had no time left for a fix and a
new run of both revisions. The flow keeps 0.40 ns, and the skew stands in ``signoff/pending``
with route-11's figure. The window of 0.30 ns meets the target with 54 ps to spare and keeps
the mean insertion and the macro lead inside their bounds, but the lead leaves only 54 ps to its
1.4 ns limit. Next: find why the touch-up pass's global routes miss a pin of ``net24630`` and
run both revisions again at 0.30 ns.

Stepping B
----------

``eco/stepping_b.sh`` ran the same three rounds on a copy of the base, beside the base's
sign-off. Each round's figures are its round sign-off's at 7.13 ns; instances are counted against
the base by sign-off's frozen check.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS (TNS)
     - Hold, fast / slow
     - Edits
     - Instances touched
   * - 0 (the base)
     - -0.048 ns (-0.053 ns, 2 endpoints)
     - +0.044 / +0.156 ns
     - -
     - 0
   * - 1
     - +0.157 ns (0)
     - +0.044 / +0.156 ns
     - 1 added, 11 resized, 2 moved
     - 14
   * - 2
     - +0.157 ns (0)
     - +0.044 / +0.156 ns
     - 3 added (its session read -0.002 ns)
     - 17
   * - 3
     - +0.157 ns (0)
     - +0.044 / +0.156 ns
     - none (its session read +0.004 ns)
     - 17

Round 0's misses are the configuration write data to the far east bank (``cfg_req[3]`` to
``u_bank_v3.wdata_q[5]``). Rounds 0 and 1 came out as in route-10. The rounds took 74 minutes
from the base's GDS to stepping B's, while route-12 shared the machine.

Verdicts
--------

The whole sign-off of each revision with ``--record`` and its own checks beside it::

    SIGNOFF PASS lecco_fdu-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks base: exit 0 (log build/own/base.log)
    SIGNOFF PASS lecco_fdu-b: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks b: exit 0 (log build/own/b.log)

Base at 7.40 ns: setup +0.222 ns at slow (+1.826 fast, shift +1.559), hold +0.044 ns fast and
+0.156 ns slow, clock-pin slew 129 ps, port register skew 0.235 ns, IR drop 0.090%, 72.8 mW and
18,860 nJ on the workload. Stepping B at 7.13 ns: setup +0.157 ns, hold as the base's, IR drop
0.094%, 75.6 mW and 18,860 nJ, 17 instances touched. In both, DRC 0 in the main decks and LVS
clean, and the own checks pass: bench with assertions and the lane checks (base), scan shift
through all 8 chains, the four-state reset, the view check (``make view-parasitics``) and the
clock report, whose register skew of 0.507 ns is listed as missed. The hand-off views of both
revisions are in ``build/handoff``.

Then ``signoff run --release`` on the same databases in the same clone, the base at b501655
(which adds the pending row of the skew) and stepping B at 49d5ad4 (which also commits this run's
``runs/signoff.csv``, since ``record`` compares the figures with it; the base's rows did not
change)::

    SIGNOFF PASS lecco_fdu-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lecco_fdu-b: 31 passed; not applicable: rebuilt, levels, faults

The first start of stepping B's release run, at b501655 with release 1.0's stepping-B rows still
in ``runs/signoff.csv``, was stopped before its ``record`` check and started again at 49d5ad4.
