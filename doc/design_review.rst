Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row
gives the failing case, its severity, the fix and the test or run that covers it. The first twelve
rows come from the review of the architecture plan, rows 13 to 16 from a second review of the plan
and the requirements, and rows 17 to 23 from the review of the sweep organization with two lanes
per knot and element-interleaved banks.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The transform builder and configuration access meet the sweep on a single-port bank; a
       configuration write between knots mixes two arm models in one horizon.
     - high
     - The sweep has priority at every wrapper, its registered requests are the busy flags, the
       builder and configuration wait; configuration acts only when no horizon is in flight.
     - model hazard check of the sweep program; RTL assertion on read/write collisions in the
       crossbar; bench run ``config`` (configuration offered during a horizon)
   * - 2
     - Staging accepts one beat in four, which the cycle budget ignored; reading a knot while it
       fills can meet an ingress write on one address.
     - medium
     - The rate is stated in the interface; the builder starts a horizon only after its packet
       ended with the right length, so the ports of a staging macro never meet.
     - ``bench_horizon_cycles`` from run ``workload``; two-port address assertion in
       ``fdu_bank_tp``
   * - 3
     - Equal pivots in interleaved knots reload an equal reciprocal, so a check on a changing
       register fails on correct hardware.
     - medium
     - The assertion checks the load strobe at pivot read + 16; the value is checked through the
       results, bit for bit against the model.
     - RTL latency assertion; stationary arm in run ``numeric``
   * - 4
     - Synchronous reset does not reach registers behind closed clock gates.
     - high
     - Every gate's enable is its functional enable OR its local reset; the minimum reset length
       counts the gate's latch.
     - four-state reset simulation after a random scan load; bench run ``reset``
   * - 5
     - With the output held off, a later horizon overwrites unsent results and staging.
     - high
     - Owner bits on staging halves and result regions; the sweep waits for a free region;
       ``in_ready`` stays low while both staging halves are held.
     - bench run ``backpressure`` (``out_ready`` low for three servo periods)
   * - 6
     - Rounding wraps the largest value to the most negative; a zero, negative or tiny pivot gives
       an undefined reciprocal.
     - medium
     - Saturation at every narrowing including the rounding; pivots below 2^-8 clamp to the largest
       reciprocal; sticky ``SAT`` and ``PIVOT`` flags; the model matches bit for bit.
     - bench run ``numeric`` (pivots of -1, 0 and +1 LSB, an overflowing inertia, an accumulation
       clipped at the negative limit with a further term, a writeback rounded onto ``0x800000``)
   * - 7
     - Framing is lost after a reset or a rejected packet, which shifts every later answer.
     - high
     - One answer per state packet of the configured length, markers for a rejected one; one status
       packet per configuration read; reserved types counted; length checked at every beat; reset
       latency stated; the solver's stream is reset with the block.
     - bench runs ``reset`` and ``framing``
   * - 8
     - Stepping B starts without timing margin if the base is mapped for 7.40 ns.
     - medium
     - Map with ABC's target at 7.13 ns and repair with setup margin, while constraining and signing
       off the base at 7.40 ns.
     - base slack at 7.13 ns recorded as ECO round 0
   * - 9
     - A 0.5 ns early macro clock does not cover the macros' input hold.
     - high
     - Macro clock branch split at the root for a lead of about 1.1 ns at the slow corner; hold cells
       within 500 for the rest; falling-edge input registers as the fallback.
     - ``scripts/clock_report.tcl`` at both corners (lead and hold-cell count, runs ``route-1`` and
       ``route-3``), sign-off hold
   * - 10
     - The floorplan placed 12 of 13 macros, and the north pins did not fit.
     - medium
     - All thirteen placed, west 6 and east 7; north pins at about 4.5 um pitch with keep-offs.
     - CI floorplan check (13 macros, R0 or MX, pin sides and order)
   * - 11
     - 50 um pin channels cannot carry the pin traffic.
     - medium
     - 80 um channels (40 um halo). These still overflowed (328 at run ``place-fix3``), since a
       pair's mouth passes about 330 nets, so the channels are 140 um with their middle kept free
       of cells and lighter routing adjustments inside.
     - global-route overflow and congestion map of runs ``place-fix3``, ``route-1``, ``route-2``
       and ``route-3``
   * - 12
     - Cells and area were under-counted.
     - medium
     - Revised figures; the outline is derived again from the first synthesis and placement.
     - first synthesis count and placed area in the run table
   * - 13
     - A wrong-length state packet is found after its computation started, so the horizon never
       completes or its markers become a second answer.
     - high
     - No computation starts before the packet has ended with the right length; a rejected packet
       gets only its marker answer. This costs 256 cycles of latency, not throughput.
     - bench run ``framing`` (short and long packets, each followed by a checked valid packet)
   * - 14
     - The builder overwrites a knot's transforms that the sweep still needs when horizons come back
       to back, or deadlocks if it may only run one knot ahead.
     - high
     - A ready bit per knot slot and joint: the builder writes a slot only after the sweep released
       it, the sweep waits for both knots of a joint; the builder runs up to a pair ahead.
     - bench runs ``workload`` and ``backpressure`` (horizons back to back)
   * - 15
     - A horizon with an odd number of knots never finishes, or pairs its last knot with the next
       horizon's first.
     - high
     - The last knot of an odd horizon runs alone, with the second knot's writes and flags disabled.
     - bench run ``odd`` (5 knots)
   * - 16
     - Packing of an odd number of joints is undefined, so the solver may read every later value at
       the wrong joint.
     - medium
     - Each knot starts on a new beat, joint 2m in bits 23:0, the unused upper half is zero, length
       ``KNOTS`` x ceil(``JOINTS``/2).
     - bench run ``odd`` (7 joints)
   * - 17
     - A state packet of the wrong length takes a staging half at its first beat, but only the
       transform builder frees a half, after its last read, and it never reads a rejected packet.
       Two wrong-length packets in a row (63 beats each with 8 joints and 8 knots) hold both halves,
       so ``in_ready`` stays low for good. One such packet leaves the block with a single half, which
       horizons paced at 8,448 cycles do not show.
     - high
     - Ingress frees the half of a rejected packet once it has taken the packet's last beat. The
       marker answer keeps its place in the arrival order.
     - bench run ``framing`` with two and then three wrong-length packets in a row, each followed
       by a checked valid packet, and an assertion that a held staging half belongs to the packet
       being received or to a queued or running horizon
   * - 18
     - The 330 nets at a channel mouth were counted with one lane write bus per bank. In the new map
       every ``N`` and ``V`` bank takes outputs from both lanes of a knot (``V1`` takes ``v0`` and
       ``v3`` from lane 0 and ``Ia35`` from lane 1, for example). With the lane select in the
       wrapper next to the write queue, the pair ``V1`` and ``V2`` brings about 444 nets (two lane
       buses, a builder or configuration bus and the read data of each macro). At 3.2 tracks per um
       they fill 139 um of the 140 um mouth, where 80% allows 112 um or about 358 nets.
     - medium
     - The select between the two lanes of a knot and the write address sit with the lanes'
       writeback registers, so each wrapper takes one lane bus and one builder or configuration
       bus, as the count of 330 assumes. The floorplan section gives the count for each pair of the
       new map.
     - global-route overflow and congestion map at the channel mouths of the first placed run of
       this organization
   * - 19
     - A results word holds one value and port B reads one word a cycle, so the 32 beats of 8 joints
       and 8 knots need 64 reads. Egress can send at most one beat in two cycles, and its step takes
       at least 66 cycles, not the 36 of the estimate. The horizon becomes about 7,509 cycles, which
       still fits 8,448.
     - low
     - The estimate and the interface give one beat in two cycles.
     - ``bench_horizon_cycles`` from run ``workload``, with a bench check of the spacing of output
       beats
   * - 20
     - In round (34, 35) of ``Ia = IA_j - U W^T`` both outputs belong to ``V1`` and both have two
       terms, so two words reach the ``V1`` queue at the same edge in every inward iteration that
       computes ``Ia``. The queue then holds two entries, not the one the plan states, and has no
       spare entry.
     - low
     - ``Ia35`` stays in ``V1``. The crossbar holds the second of two outputs that meet on one bank
       at an edge in a spill register for one cycle, which is the edge at which the model's
       schedule lands it, so each wrapper's queue takes at most one write an edge and the cycle
       counts stay the same. The move to ``V0`` was not made, since the spill register gives the
       same landing edges with the memory map and the generated program unchanged.
     - model schedule, which lands the second write one edge later and reports a deepest queue
       of 1; RTL assertion ``one_spill`` (at most one write waits) in every bench run with
       assertions
   * - 21
     - A ``PIVOT`` reads at the edge of the next term. In the first inward iteration (``j`` =
       ``JOINTS``) the top-left, bottom-right and top-right primitives do not issue, so the next
       term after both pivots is the first term of ``W_(j-1)``. Read as written, both pivots land on
       one edge and ``W`` reads ``RECIP`` in that cycle, against the 8 cycles between pivots and the
       15 cycles before a ``RECIP`` read. With one joint this is the only iteration with pivots.
     - low
     - A ``PIVOT`` reads at the next sequencer cycle, a ``NOP`` cycle included, and the table of
       instructions says so. Joint-pattern ``NOP`` entries of 8 and 15 cycles separate the pivots
       and ``W`` in that iteration.
     - RTL assertions on pivot spacing and on the distance from each pivot to its ``RECIP`` reads;
       bench run ``single_joint``
   * - 22
     - The Newton iterate ``r`` is said to carry 22 fraction bits. The seed ``SEED[0] << 6`` =
       8,323,584 stands for 1/1.0078 only with 23, and ``e = (m r) >> 23`` and the final shift by
       ``15 - lz`` hold only with 23. Read with 22 bits, the seed stands for 1.98.
     - low
     - State 23 fraction bits and keep the integer formulas. Over every pivot from 128 to 0x7FFFFF
       they stay within 2 LSB of the rounded quotient (worst +2 at ``D`` = 130, -1 at ``D`` = 154).
     - model check of the reciprocal over every mantissa; bench run ``numeric``
   * - 23
     - An instruction issues when every joint that it names exists, but the plan does not say which
       joints each primitive names. ``Ia = IA_j - U W^T`` names only joint ``j`` as listed, so it
       would issue at joint 0, where its result feeds nothing. One joint and one knot would then need
       at least 137 cycles from the first read to the last write by the listed terms and pipeline,
       while the throughput table gives 126, so the model leaves it out. The same holds for ``pa``,
       ``P``, ``G`` and ``H`` at joint 0.
     - low
     - The table of primitives gives the joints that each one names (``Ia``, ``P``, ``G``, ``H``
       and ``pa`` also name ``j - 1``).
     - model check of the ROM file against the listing; ``bench_horizon_cycles`` for one joint and
       one knot
