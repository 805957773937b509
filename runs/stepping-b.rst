Stepping B: timing ECO rounds at 7.13 ns
========================================

Stepping B is made from a copy of the base's routed database by the rounds in ``eco/``
(``eco/stepping_b.sh``). Round 0 is the base database timed at 7.13 ns; round N starts from
sign-off's extraction of round N-1, makes its edits, routes them incrementally and repairs
antennas, and is signed off for timing in both modes at the slow, typical and fast corners, for
the electrical rules, for equivalence with the frozen netlist and for the frozen items of
``signoff/b.toml`` (logic, pins, pin order, outline, clock tree). The rows are sign-off's.

Rounds in run route-11
----------------------

``make signoff NUM_CORES=8`` from a clean checkout (run ``route-11``, ``runs/route-11.rst``)
rebuilt release 1.1's base as route-10 had and ran the three rounds to the end. Round 0 read
-0.048 ns on 2 endpoints (TNS -0.053 ns), round 1 +0.157 ns with 14 instances (1 added, 11
resized, 2 moved), round 2 +0.157 ns with 3 more added after its session read -0.002 ns, and
round 3 made no edit. Hold was +0.044 ns fast and +0.156 ns slow in every round, and stepping B
touches 17 instances in all. The whole sign-off of variant ``b`` gave ``SIGNOFF PASS
lecco_fdu-b: 30 passed`` (run ``b-route-11``), and its own checks pass.

Rounds in run route-10 (cut off)
--------------------------------

``make signoff NUM_CORES=8`` from a clean checkout at 721ad6c (run ``route-10``,
``runs/route-10.rst``) built the base of release 1.1 with its new clock tree and started the same
three rounds on a copy of it. Round 0 read -0.048 ns on 2 endpoints (TNS -0.053 ns) with hold
+0.044 ns fast; round 1's session took -0.195 ns to +0.002 ns with 14 instances (1 added, 11
resized, 2 moved), and its round sign-off passed with +0.157 ns at 7.13 ns and hold +0.044 ns
fast. One round was enough on the new base. The working session ended during round 2's routing,
so no sign-off of variant ``b`` as a whole ran on this base.

Rounds in run route-9
---------------------

``make signoff NUM_CORES=8`` from a clean checkout at 7dadc55 (run ``route-9``,
``runs/route-9.rst``) rebuilt the base and ran the same three rounds on a copy of its routed
database. Every round's report and sign-off figures came out as on route-8 below: round 0
-0.031 ns on 3 endpoints (TNS -0.053 ns), round 1 -0.024 ns on 1 endpoint, round 2 +0.051 ns and
round 3 +0.050 ns, hold +0.022 ns fast and +0.110 ns slow in every round, 156 instances touched
(9 added, 0 removed, 96 resized, 51 moved). The whole sign-off of variant ``b`` gave ``SIGNOFF
PASS lecco_fdu-b: 30 passed`` (run ``b-route-9``), and its own checks pass. The rounds took 60
minutes from the base's final database to stepping B's GDS, on a machine that ran all stages about
twice as fast as the one of the route-8 rounds.

Rounds on route-8
-----------------

``eco/stepping_b.sh`` ran at f8923b0 with ``NUM_CORES=8`` in a clone holding a copy of run
``route-8``'s base database (the base that signs off at 7.40 ns). The same three round scripts
ran as on route-7 (below); each was written for a cause that route-7's rounds showed, and on
route-8 each found less to do.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS / TNS, func slow
     - Failing endpoints
     - Hold WNS, fast / slow
     - Added, removed, resized, moved (round, session count)
     - Total against the base (sign-off's count)
     - What limited it
   * - 0 (the base at 7.13 ns)
     - -0.031 ns / -0.053 ns
     - 3
     - +0.022 / +0.110 ns
     - 0
     - 0
     - lane 2's multiplier, operand register into the partial-product sum
   * - 1 (``eco/round_1.tcl``)
     - -0.024 ns / -0.024 ns
     - 1
     - +0.022 / +0.110 ns
     - 1, 0, 74, 40
     - 115 (1, 0, 74, 40)
     - the same multiplier path, which the session read as met within 16 ps
   * - 2 (``eco/round_2.tcl``)
     - +0.051 ns / 0
     - 0
     - +0.022 / +0.110 ns
     - 8, 0, 12, 6
     - 141 (9, 0, 86, 46)
     - nothing in timing or electrical rules; equivalence and frozen items pass
   * - 3 (``eco/round_3.tcl``)
     - +0.050 ns / 0
     - 0
     - +0.022 / +0.110 ns
     - 0, 0, 10, 5
     - 156 (9, 0, 96, 51)
     - nothing; the round sized against its session's reading (-0.124 ns), which sign-off does not share

Setup in ``shift`` is +1.568 ns at slow and setup in ``func`` at fast +1.826 ns in every round.

Round 0 is route-8's base at 7.13 ns: three endpoints of lane 2's Booth multiplier miss by 31 ps
at most (``operand_a_q[8]`` to ``product_sum_q[20]``); the base's repair had taken out the
rebuffer chains and met 7.40 ns with its 0.2 ns margin, so the round-0 miss is 0.27 ns smaller
than its setup slack at 7.40 ns, as the period difference gives.

Round 1 sized against sign-off's extraction and found no slew driver to buffer::

    before  setup WNS -0.188 ns TNS -3.638 ns, hold WNS -0.017 ns, slew violations 0, capacitance violations 0
    edited  setup WNS -0.016 ns TNS -0.027 ns, hold WNS 0.022 ns, slew violations 0, capacitance violations 0
    cells added 1, removed 0, resized 74, moved 40; 165 nets to route, 0 wires removed
    incremental global route: 0 congestion markers
    antenna repair rounds: 0, nets over the ratio after them: 0

Round 2 found no rebuffer chain; its design-rule repair with 15% margin added 8 buffers, and the
sizing met setup in the session::

    before  setup WNS -0.220 ns TNS -0.899 ns, hold WNS -0.014 ns, slew violations 0, capacitance violations 0
    rebuffer chains: 0 cells removed
    edited  setup WNS 0.000 ns TNS 0.000 ns, hold WNS 0.022 ns, slew violations 0, capacitance violations 0
    cells added 8, removed 0, resized 12, moved 6; 44 nets to route, 36 wires removed
    incremental global route: 0 congestion markers
    antenna repair rounds: 1, nets over the ratio after them: 0

Sign-off read +0.051 ns. Its slack item failed only on the pending row of stepping B's open setup
(``nothing fails under the pending row ...: remove the row``), so the row was removed. Round 3
then resized 10 cells and moved 5 against its session's reading of -0.124 ns, where sign-off read
+0.050 ns after it. The rounds' session, with both corners loaded and the placement estimate on
the nets that a round changes, reads setup 0.1 to 0.2 ns worse than sign-off here; round 3's
changes are that difference, not a sign-off miss. The 15 instances are counted in the total.

Round times at 8 threads: 25 to 35 minutes a round for the edits, the incremental route, antenna
repair and the round's sign-off; the flow's final report and GDS of round 3 took 8 minutes.

The whole sign-off of variant ``b`` on round 3's final database (``signoff run
signoff/lecco_fdu.toml -D variant=b --record`` at aaf0f60, run ``b-route-8``), after stepping B's
pending rows were removed::

    SIGNOFF PASS lecco_fdu-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record

with setup +0.050 ns and hold +0.022 ns, 156 instances touched (goal at most 1,000), power 92.3 mW
on the workload at 7.13 ns, IR drop 0.125%, DRC 0 in the main decks, LVS clean, port register
skew 0.188 ns and clock-pin slew 98 ps. A first attempt of that run was ended by the machine's
out-of-memory killer while three sign-off runs shared the machine; it was run again alone. The
own checks of variant ``b`` pass: scan shift through all 8 chains, the four-state reset after a
random scan load, utilization 57.6%, 795 hold cells with none at a macro input, register insertion
3.55 ns mean at slow and 1.57 ns at fast as in the base; its hand-off views are built, with the
SDC of ``func`` at 7.13 ns.


Rounds on route-7
-----------------

The rounds first ran on a copy of run ``route-7``'s base database (``eco/stepping_b.sh``), in a
clone of route-7's results: rounds 0 and 1 at commit
25129f3 with ``NUM_CORES=7``, round 2 at 3ac949a with ``NUM_CORES=8``, resumed after round 1
(``STEPPING_B_RESUME=1``), and round 3 at f8923b0 with ``NUM_CORES=6``, resumed after round 2. Each round is signed off for timing in both modes at the slow,
typical and fast corners, for the electrical rules, for equivalence with the frozen netlist and,
from round 1 on, for the frozen items of ``signoff/b.toml`` (logic, pins, pin order, outline,
clock tree). The rows are sign-off's.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS / TNS, func slow
     - Failing endpoints
     - Hold WNS, fast / slow
     - Added, removed, resized, moved (round, session count)
     - Total against the base (sign-off's count)
     - What limited it
   * - 0 (the base at 7.13 ns)
     - -0.566 ns / -4.381 ns
     - 50
     - +0.020 / +0.108 ns
     - 0
     - 0
     - lane 1's accumulator behind a rebuffer chain; one capacitance and one slew pin
   * - 1 (``eco/round_1.tcl``)
     - -0.430 ns / -1.036 ns
     - 4
     - +0.019 / +0.107 ns
     - 5, 0, 139, 65
     - 209 (5, 0, 139, 65)
     - the rebuffer chain, which sizing cannot shorten; the capacitance pin
   * - 2 (``eco/round_2.tcl``)
     - -0.369 ns / -0.630 ns
     - 3
     - +0.019 / +0.113 ns
     - 11, 66, 19, 6
     - 291 (16, 66, 146, 63)
     - lane 2's write data into bank ``N0`` across the core; electrical rules clean
   * - 3 (``eco/round_3.tcl``)
     - +0.051 ns / 0
     - 0
     - +0.019 / +0.113 ns
     - 1, 0, 15, 8
     - 312 (17, 66, 159, 70)
     - nothing in timing or electrical rules; equivalence and frozen items pass

Setup in ``shift`` is +1.568 ns slow and +1.826 ns fast in every round. Equivalence with the
frozen netlist and the frozen items pass in rounds 1 and 2.

Round 0 is the base at 7.13 ns: WNS -0.566 ns on 50 endpoints, TNS -4.381 ns. The worst path is
the accumulator of lane 1 through the rebuffer chain that the base's post-route repair strung
(``runs/route-7.rst``); the other misses are the lanes' multiplier and accumulator paths and lane
writes into the banks. Round 0 also carries the base's capacitance pin (``fanout19097``, 313.6 fF)
and macro-input slew pin (``u_bank_v2`` ``A_DIN[14]``, 0.620 ns).

Round 1 (``eco/round_1.tcl``) put a buffer at the driver of the slew pin's net and sized against
setup::

    before  setup WNS -0.685 ns TNS -20.435 ns, hold WNS -0.015 ns, slew violations 1, capacitance violations 1
    slew: buffer at the driver of u_bank_v2.wdata_q\[14\]
    edited  setup WNS -0.456 ns TNS -1.197 ns, hold WNS 0.021 ns, slew violations 0, capacitance violations 1
    cells added 5, removed 0, resized 139, moved 65; 319 nets to route, 314 wires removed

Sizing could not reach the chain path (-0.430 ns at sign-off), and the capacitance pin stayed.
The round's session, with both corners loaded, again read setup about 0.12 ns worse than sign-off.

Round 2 (``eco/round_2.tcl``) took out the rebuffer chains of four or more cells, moving each
chain's loads to its driving net, then ran the design-rule repair and sized against setup::

    before  setup WNS -0.546 ns TNS -3.359 ns, hold WNS -0.017 ns, slew violations 0, capacitance violations 1
    rebuffer chain: 18 cells from rebuffer19354 removed, loads on _016848__unchained
    rebuffer chain: 35 cells from rebuffer19323 removed, loads on net19323_unchained
    rebuffer chains: 66 cells removed
    unchained setup WNS -0.134 ns TNS -1.752 ns, hold WNS -0.017 ns, slew violations 0, capacitance violations 1
    edited  setup WNS 0.002 ns TNS 0.000 ns, hold WNS 0.020 ns, slew violations 0, capacitance violations 0
    cells added 11, removed 66, resized 19, moved 6; 63 nets to route, 52 wires removed

Five chains went (66 cells), the accumulator path met, and the capacitance pin was repaired, so
the electrical rules pass. Sign-off read -0.369 ns on three endpoints where the session read
+0.002 ns: the worst path is now a lane write of lane 2 into the write-data register of ``N0``,
the one lane-written bank in the west column, whose nets were routed again in this round and
came out longer than the session's placement estimate. The sign-off's path shows the cause: the write data leave
lane 2's register through fanout buffers of the smallest size (``sg13g2_buf_1`` driving 157 and
222 fF at 1.0 to 1.4 ns of slew), on nets that the round had routed again. The last round's detailed route after reloading found 145 violations before it converged to
none, and one antenna round was needed.

Round 3 (``eco/round_3.tcl``, the buffering of slew drivers and the sizing of round 1 as shared
procedures, f8923b0) sized against sign-off's extraction of round 2's routes::

    before  setup WNS -0.482 ns TNS -2.074 ns, hold WNS -0.017 ns, slew violations 0, capacitance violations 0
    edited  setup WNS 0.000 ns TNS 0.000 ns, hold WNS 0.020 ns, slew violations 0, capacitance violations 0
    cells added 1, removed 0, resized 15, moved 8; 35 nets to route, 0 wires removed
    incremental global route: 0 congestion markers
    antenna repair rounds: 0, nets over the ratio after them: 0

Its first run stopped in the incremental global route with ``GRT-0116`` (congestion); the rounds
now let that route finish with ``-allow_congestion`` and count its markers into the round's
report, and the second run had none. Sign-off read setup +0.051 ns at 7.13 ns, hold +0.019 ns
fast and +0.113 ns slow, electrical rules, equivalence and frozen items passing, 312 instances
touched. The slack item failed only on the pending row of the open setup, which had nothing left
to fail. The whole sign-off of variant ``b`` on route-7's rounds was not run, since the base was
then repaired again (run ``route-8``) and stepping B made anew from it.

Earlier trial on route-6
------------------------

The round scripts were first tried on run ``route-6``, the first organization's RTL, where the
base met 7.13 ns as it stood. That trial is not a release figure; its record follows.

``eco/stepping_b.sh`` (commit ffa8557) ran at ``NUM_CORES=6`` in the clone of run ``route-6``,
on a copy of its routed base database (first organization's RTL, bc2a69f). Each round was signed
off for timing in both modes at the slow, typical and fast corners, for the electrical rules, for
equivalence with the frozen netlist and, from round 1 on, for the frozen items of
``signoff/b.toml`` (logic, pins, pin order, outline, clock tree). The rows below are sign-off's.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS / TNS, func slow
     - Failing endpoints
     - Hold WNS, fast / slow
     - Added, removed, resized, moved (round)
     - Total
     - What limited it
   * - 0 (the base at 7.13 ns)
     - +0.035 ns / 0
     - 0
     - +0.052 / +0.182 ns
     - 0
     - 0
     - slew: 2 pins of one net over the limit
   * - 1 (``eco/round_1.tcl``)
     - +0.146 ns / 0
     - 0
     - +0.052 / +0.182 ns
     - 1, 0, 46, 24
     - 71
     - nothing in timing or electrical rules; equivalence and frozen items pass

Setup in ``shift`` is +1.557 ns slow and +1.825 ns fast in both rounds.

Round 0 showed that the base, repaired with its 0.2 ns setup margin, already meets 7.13 ns. Its
only miss was the net of the base's pending slew row: ``_098970_`` (``sg13g2_a21oi_2``) drives
``u_bank_v1.wdata_q[37]`` about 970 um away, 2.67 ns against 2.51 ns. Round 1 put an
``sg13g2_buf_8`` at the driver::

    before  setup WNS -0.155 ns TNS -3.508 ns, hold WNS 0.021 ns, slew violations 2, capacitance violations 0
    edited  setup WNS 0.002 ns TNS 0.000 ns, hold WNS 0.021 ns, slew violations 0, capacitance violations 0
    cells added 1, removed 0, resized 46, moved 24; 105 nets to route, 104 wires removed

The round's own session loads both corners at once and read setup at -0.155 ns where sign-off
read +0.035 ns, so its sizing pass resized 46 cells and swapped pins on 53 that sign-off did not
ask for. They cost 70 of the 71 instances counted; a later round should size only against
sign-off's own paths. The round took 36 minutes for the edits and the incremental route and 30
for antenna repair and fill.

Before the script was pointed at route-6 it was tried on route-4b's database, where round 0 read
-0.203 ns on 18 endpoints (reset-tree fanout buffers and the lanes' partial-product adders); a
sizing round took it to -0.004 ns on one endpoint with 225 instances touched. That trial is not a
release figure.

The whole sign-off of variant ``b`` on the last round (``signoff run -D variant=b --record``,
with a pending list for the first organization's RTL: its throughput row, the clock-slew row and
its mutant survivor) gave ``SIGNOFF FAIL lecco_fdu-b (not signed off): 26 passed; failed: power,
ir, goals; open: clocks``. Timing, electrical rules, equivalence, the register match, the frozen
items, routing, DRC (main decks) and LVS passed. ``power`` and ``ir`` failed because the bench's
workload run clocks at 7.40 ns::

    fail period/clk: the workload test=workload runs clk at 7.4 ns, and the mode func signs it off at 7.13 ns

``goals`` failed on the first RTL's throughput (47,843) and because the instance goal named its
formula as the figure; with the formula under ``value`` (committed after the run) a rerun of
``frozen`` and ``goals`` read ``cells_touched=71``. The own checks of variant ``b``: scan shift
through all 8 chains and the four-state reset pass. This stepping is of the first organization's RTL; the revised RTL has no
routed base yet, so stepping B must be made again from its base.
