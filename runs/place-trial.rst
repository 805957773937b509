Trial netlist through placement
===============================

The first four runs take the full RTL through synthesis, floorplan, scan swap and stitching,
global placement, repair and detailed placement (``make place``, eight threads, variants ``base``,
``speed``, ``fix2`` and ``fix3``). They decided the ABC script and the first round of RTL timing fixes.

place-base
----------

With ABC's area script the placed design missed setup by 2.31 ns, with about 500 failing
endpoints::

    tns max -324.71
    wns max -2.31
    Design area 1894917 um^2 58% utilization.

Grouping the failing paths by start and end unit showed four causes:

- ``u_seq -> g_lane`` (83 endpoints, -1.90 ns). The sequencer's ``op_knot`` register selected the
  local-file entries and reciprocal registers inside every lane, so one flop drove hundreds of mux
  inputs through eleven ``buf_1`` fanout buffers.
- ``g_lane -> g_lane`` (198 endpoints, -2.31 ns). The writeback rounding was mapped as a 34-bit
  ripple increment, and setup repair then strung 40 ``rebuffer`` cells in front of ``wb_value``.
- ``u_xform -> u_xform`` (64 endpoints, -2.04 ns), the builder's partial products.
- ``u_ingress -> u_stage0/1`` (48 endpoints, -1.45 ns) and ``u_xform -> u_bank_lx*`` (-1.20 ns):
  request logic in front of a long wire, ending in an ``a21oi_1`` that drove 0.19 pF.

place-speed
-----------

The same netlist source with ABC's speed script (``ABC_AREA=0``) gave -1.71 ns and -65.4 ns of
TNS for 1.6% more logic cells, so the speed script became the flow's setting.

place-fix2
----------

The RTL fixes (commit 8810b49): per-lane registered one-hot operand selects decoded in the
sequencer; the rounding increment in four 6-bit groups kept apart with ``keep``; the V write merge
from registers; the builder's multiplier as Booth digits with a carry-save tree and a carry-select
sum; registered requests from ingress and the builder to the banks; and setup repair before the
tree without rebuffering. The result::

    tns max -15.10
    wns max -1.13
    Design area 1934008 um^2 60% utilization.

The worst path is now the lanes' one-cycle accumulate loop: ``term_valid_q`` (merged by synthesis
across the four lanes, so one flop fans out to all of them) gates the addend in front of the 40-bit
add, and the adder is mapped with long carry chains. The RTL change that fixes it is named:
register the addend already zeroed when no term is valid, keep one ``term_valid`` per lane, and
build the 40-bit accumulate adder as a carry-select adder whose group carries are kept from being
folded back.

place-fix3
----------

The named change, a zero addend registered in the multiply stage for a cycle without a valid term
(commit 3dadf9a), took the flag out of the loop. One endpoint is left, inside the reciprocal::

    tns max -0.27
    wns max -0.27
    Design area 1923530 um^2 59% utilization.
    Startpoint: u_recip.valid_q[11]$_SDFF_PP0_
    Endpoint: u_recip.partial_low_carry_q$_DFF_P_

``make place-report`` on this database gives 62,309 placed instances, 0.926 mm2 of cells and
0.997 mm2 of macros (59.2%), WNS -0.269 ns and TNS -0.3 ns at 7.40 ns, and WNS -0.539 ns and TNS
-1.9 ns at 7.13 ns. Placed setup is within 5% of the period (-0.37 ns) at 7.40 ns. Global routing
of this placement ends with 328 overflow (Metal5 162, Metal4 77, TopMetal1 62, Metal3 26, Metal2
1), in the same east channels (``runs/congestion.png`` is drawn from this run).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at 7.40 ns
     - TNS
     - Failing endpoints
     - Logic cells
     - Utilization
   * - place-base
     - -2.31
     - -324.7
     - about 500
     - 47,508
     - 58%
   * - place-speed
     - -1.71
     - -65.4
     - not counted
     - 48,277
     - 61%
   * - place-fix2
     - -1.13
     - -15.1
     - not counted
     - 46,298
     - 60%
   * - place-fix3
     - -0.27
     - -0.3
     - 1
     - 45,690
     - 59%

``make place-report`` on the ``place-fix2`` database (``scripts/place_report.tcl``) gives 63,159
placed instances, 0.937 mm2 of cells and 0.997 mm2 of macros (59.5% of the core), WNS -1.127 ns and
TNS -15.1 ns at 7.40 ns, and WNS -1.397 ns and TNS -28.6 ns at 7.13 ns. Global routing of the same
database, with the flow's layer adjustments, ended after 50 extra iterations with congestion::

    Metal3          359518        185645           51.64%             2 /  0 / 21
    Metal4          509129        108149           21.24%             0 /  1 / 29
    Metal5          663359        141581           21.34%             3 /  0 / 150
    TopMetal1       122869          6683            5.44%             0 /  1 / 31
    Total          1861167        536815           28.84%             5 /  2 / 231

The overflow sits in the east column's pin channels at the ``LX2``/``LA2`` and ``LX3``/``LA3``
pairs (``runs/congestion.png``), where lane 3's writeback and the builder's bank writes cross the
channel mouth, as review finding 11 expected. It must be cleared before detailed routing: the
lanes sit up to about 400 um south of their banks' rows, so their wires run along the channel, and
placing the lanes level with their banks is the first change to try.

What was not run or judged: clock tree, detailed routing, hold (before the tree only the
ideal-clock figure exists), and the fast corner. Utilization at floorplan is 55 to 56%, above the
52% start that the outline was sized for, because the design has 46,000 logic cells and 6,230
flops against the plan's 32,000 and about 4,000; the outline is derived again at RTL freeze.
