route-6: closure classes on the first organization's RTL
=========================================================

Run ``route-6`` is the whole base flow in a fresh clone with an empty home, at ``NUM_CORES=8``,
on the RTL of the first organization (frozen at bc2a69f). The stages up to ``5_route`` ran at
commit 25a528a. The clone was then brought to 11fb92f, which changed only the post-route repair
(now a flow stage, ``flow/repair.sh``), the Makefile, ``eco/`` and the documents; the functional
SDC gained its revision switch with the same base constraints, and its date was set back so that
the flow did not start again. ``make signoff-revision VARIANT=base`` then ran the repair stage,
the whole sign-off and the own checks. Stepping B was tried on the result (``runs/stepping-b.rst``).

New against route-4b: the synthesis hook that keeps register arrays as flip-flops
(``flow/synth_registers.tcl``), the Metal5 strap offset, clock wires estimated as Metal4 in the
tree stage with the macro inputs left out of its hold repair, and the repair stage with the flow's
0.2 ns setup margin, a buffer at every macro output above 85% of its capacitance limit, a second
design-rule pass and a fanout split.

Flow
----

Global routing had no overflow and detailed routing no violation::

    Total          2370660        544181           22.95%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

Hold repair at the tree stage skipped the macro inputs and inserted 240 buffers (939 in route-4);
the global-route repair inserted 154. The repair stage read sign-off's extraction of
``5_route.odb``::

    before  setup WNS -0.316 ns TNS -1.676 ns, hold WNS -0.018 ns, slew violations 22, capacitance violations 15
    macro outputs: 44 nets above 54.4 fF buffered at the pin
    fanout: 1 buffers added
    repaired setup WNS 0.201 ns TNS 0.000 ns, hold WNS 0.020 ns, slew violations 2, capacitance violations 0
    edits: 166 cells new or resized, 166 cells new, resized or moved, 377 nets to route, 266 wires removed

Stage times at 8 threads: synthesis 4.3 min, floorplan 1, placement 10.7, tree 3.4, global route
17.8, detailed route 64.6, repair stage 49 (extraction, repair, antenna and fill, final report
and GDS).

Sign-off
--------

``SIGNOFF FAIL lecco_fdu-base (not signed off): 24 passed; failed: rtl, drc, clocks, electrical;
open: goals``. In ``rtl`` and ``drc`` only the pending rows failed, because nothing failed under
them any more::

    fail pending/registers: nothing fails under the pending row lecco_fdu:rtl:registers: remove the row
    drc deck pass ran 590 KLayout rules
    fail pending/*: nothing fails under the pending row lecco_fdu:drc: remove the row
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_bank_v1.wdata_q[37]$_DFF_P_/D 2.667 ns (at most 2.507), _098970_/Y 2.582 ns (at most 2.507)
    fail slew/func/typ_1p20V_25C: 171.22 ps (at most 150), u_bank_v0.wdata_q[35]$_DFF_P_/CLK; 4 of 6447 pins over

The register match proved all but 10 of 22,579 compare points, which rest on 20,000 random
cycles. The capacitance and fanout misses of route-4b are gone. Two new misses stand in the
pending list: a weak gate 970 um from the write-data register it drives, which repair_design
did not buffer (the repair stage now buffers such a driver, 88ef9a8, not yet routed), and four
clock pins of one leaf net whose sinks span 180 x 330 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4b
     - route-6
   * - Setup WNS, func, slow (7.40 ns)
     - +0.067 ns
     - +0.305 ns
   * - Setup WNS at 7.13 ns (stepping B round 0)
     - -0.203 ns, 18 endpoints, TNS -1.357 ns
     - +0.035 ns, no endpoint, TNS 0
   * - Hold WNS, fast / slow
     - +0.054 / +0.113 ns
     - +0.052 / +0.182 ns
   * - Electrical pins over
     - 3 (slew, capacitance, fanout)
     - 2 (slew, one net)
   * - DRC markers, main decks
     - 26 TV1.a
     - 0
   * - Netlist against RTL
     - 5,109 of 5,908 differ
     - match (10 of 22,579 points by simulation)
   * - Clock pin slew at typical
     - within 150 ps
     - 4 pins at up to 171 ps
   * - Hold cells, total / at macro inputs
     - 1,039 / 562
     - 408 / 0
   * - Macro lead, slow / fast
     - 1.89 / 0.81 ns
     - 1.90 / 0.83 ns
   * - Register skew, slow / fast
     - 0.66 / 0.29 ns
     - 0.90 / 0.44 ns
   * - Logic cells after synthesis
     - 45,208
     - 46,485
   * - Placed cells, cell area, utilization
     - 66,525, 1.048 mm2, 52.1%
     - 66,820, 1.060 mm2, 52.4%
   * - IR drop VDD / VSS
     - 0.116% / 0.131%
     - 0.119% / 0.122%
   * - Power on the workload
     - 111.3 mW
     - 112.6 mW

Own checks passed: the bench with the RTL's assertions, scan shift through all 8 chains (805 and
806 flops), the four-state reset after a random scan load, and both bad-input tests fail as they
must. The register skew grew against route-4b, and its cause was not read.

What was not run: the kit's extra rule decks (left out above 10,000 cells), and any routed run of
the revised organization's RTL.
