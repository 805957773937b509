route-4 and route-4b: RTL-freeze outline, post-route repair, whole sign-off
==========================================================================

Run ``route-4`` is ``make signoff NUM_CORES=8`` in a fresh clone with an empty home and build
folder. The flow stages ran at commit b3bc16a; before the repair stage started, the clone was
brought to fc4a3ec, which changed only the repair scripts (``eco/``), the Makefile and the
documents, so the stages already built stayed as they were. Run ``route-4b`` is ``make
signoff NUM_CORES=8`` at commit fe13b5f on a copy of route-4's flow results (synthesis to
``6_final``, unchanged from b3bc16a to fe13b5f): the repair stage, the sign-off and the own
checks ran again with the repair scripts of e69ed90 and the pending list after route-4.

New against route-3: the outline of the RTL freeze (core 2,426.88 x 1,617.84 um), rows 3 um
short of every macro, the Metal5 strap order that cleared the supply short, slew and
capacitance margins of 20% in the flow's repairs, the post-route repair stage, and the kit's
extra rule decks left out of sign-off.

Flow
----

Global routing had no overflow after two extra iterations::

    Total          2366091        542953           22.95%             0 /  0 /  0

Detailed routing ended with no violation, and two antenna rounds (62 and 13 diodes) left no
antenna. The flow's final report, with its own extraction, read setup and hold met.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes (8 threads)
   * - Synthesis
     - 4.4
   * - Floorplan
     - 1.0
   * - Placement (global, resize, detailed)
     - 15.2
   * - Clock tree
     - 4.5
   * - Global route with repair
     - 12.4
   * - Detailed route with antenna rounds
     - 72.7
   * - Final report and GDS
     - 7.4

Post-route repair
-----------------

The repair round reads sign-off's extraction of the routed database (``signoff run --only
parasitics``, 3 minutes). On route-4's database, before any edit::

    before  setup WNS -0.330 ns TNS -5.623 ns, hold WNS -0.023 ns, slew violations 8, capacitance violations 29

In route-4 the round (fc4a3ec) read only the SPEF, so the resizer judged the nets that it changed
by wire-load models. It reported setup +0.032 ns after repair, but repair_design had put two
``sg13g2_buf_1`` on long wires of the reset tree (1.61 and 1.01 ns), and sign-off read setup
-2.004 ns on 80 endpoints from ``rst_results_q`` to ``u_seq.op_capt``. Hold was met. Two more
faults of the first scripts showed on route-3's database: ``check_antennas`` stopped with
``invalid command name "drc"`` after a second detailed route in the repair session, and
``insert_buffer`` crashed without ``-buffer_name`` and ``-net_name``. The antenna repair now runs
in a session of its own (``eco/antennas.tcl``).

For route-4b (e69ed90) every net first gets the placement estimate and the SPEF then replaces it
on the routed nets, so that changed nets are re-estimated. That session read -1.03 ns after
repair_design, and setup repair brought it back. Drivers still over the capacitance limit (23,
macro outputs at 64 fF and lane write-back registers at 300 fF) got a buffer at their pin::

    capacitance: 23 drivers over the limit after repair_design, 23 buffered at the pin
    repaired setup WNS 0.053 ns TNS 0.000 ns, hold WNS 0.021 ns, slew violations 0, capacitance violations 0
    edits: 156 cells new or resized, 156 cells new, resized or moved, 314 nets to route, 185 wires removed

Sign-off
--------

Run route-4b ended SIGNOFF FAIL with 24 checks passed: electrical failed on three pins that no pending row covered, and rtl, drc and goals stayed open on their rows.

.. list-table::
   :header-rows: 1

   * - Check
     - route-4 (repair of fc4a3ec)
     - route-4b (repair of e69ed90)
   * - Setup, ``func``, slow
     - -2.004 ns, 80 endpoints, TNS -72.19 ns
     - +0.067 ns (met)
   * - Hold, worst of both modes and corners
     - +0.054 ns
     - +0.054 ns (met)
   * - Slew / capacitance / fanout
     - 1 pin (``u_bank_lx2`` ``A_DIN[12]``, 0.5964 against 0.5952 ns) / 24 pins at slow (worst
       ``fanout18691/X`` 385 fF, ``u_bank_la2`` ``A_DOUT[22]`` 92 fF) / 1 pin (``wire12267/X``,
       11 against 8)
     - 1 pin (same ``A_DIN[12]``) / 1 pin (``u_bank_lx2`` ``A_DOUT[1]``, 70.45 fF) / 1 pin (``wire12267/X``, 11)
   * - Routing (opens, shorts, rules)
     - 0 / 0 / 0; failed only on the pending row of the fixed short
     - 0 / 0 / 0, pass
   * - LVS
     - clean; failed only on the pending row of the fixed short
     - clean, pass
   * - DRC (main decks)
     - 26 TV1.a, no NW.b1
     - 26 TV1.a (same grid)
   * - Static IR drop, VDD / VSS
     - 0.116% / 0.131%
     - 0.116% / 0.131%
   * - Power, workload at the typical corner
     - 111.3 mW
     - 111.3 mW
   * - ``rtl``
     - 5,109 of 5,908 next states differ
     - 5,109 of 5,908 next states differ
   * - Verdict
     - SIGNOFF FAIL (22 passed)
     - SIGNOFF FAIL (24 passed)

The 26 TV1.a markers sit at y = 1628.99 um under every TopMetal1 strap: the last VSS Metal5
strap lay across the core's top edge, pdngen cut it to 1.22 um, and its TopVia1 cuts broke the
rule. Commit bf762ce moves the straps (offset 11.34 um), and a floorplan of the new grid has its
straps from 21.68 to 1626.40 um, inside the core; not yet routed. The NW.b1 markers of route-2
are gone with the row halos. The kit's extra rule decks were not run (``decks.extra_rules =
false``, as a release leaves them out over 10,000 cells); density was not checked.

Own checks of route-4b on ``base-eco``: scan shift through all 8 chains (6,267 flops) passes, the four-state reset simulation passes, and both bad-input tests fail as they must. Utilization 52.1% (66,525 cells, 1.048 mm2, macros 0.997 mm2). Register insertion 2.72 ns mean at slow and 1.26 ns at fast, skew 0.66 and 0.29 ns, macro lead 1.89 and 0.81 ns, 562 hold cells at macro inputs (budget 500) of 1,039.

Open
----

- ``rtl``: synthesis turns the register arrays into memories and merges equal flip-flops.
  ``flow/synth_registers.tcl`` (committed after these runs) passed the check on a floorplan
  database; it needs a routed run.
- ``drc``: TV1.a, fixed in the grid script after these runs, not yet routed.
- ``bench_horizon_cycles`` and the hold cells at macro inputs, as listed in ``signoff/pending``.
