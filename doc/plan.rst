Lecco-FDU specification
=======================

Lecco-FDU computes the joint accelerations of a serial arm of up to eight revolute joints, for a
horizon of up to eight knot points, by the articulated-body algorithm in 24-bit fixed point. It is
one flat block, ``lecco_fdu``, in IHP SG13G2, with thirteen SRAM macros, closed at 135.2 MHz (base)
and then at 140.2 MHz (stepping B) by timing ECO rounds on the routed base database. The ports,
packets and registers are in the interface document (Lecco-FDU interface). This document gives the
function, the arithmetic, the memories, the sweep machine and its program, clocks, reset, test,
floorplan and power.

Function
--------

We use Featherstone's spatial notation, angular part first. A motion vector is ``(w; v)``, a force
``(n; f)``. Joint ``i`` (0 to ``JOINTS``-1) rotates about the local z axis, so its motion subspace
is ``e2 = (0,0,1,0,0,0)``; its parent is joint ``i-1`` and joint 0's parent is the base. The
transform from the parent frame to joint ``i`` is ``X_i = [E 0; B E]`` with ``E = E_J E_T`` and
``B = E_J B_T``, where ``E_T`` and ``B_T = -E_T rx(r_T)`` are the fixed tree transform from the
configuration, and ``E_J = [c s 0; -s c 0; 0 0 1]`` for ``c = cos q``, ``s = sin q``.
``crm(v) = [wx 0; vx wx]`` and ``crf(v) = [wx vx; 0 wx]`` are the motion and force cross-product
matrices.

For each knot point the block runs three passes:

- Outward: ``v_i = X_i v_(i-1) + e2 qd_i`` with ``v_(-1) = 0``; ``c_i = crm(v_i) e2 qd_i``;
  ``p_i = crf(v_i) I_i v_i``; ``IA_i = I_i``; ``pA_i = p_i``.
- Inward, ``i`` from ``JOINTS``-1 down to 0: ``U_i = IA_i e2``; ``D_i = U_i[2]``;
  ``R_i = 1/D_i``; ``u_i = tau_i - pA_i[2]``; ``W_i = R_i U_i``;
  ``Ia = IA_i - U_i W_i^T``; ``pa = pA_i + Ia c_i + W_i u_i``; and for ``i > 0``,
  ``IA_(i-1) += X_i^T Ia X_i`` and ``pA_(i-1) += X_i^T pa``.
- Outward: ``a'_i = X_i a_(i-1) + c_i`` with ``a_(-1)`` the base acceleration (gravity reversed,
  from the configuration); ``qdd_i = R_i u_i - W_i^T a'_i``; ``a_i = a'_i + e2 qdd_i``.

The output is ``qdd_i`` for every joint and knot.

Arithmetic
----------

Every stored value is Q8.15 (24 bits, 15 fraction bits, one is ``0x008000``). Every multiply-add
in the block, in the lanes and in the transform builder, follows the same rules, and the reference
model follows them bit for bit.

- Term: the exact 48-bit product of two values, shifted right arithmetically by 8 (floor), is a
  40-bit term with 22 fraction bits. A negated term is the two's complement of that term.
- Accumulate: the first term of an output is saturated to 40 bits; each further term is added to
  the accumulator and the sum saturated to 40 bits. The order of terms is the program's.
- Writeback: ``y = sat24((acc + 64) >>> 7)``, which rounds half up to 15 fraction bits.
- ``SAT`` is set when a saturation clips a value whose output is written.

The pivot reciprocal ``R = 1/D`` in Q8.15:

- A pivot ``D < 128`` (below 2^-8, zero or negative) gives ``R = 0x7FFFFF`` and sets ``PIVOT``.
- Otherwise ``lz`` is the number of leading zeros of ``D`` in bits 22:0 (0 to 15) and
  ``m = D << lz`` has bit 22 set. The seed index is ``m[21:16]``, and the seed table holds
  ``SEED[i] = ((2^25 div (129 + 2i)) + 1) >> 1``, which is ``2^23/(64.5+i)`` rounded.
- ``r = SEED[i] << 6`` (unsigned, 22 fraction bits). Two Newton steps follow, each
  ``e = (m * r) >> 23``, ``f = 2^23 - e``, ``r = (r * f) >> 22``, all unsigned and floored.
- For ``lz = 15``, ``R = min(r, 0x7FFFFF)``; otherwise
  ``R = min((r + 2^(14-lz)) >> (15-lz), 0x7FFFFF)``.

The seed has 7 bits of accuracy and each step doubles it, so ``R`` is within 2 LSB of the rounded
quotient over the whole range. The reference model checks this bound over every mantissa.

Memories
--------

Ten single-port ``RM_IHPSG13_1P_256x48_c2_bm_bist`` and three two-port
``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros, each behind a wrapper with an input register stage
and a read-data register at the macro pins. A 48-bit word holds two values, half 0 in bits 23:0
and half 1 in bits 47:24; the bit mask writes one half alone. ``L`` is the number of lanes
(``LANES``, 4 in this build).

.. list-table::
   :header-rows: 1

   * - Bank
     - Macro
     - Contents
     - Clients
   * - ``LA0`` .. ``LA3``
     - 1P 256x48
     - lane ``l``'s rows of the articulated inertias and lane-row vectors, two knot slots
     - sweep (lane ``l`` own rows, broadcast reads), configuration
   * - ``LX0`` .. ``LX3``
     - 1P 256x48
     - lane ``l``'s rows of ``X_j`` and ``X_j^T`` for two knot slots; spatial inertias ``I_j``
     - transform builder writes, sweep reads, configuration
   * - ``V0``, ``V1``
     - 1P 256x48
     - vectors and joint scalars for two knot slots; tree transforms; base vectors
     - sweep, transform builder, configuration
   * - staging 0, 1
     - 2P 256x32
     - one horizon each, one value per word in bits 23:0
     - port A ingress writes, port B transform builder reads
   * - results
     - 2P 256x32
     - two regions of 64 accelerations, one value per word
     - port A lane 0 writes, port B egress reads

Five lanes would need twelve single-port banks, so ``LANES`` is 3 or 4 in this organization.

Lane-row layout
~~~~~~~~~~~~~~~

A matrix ``M`` in lane-row layout at word ``b`` of family ``LA`` or ``LX`` keeps element
``M[o][k]`` in bank ``o mod L``, word ``b + k``, half ``o div L``. Lane ``l`` thus finds rows ``l``
and ``l + L`` in its own bank, and one word read per bank gives every lane its own row element. A
vector in lane-row layout is a one-column matrix.

Vector layout
~~~~~~~~~~~~~

``V0`` and ``V1`` form one store of 1,024 values addressed by an element address ``EA``: pair
``q = EA >> 1`` lies in bank ``q & 1``, word ``q >> 1``, half ``EA & 1``. Four consecutive elements
from a multiple of two lie in two words of different banks, so four lanes can write a vector round
in one cycle.

Memory map
~~~~~~~~~~

Knot slot ``s`` (0 or 1) holds one knot of the pair in flight; joint ``j`` is 0 to 7.

.. list-table::
   :header-rows: 1

   * - Family
     - Address
     - Contents
   * - LA
     - ``0x80 s + 8 j + c``, ``c`` 0..5
     - ``IA_j`` (lane-row)
   * - LA
     - ``0x80 s + 0x40 + 4 j``
     - ``c_j`` (lane-row)
   * - LA
     - ``0x80 s + 0x41 + 4 j``
     - ``pA_j`` (lane-row)
   * - LA
     - ``0x80 s + 0x60 + c``, ``c`` 0..6
     - ``Ia``; word 6 holds ``W_j`` (lane-row)
   * - LA
     - ``0x80 s + 0x68 + c``, ``c`` 0..5
     - ``T = X_j^T Ia`` (lane-row)
   * - LA
     - ``0x80 s + 0x70``
     - ``a'_j`` (lane-row)
   * - LX
     - ``0x60 s + 12 j + c``, ``c`` 0..5
     - ``X_j`` rows (lane-row)
   * - LX
     - ``0x60 s + 12 j + 6 + c``
     - ``X_j^T`` rows (lane-row)
   * - LX
     - ``0xC0 + 8 j + c``
     - spatial inertia ``I_j``, all 36 elements (lane-row, configuration)
   * - V
     - ``0x180 s + 8 (j + 1) + e``
     - ``v_j``; ``j = -1`` holds zeros (configuration)
   * - V
     - ``0x180 s + 0x48 + 8 (j + 1) + e``
     - ``a_j``; ``j = -1`` holds the base acceleration (configuration)
   * - V
     - ``0x180 s + 0x90 + 8 j + e``
     - ``c_j``; element 6 holds ``u_j``
   * - V
     - ``0x180 s + 0xD0 + 8 j + e``
     - ``W_j``
   * - V
     - ``0x180 s + 0x110 + 8 j``
     - joint scalars: element 0 ``qd_j``, 1 ``tau_j``, 3 ``R_j u_j``, 4 ``qdd_j``
   * - V
     - ``0x180 s + 0x150``, ``0x158``, ``0x162``
     - ``h = I_j v_j``, ``pa``, ``a'_j``
   * - V
     - ``0x300 + 32 j``
     - ``E_T`` row-major at elements 0..8, ``B_T`` at 16..24 (configuration)
   * - staging
     - ``32 n + 4 j + f``
     - knot ``n``, joint ``j``: ``f`` = 0 cos q, 1 sin q, 2 qd, 3 tau
   * - results
     - ``64 g + 8 n + j``
     - region ``g``, knot ``n``, joint ``j``: ``qdd``

``a'_j`` sits at an element address of 2 mod 4 so that ``W_j[k]`` and ``a'_j[k]`` lie in different
vector banks and can be read in one cycle. The configuration writes ``I_j``, the tree transforms,
the zero velocity and the base acceleration of both slots; the reference model produces this image.

Sweep machine
-------------

The lanes, the crossbar and the reciprocal are driven by the sweep sequencer from a short program
of vector primitives, one body for each pass. For every joint of a pass the sequencer runs the body
instruction by instruction, each instruction once for knot A (slot 0) and then once for knot B
(slot 1). The other knot's instruction fills the pipeline latency between dependent instructions.
The program is generated by the reference model (``model/gen_program.py``) into
``rtl/fdu_program_rom.sv``; the instruction fields are declared in ``rtl/fdu_pkg.sv``.

Instructions
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Op
     - Cycles
     - Action
   * - ``NOP``
     - ``wait``
     - nothing
   * - ``RECIP``
     - 1
     - reads the pivot (a broadcast element, operand ``a``) into the reciprocal unit for this knot
   * - ``DOT``
     - ``ncol x rounds x (pre + nterm)``
     - dot products on the lanes, below
   * - ``END``
     - 0
     - end of a pass body

A ``DOT`` computes ``nout`` outputs for each of ``ncol`` columns. Output ``o`` runs on lane
``o mod L`` in round ``o div L``, so ``rounds = ceil(nout / L)``. The issue order is column, then
round, then an optional pre-term, then ``nterm`` main terms, one term a cycle on every lane at once.
Lanes without an output in a round compute but write nothing. An instruction marked ``skip_last``
is skipped for the last joint of its pass.

Each term has an A and a B operand. With ``k`` the main-term index (0 for the pre-term), ``c`` the
column, ``j`` the joint and ``s`` the knot slot, every address is
``base + s x slot_offset + j x jstride + k x kstep + c x cstep``, taken modulo 256 for LA and LX
words and modulo 1,024 for element addresses. Slot offsets are 0x80 for LA, 0x60 for LX and 0x180
for V.

.. list-table::
   :header-rows: 1

   * - Source
     - Operand
     - Value
   * - ``ONE``
     - A, B
     - ``0x008000``
   * - ``UNIT``
     - A
     - one when ``o`` equals the ``row`` field, else zero
   * - ``LROW_LA``, ``LROW_LX``
     - A
     - the lane's own bank, word from the address, half ``o div L``
   * - ``VEC``
     - A, B
     - element address from the address, broadcast to every lane
   * - ``MEL_LA``, ``MEL_LX``
     - A, B
     - element ``M[row + k][.]``: bank ``(row + k) mod L``, word from the address without the
       ``k`` term, half ``(row + k) div L``, broadcast
   * - ``LOCAL``
     - A
     - the lane's local copy of the knot's last captured vector, through a cross-product table
   * - ``RECIP``
     - B
     - the lane's reciprocal register of this knot

Flags: ``neg`` negates the main terms; ``capt`` makes every lane keep B of main term ``k`` as
local element ``k`` of this knot. Results go to any of: ``wla``, the lane's own LA bank at the
address without the ``k`` term, half ``o div L``; ``wv``, element address plus ``o``; ``wres``
(lane 0 only), results address ``64 g + 8 n + j``.

The cross-product tables give, for output ``o`` and term ``k``, the local element and a sign,
which negates the term (together with ``neg``).
Table 0 (``crm(v) e2``, one term) is ``(+v1, -v0, 0, +v4, -v3, 0)``. Table 1 (``crf(v) h``, six
terms over ``k`` = element of ``h``) is:

.. list-table::
   :header-rows: 1

   * - ``o``
     - k=0
     - k=1
     - k=2
     - k=3
     - k=4
     - k=5
   * - 0
     - 0
     - -v2
     - +v1
     - 0
     - -v5
     - +v4
   * - 1
     - +v2
     - 0
     - -v0
     - +v5
     - 0
     - -v3
   * - 2
     - -v1
     - +v0
     - 0
     - -v4
     - +v3
     - 0
   * - 3
     - 0
     - 0
     - 0
     - 0
     - -v2
     - +v1
   * - 4
     - 0
     - 0
     - 0
     - +v2
     - 0
     - -v0
   * - 5
     - 0
     - 0
     - 0
     - -v1
     - +v0
     - 0

Pipeline
~~~~~~~~

Edge 0 is the edge at which a bank samples a read address; the sequencer presents that address to
the wrapper's input register one cycle before.

.. list-table::
   :header-rows: 1

   * - Edge
     - Term
     - Pivot reciprocal
   * - 1
     - bank read-data register
     - bank read-data register
   * - 2
     - lane operand registers, through the crossbar
     - reciprocal input register
   * - 3, 4
     - multiply stages
     - normalize
   * - 5
     - accumulate (one-cycle loop with bypass)
     - seed table
   * - 6
     - writeback register (last term of an output)
     - two Newton steps, two multiplies each, two cycles a multiply (edges 6 to 13)
   * - 7
     - wrapper input register (write)
     -
   * - 8
     - bank write
     -
   * - 14
     -
     - denormalize and round
   * - 15
     -
     - broadcast register in the lane cluster
   * - 16
     -
     - reciprocal register of the knot in every lane

The program is free of hazards by construction, and the model checks it over every joint count:

- one access per single-port bank and edge, reads at edge 0 of a term and writes at edge 8 of an
  output's last term, by the sequencer and the lanes;
- a word is read no earlier than one edge after it is written;
- a ``LOCAL`` term comes at least two cycles after the capturing term;
- a ``RECIP`` operand is read at least 15 cycles after the pivot read, and before the same knot's
  next pivot reaches the lanes;
- two pivot reads are at least 8 cycles apart.

A ``DOT``'s own results land in the banks that its later rounds and columns still read, which no
``NOP`` between instructions can avoid. The sequencer therefore holds a term (or a pivot read) for
one cycle whenever a lane write is scheduled on a bank that the term reads at its read edge; it
knows every write eight cycles ahead from its own delay line, and writes of a disabled knot count
too, so the timing does not depend on the data. The accumulators keep their value over the gap.
The hold is deterministic and the model schedules it exactly.

``wait_cycles`` on a ``DOT`` or ``RECIP`` adds that many idle cycles after each knot's issue of
it (a ``RECIP`` carries 7, so pivot reads are 8 cycles apart); a ``NOP`` idles once.

The transform builder and configuration access are the other clients of the single-port banks. They
have lower priority at every wrapper and wait while the sequencer, which registers its addresses a
cycle early, marks the bank busy. Apart from the write holds, the sequencer never waits inside a
pass body.

Program
~~~~~~~

Per joint and knot, with the generator's ``NOP`` instructions left out:

.. list-table::
   :header-rows: 1

   * - Pass
     - Step
     - Operands
     - Cycles
   * - outward
     - ``v_j = X_j v_(j-1) + e2 qd_j``
     - pre ``UNIT(2) x qd``; ``LROW_LX(X_j) x VEC(v_(j-1))``
     - 14
   * - outward
     - ``h = I_j v_j``, capture ``v_j``
     - ``LROW_LX(I_j) x VEC(v_j)``
     - 12
   * - outward
     - ``c_j = crm(v_j) e2 qd_j``
     - ``LOCAL(0) x VEC(qd)``
     - 2
   * - outward
     - ``pA_j = crf(v_j) h``
     - ``LOCAL(1) x VEC(h)``
     - 12
   * - outward
     - ``IA_j = I_j``
     - ``LROW_LX(I_j) x ONE``, 6 columns
     - 12
   * - inward
     - pivot read ``IA_j[2][2]``
     - ``RECIP``
     - 1
   * - inward
     - ``u_j = tau_j - pA_j[2]``
     - pre ``ONE x VEC(tau)``; ``ONE x MEL_LA(pA_j, row 2)``, negated
     - 2
   * - inward
     - ``W_j = R U_j``
     - ``LROW_LA(IA_j column 2) x RECIP``
     - 2
   * - inward
     - ``R u_j``
     - ``VEC(u_j) x RECIP``
     - 1
   * - inward
     - ``Ia = IA_j - U_j W_j^T``
     - pre ``LROW_LA(IA_j) x ONE``; ``LROW_LA(U_j) x VEC(W_j)``, negated, 6 columns
     - 24
   * - inward
     - ``pa = pA_j + Ia c_j + W_j u_j``
     - pre ``LROW_LA(pA_j) x ONE``; ``LROW_LA(Ia) x VEC(c_j)``, 7 terms
     - 16
   * - inward (``j > 0``)
     - ``T = X_j^T Ia``
     - ``LROW_LX(X_j^T) x MEL_LA(Ia)``, 6 columns
     - 72
   * - inward (``j > 0``)
     - ``IA_(j-1) += T X_j``
     - pre ``LROW_LA(IA_(j-1)) x ONE``; ``LROW_LA(T) x MEL_LX(X_j)``, 6 columns
     - 84
   * - inward (``j > 0``)
     - ``pA_(j-1) += X_j^T pa``
     - pre ``LROW_LA(pA_(j-1)) x ONE``; ``LROW_LX(X_j^T) x VEC(pa)``
     - 14
   * - outward
     - ``a'_j = X_j a_(j-1) + c_j``
     - pre ``LROW_LA(c_j) x ONE``; ``LROW_LX(X_j) x VEC(a_(j-1))``
     - 14
   * - outward
     - ``qdd_j = R u_j - W_j^T a'_j``
     - pre ``ONE x VEC(R u_j)``; ``VEC(W_j) x VEC(a'_j)``, negated; to results
     - 7
   * - outward
     - ``a_j = a'_j + e2 qdd_j``
     - pre ``LROW_LA(a'_j) x ONE``; ``UNIT(2) x VEC(qdd_j)``
     - 4

With the generator's waits and the write holds, a knot pair takes ``311 + 702 (JOINTS - 1)``
cycles with four lanes (5,225 at eight joints, from the first read to the last write), so a horizon
of eight knots of eight joints takes 20,917 cycles of sweep. That is more than twice the servo
period of 8,448 cycles (see Throughput). ``python3 model/gen_program.py`` prints the table for
every size.

The cross-product tables give zero for outputs 6 and 7. A disabled knot B still reads and loads
a reciprocal from its slot's stale data; its ready bits are neither waited for nor cleared.

Knot pairs and slots
~~~~~~~~~~~~~~~~~~~~

A horizon's knots run in pairs: knot ``2p`` in slot 0 as knot A and ``2p+1`` in slot 1 as knot B.
The last knot of an odd horizon runs alone: knot B's instructions still issue, so the timing is
unchanged, but its writes, captures and flags are disabled.

Each slot has a ready bit for every joint. The transform builder builds knot ``n`` into slot
``n mod 2``, joint by joint, once that joint's bit is clear, and sets it. The sequencer starts the
outward-velocity body of joint ``j`` only when both knots' bits for ``j`` are set (knot A's alone
for an odd last knot), and clears them after the outward-acceleration body of ``j``. This is the
only place where the sequencer waits. The builder thus runs up to a whole pair ahead, never
overwrites a slot that the sweep still needs, and no slot waits on another.

Transform builder
~~~~~~~~~~~~~~~~~

For each knot and joint the builder reads cos q, sin q, qd and tau from its staging half, reads
``E_T`` and ``B_T`` from the vector store, and computes with its own multiplier, by the arithmetic
above:

- ``E[0][k] = c E_T[0][k] + s E_T[1][k]`` and ``E[1][k] = c E_T[1][k] - s E_T[0][k]`` (the first
  named term first); ``E[2][k] = E_T[2][k]``; ``B`` alike from ``B_T``.
- It writes ``X_j = [E 0; B E]`` and ``X_j^T`` in lane-row layout (rows that do not exist are
  written as zero) and ``(qd, tau)`` as one word of the joint scalars, all in the knot's slot.

It starts a horizon only after ingress has ended that packet with the correct length, and frees the
staging half after the last read.

Horizons
~~~~~~~~

Ingress takes a free staging half at the first beat of a state packet and checks the length at
every beat. A correct packet is queued for the builder and the sequencer. The sequencer starts a
horizon only when a result region is free; it takes regions alternately and marks the region done
after the horizon's last pair. Egress answers in arrival order: a correct packet's results once its
region is done, a rejected packet's markers at once, a status beat for a configuration read. Egress
frees a region after its last beat. A stalled output therefore stops the sweep, then the builder,
then the input, and nothing is overwritten.

Throughput
~~~~~~~~~~

With four lanes the sweep runs at about 75% lane use in the rounds (six rows on four lanes),
computes all 36 elements of each symmetric inertia, and loses about 11% to write holds, so a knot
takes about 2,600 cycles against the plan's 1,000. With three lanes a six-output primitive still
takes two rounds, and a pair costs 5,263 cycles against 5,225, so the lane count barely moves the
throughput in this organization. The figure ``bench_horizon_cycles`` is measured by the testbench's
workload and recorded in the README. Closing the gap needs a change of the lane organization (rows
per lane, symmetric storage) and is outside this revision.

Clocks, reset and test
----------------------

- One clock pin. ``core_clk`` in ``func`` (7.40 ns base, 7.13 ns stepping B), ``test_clk`` in
  ``shift`` (40 ns) on the same port, so the tree has no clock mux.
- Clock gates per lane, per unit and per bank's registers, through ``fdu_clock_gate`` on the
  kit's ``sg13g2_slgcp_1``, whose scan enable is ``scan_en``. Each gate's enable is its functional
  enable OR its local reset, because a synchronous reset reaches nothing behind a closed gate.
- ``rst_n`` is synchronized by ``fdu_sync`` (two flops) and drives a registered reset tree of two
  stages; every control register is reset synchronously. Every register is cleared at the fifth
  rising edge after ``rst_n`` falls, so the minimum assertion is 8 cycles, which also covers one
  clock-gate latch phase. Macros idle through their memory enable, which ``scan_en`` also forces
  low.
- Full scan, 8 chains of about equal length, stitched by placement; no chain ends on a
  synchronizer's first stage. The macros' ``_DLY`` pins are tied to 1 and their BIST ports inactive.

Clock tree
~~~~~~~~~~

The register tree is built from ``clk`` with at most 8 sinks per driver (the kit's fanout limit).
Clock gates are sinks of the tree and their gated registers get subtrees of their own.

The 16 macro clock pins are not on that tree. They hang on a branch that splits at the clock port:
a root buffer next to the port drives one buffer at the inner edge of each macro column, level
with the middle of the column, and that buffer drives the column's clock pins. The branch has
three buffer stages against five to seven on the register tree, so the macros are clocked ahead of
the bank registers that feed them. The lead covers the macros' input hold (1.0 to 1.13 ns on data
and mask at the slow corner), and it costs the macro inputs the same amount of setup, which their
registers have to spare. Hold cells mend what the lead leaves, within a budget of 500 cells in the
pin channels; the fallback, if the lead falls well short, is to launch the macro inputs from
falling-edge registers.

After the tree the SDC is read again, so that port delays count from the mean clock arrival, and
setup and hold are repaired at both corners. ``scripts/clock_report.tcl`` reports, for one corner
a session, the insertion delay and skew among registers, the macro lead (mean and worst), the
clock arrival at the stream port registers and the number of hold cells in front of macro inputs.

Floorplan
---------

The outline is a rectangle of about 3:2, long side north, sized at RTL freeze for 52% utilization
of standard cells and macros over the core. The macros take 0.997 mm2 (ten of 596.5 x 118.8 um and
three of 702.8 x 137.0 um). Run ``route-3`` (the frozen RTL, routed) measured 1.041 mm2 of cells
with scan, tree, hold cells, repair and taps, fill left out, so the core needs
(1.041 + 0.997) / 0.52 = 3.920 mm2.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 2,426.88 (5,056 sites)
     - 1,617.84 (428 rows)
     - 3,926,304
   * - Die
     - 2,447.04
     - 1,640.52
     - 4,014,418

Runs ``route-1`` to ``route-3`` used a first estimate, a core of 2,370.24 x 1,580.04 um (die
2,390.40 x 1,602.72 um), sized from the placed cells of run ``place-fix3`` (0.926 mm2) with
0.025 mm2 allowed for the tree and hold cells. The tree, 1,063 hold cells and routing repair added
0.115 mm2, so that core ended at 54.4%.

- Two macro columns flush with the west and east core edges, R0 or MX only. West, north to
  south: staging 0 and 1, ``LX0`` and ``LA0``, ``LX1`` and ``LA1``. East: results and ``V0``,
  ``LX2`` and ``LA2``, ``LX3`` and ``LA3``, ``V1``. Back-to-back macros stand 40 um apart under a
  hard placement blockage.
- Facing pairs share a pin channel of 140 um that opens toward the center under a soft blockage
  at its mouth. A pair of single-port banks brings about 330 nets through the mouth: primary and
  secondary write data, addresses and halves, and read data of two macros. Metal3 (routing
  adjustment 0.5) and Metal5 (0.15) give about 3.2 horizontal tracks per um, so the nets fill
  105 um, and 140 um keeps the mouth below 80% of its tracks. The first channels of 80 um
  overflowed at global routing (run ``place-fix3``, 328 overflow).
- The standard cells are placed by the flow's global placement, without regions. North pins over
  the center column at about 4.5 um pitch; south pins at the center of the south edge. Routing
  on Metal2 to TopMetal1.

Routing and repair
------------------

Global routing keeps 65% of the Metal2 tracks, 50% of Metal3 and 15% of the layers above in
reserve, with lighter reserves in the pin channels. Rows stop 3 um short of every macro, so that
the p-well between a macro's n-well and the cells' n-well stays above the 1.8 um of rule NW.b1.
The repairs after placement, the tree and global routing hold slew and capacitance to 80% of the
Liberty limits, because routed wires come out longer than the global-route estimate.

The routed database then gets one repair round against sign-off's own extraction, as the last
stage of the flow (``flow/repair.sh``, which replaces the flow's finish stage). With both corners
loaded and each corner's SPEF read, slew and capacitance are repaired with 15% margin, setup with
the flow's 0.2 ns margin, which is kept for stepping B, and hold with 0.02 ns. A second pass of the design-rule repair follows the timing repair,
because hold cells and unbuffering leave new slew and fanout misses. New and resized cells are
legalized with every other cell locked, only the nets whose pins changed lose their wires, and
global and detailed routing run incrementally, with antenna repair and fill after. The flow's
final report and GDS steps then write ``6_final`` of the variant, which sign-off, the own checks
and the hand-off views read.

The tree stage estimates clock wires as Metal4 and leaves hold at the macro inputs to the repairs
after global and detailed routing. The placement estimate reads the long wires of the macro
branch as slow, so it saw a macro lead of 0.42 ns at the fast corner where extraction gave
0.81 ns (run ``route-4``), and hold repair at the tree stage put 562 hold cells on macro inputs
that need none at the extracted lead.

Cell and area budget
--------------------

The plan set ``LANES`` after the first synthesis, within 3 to 5, to come nearest 32,000 logic
cells. Five lanes need twelve single-port banks, which the floorplan does not hold. With three
lanes the design synthesizes to about 4,600 fewer cells, but two of the ten single-port banks
(``LA3``, ``LX3``) would hold nothing, and the model gives the same cycles per knot pair (5,263
against 5,225), because a six-row primitive takes two rounds either way. We keep four lanes.

The flat synthesis with the flow's settings (run ``place-fix3``) gives 45,690 logic cells
(without ABC's buffers and ties) and 6,228 flops, against the plan's 32,000 and about 4,000. The
lanes take about 6,500 cells each, of which the 288-flop local file and the Booth multiplier are
most; the transform builder takes about 8,900 (plan 3,000), mostly its 18-value register file. That
placement used 1.92 mm2 of the first 3.25 mm2 core (59%), and the outline in the floorplan section
is derived from it. The frozen RTL gives 45,692 logic cells and 6,267 flops, and 51.6% of the new
core after placement (run ``route-1``).

Power
-----

Metal1 rails, Metal5 straps east-west over the whole core and over the macros (crossing their
Metal4 supply pins), TopMetal1 straps north-south, which are the block's supply pins. Nothing is
drawn on TopMetal2, which belongs to the chip grid. The static drop limit of 3% per rail holds
with the block fed only where its TopMetal1 straps cross the chip's TopMetal2 straps, at the pitch
in the integration notes.

RTL freeze
----------

The RTL is frozen at commit bc2a69f. Two changes came last. The reciprocal's low carry moved into
the second multiply stage, because placement left that path as the only failing endpoint (run
``place-fix3``); after it the tree run met setup with its 0.2 ns margin at the slow corner (run
``route-1``). The sequencer reads the slot ready bits only with no release in flight, because
bench run ``single_joint`` (one joint, eight knots) gave every even knot the answer of the knot
two before it. From here an RTL change needs a reason from a report, a review finding or a
failing test, and CI runs coverage with the bench and mutants.

Timing exceptions and levels
----------------------------

The block is one flat level, so flat timing across a hierarchy does not apply. The only
asynchronous input is ``rst_n``, bounded by a maximum delay into the synchronizer.
