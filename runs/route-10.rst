route-10: ``make signoff`` of release 1.1 from a clean checkout at 721ad6c
=======================================================================

Run ``route-10`` is ``make signoff NUM_CORES=8`` in a fresh clone of commit 721ad6c inside the
project's folder, with ``build/`` linked to an empty folder. It built the base with the clock
tree of release 1.1 (``doc/plan.rst``, Clock tree) from synthesis to GDS, then stepping B's ECO
rounds on a copy of the routed base, then the whole sign-off of each revision with its own checks
beside it. The base flow took 208 minutes, since the rebuild of route-9 for the diagnosis
(``runs/clock-tree.rst``) shared the machine until 04:00; detailed routing alone took 85 minutes
against route-9's 35.

What changed against route-9
----------------------------

Placement is timing-driven; the tree has ``buf_4`` leaves and ``buf_16`` trunks every 200 um,
no dummy loads and no 200 um rule; drivers over 8 loads are cloned at their level; the tree
builder's 52 delay buffers are replaced by 74 ``buf_4`` stages of the flow's group balance; the
macro branch has a buffer per half column; and the tree stage repairs setup by sizing only. The
tree stage logged::

    [INFO FLW-0526] Clock drivers over a fanout of 8 cloned 5 times
    [INFO FLW-0530] Removed 52 delay buffers of the tree builder
    [INFO FLW-0532] Clock groups (coarse): 36 padded with 74 buffers; latest register 2.521 ns
    [INFO RSZ-0032] Inserted 206 hold buffers.

Detailed placement read +0.213 ns after the placement repair, global route -0.538 ns before its
repair and +0.188 ns after it (report: 0.00 ns), with no overflow. The post-route repair
(``repair.txt``)::

    pass repair on 5_route
    before  setup WNS -0.371 ns TNS -1.756 ns, hold WNS -0.030 ns, slew violations 7, capacitance violations 14
    port register clocks: 154 port registers, mean arrival 2.323 ns, 0 leaves delayed, 0 registers more than 0.3 ns late
    repaired setup WNS 0.201 ns TNS 0.000 ns, hold WNS -0.130 ns, slew violations 0, capacitance violations 0
    edits: 92 cells new or resized, 92 cells new, resized or moved, 192 nets to route, 117 wires removed
    pass touch-up on 7_repair
    before  setup WNS 0.077 ns TNS 0.000 ns, hold WNS -0.042 ns, slew violations 1, capacitance violations 0
    repaired setup WNS 0.208 ns TNS 0.000 ns, hold WNS 0.020 ns, slew violations 0, capacitance violations 0
    edits: 17 cells new or resized, 17 cells new, resized or moved, 36 nets to route, 24 wires removed
    antenna repair rounds: 2, nets over the ratio after them: 0

The first pass left hold at -0.130 ns: its second design-rule repair, after the hold repair,
buffered nets on hold-critical paths. The touch-up pass repaired it, as it is there to do. No
port leaf needed a delay cell any more.

Verdicts
--------

The base's whole sign-off with ``--record`` and its own checks beside it::

    SIGNOFF PASS lecco_fdu-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks base: exit 0 (log build/own/base.log)

Setup +0.222 ns at slow (+1.725 typical, +1.826 fast; shift +1.559), hold +0.044 ns fast and
+0.156 ns slow, no electrical miss, clock-pin slew 129 ps at typical, port register skew
0.235 ns, DRC 0 in the main decks, LVS clean, router 0, IR drop 0.090%, workload power 72.83 mW
and energy 18,860 nJ against the goal's 21,000 nJ. The own checks: the bench with the RTL's
assertions and the lane, reciprocal and two-port checks with their bad-input tests pass; scan
shift through all 8 chains (5,777 scan flops, 722 or 723 a chain) and the four-state reset after a
random scan load pass; utilization 55.6%; the clock report as in the table below. ``signoff run
--release`` was not run on this database: stepping B did not finish (below).

Before and after
----------------

Route-9's figures are from its own records (``runs/route-9.rst``) and the diagnosis
(``runs/clock-tree.rst``); route-10's from this run's sign-off, own checks (``build/own``) and
``power/instances.tsv`` split by the clock cells of the final database. The clock report of both
runs read the hand-off SPEF extracted with nominal RC at both corners; ``runs/route-11.rst``
gives the same base's figures on sign-off's extraction of each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9 (release 1.0)
     - route-10 (release 1.1)
   * - Register insertion, slow: min / mean / max
     - 2.33 / 3.55 / 4.67 ns
     - 2.01 / 2.26 / 2.51 ns
   * - Register skew, slow / fast
     - 2.34 / 0.95 ns
     - 0.494 / 0.259 ns
   * - Register insertion, fast: mean
     - 1.57 ns
     - 1.07 ns
   * - Macro lead, slow / fast (mean)
     - 2.87 / 1.18 ns
     - 1.265 / 0.553 ns
   * - Hold cells in all / at macro inputs
     - 792 / 0
     - 296 / 0
   * - Clock tree cells (final database)
     - 2,604 (1,796 buf_16 and 606 dummy loads at the tree stage)
     - 1,603 (851 buf_16, 714 buf_4, 38 gates)
   * - Workload power
     - 88.9 mW
     - 72.8 mW
   * - Clock / sequential / combinational / macro / leakage
     - 32.66 / 22.08 / 17.91 / 16.24 / 0.02 mW
     - 18.27 / 22.11 / 16.21 / 16.24 / 0.01 mW
   * - Clock leaves / trunks / delay and balance buffers / dummy loads / hold cells
     - 17.45 / 11.99 / 1.34 / 1.48 / 0.14 mW
     - 10.14 / 7.22 / 0.44 / 0 / 0.03 mW
   * - Workload energy (258,963 ns)
     - 23,022 nJ
     - 18,860 nJ
   * - Setup WNS / TNS at 7.40 ns, slow
     - +0.239 / 0 ns
     - +0.222 / 0 ns
   * - Setup WNS / TNS at 7.13 ns, slow (round 0)
     - -0.031 / -0.053 ns, 3 endpoints
     - -0.048 / -0.053 ns, 2 endpoints
   * - Hold WNS, fast / slow
     - +0.022 / +0.110 ns
     - +0.044 / +0.156 ns
   * - Clock pin slew at typical / port register skew
     - 98 ps / 0.188 ns
     - 129 ps / 0.235 ns
   * - Setup before detailed routing: placement / global route
     - -0.69 / -0.77 ns
     - +0.213 (after its repair) / 0.00 ns
   * - Post-route repair edits, pass 1 / touch-up
     - 548 / 73
     - 92 / 17
   * - Placed cells / cell area / utilization
     - 73,298 / 1.073 mm2 / 57.6%
     - 70,520 / 1.002 mm2 / 55.6%
   * - Signal wire length / vias
     - 4.105 m / 498,433
     - 3.740 m / 471,993
   * - Clock wire length (Metal2 / Metal3 / Metal4 / Metal5 / TopMetal1)
     - 187.9 mm (53.4 / 94.0 / 27.7 / 11.2 / 1.6)
     - 166.3 mm (47.1 / 83.8 / 21.4 / 12.5 / 1.4)
   * - IR drop
     - 0.1205%
     - 0.090%


Stepping B
----------

``eco/stepping_b.sh`` started on a copy of route-10's base at 05:47. Round 0, the base at
7.13 ns, read -0.048 ns on 2 endpoints (TNS -0.053 ns; ``cfg_req[3]`` to ``u_bank_v3.wdata_q[5]``,
the configuration write data to the far east bank) with hold +0.044 ns, against route-9's
-0.031 ns on 3 endpoints. Round 1's session read -0.195 ns before its edits and +0.002 ns after
them, with 1 cell added, 11 resized and 2 moved. Its round sign-off (parasitics, slack,
electrical, equivalence, frozen items) passed with setup +0.157 ns at 7.13 ns and hold +0.044 ns
fast and +0.156 ns slow, 14 instances against the base. Round 2's session (-0.002 to +0.004 ns,
no rebuffer chain) was routing when the working session had to end, so rounds 2 and 3 and stepping
B's whole sign-off did not run. They stay open: the next run is ``make signoff`` again from a clean checkout, or
``make stepping-b`` on this base.
