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
- ``r = SEED[i] << 6`` (unsigned, 23 fraction bits). Two Newton steps follow, each
  ``e = (m * r) >> 23``, ``f = 2^23 - e``, ``r = (r * f) >> 22``, all unsigned and floored.
- For ``lz = 15``, ``R = min(r, 0x7FFFFF)``; otherwise
  ``R = min((r + 2^(14-lz)) >> (15-lz), 0x7FFFFF)``.

The seed has 7 bits of accuracy and each step doubles it, so ``R`` is within 2 LSB of the rounded
quotient over the whole range. The reference model checks this bound over every mantissa.

Memories
--------

Ten single-port ``RM_IHPSG13_1P_256x48_c2_bm_bist`` and three two-port
``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros, each behind a wrapper with an input register stage
and a read-data register at the macro pins. A 48-bit word has half 0 in bits 23:0 and half 1 in
bits 47:24, and the bit mask writes one half alone.

.. list-table::
   :header-rows: 1

   * - Bank
     - Number
     - Macro
     - Contents
     - Clients
   * - ``M``, model store
     - 0
     - 1P 256x48
     - ``I_j``, ``E_T`` and ``B_T`` of every joint, two values a word
     - configuration writes, transform builder reads
   * - ``T0``, ``T1``, joint transforms
     - 1, 2
     - 1P 256x48
     - ``E`` and ``B`` of every joint, two knot-pair slots
     - builder writes, sweep reads
   * - ``N0`` .. ``N2``, articulated inertias
     - 3 to 5
     - 1P 256x48
     - the 21 values of ``IA_j`` of every joint, two knot-pair slots
     - builder writes ``I_j``, sweep reads and writes
   * - ``V0`` .. ``V3``, intermediates
     - 6 to 9
     - 1P 256x48
     - velocities, bias forces, projected columns, ``R u``, joint rate and torque, and the
       temporaries of the inward pass
     - sweep, builder (joint rate and torque), configuration (base vectors)
   * - staging 0, 1
     - --
     - 2P 256x32
     - one horizon each, one value per word in bits 23:0
     - port A ingress writes, port B transform builder reads
   * - results
     - --
     - 2P 256x32
     - two regions of 64 accelerations, one value per word
     - port A lane writes, port B egress reads

The two knots of a pair run the same instruction in the same cycle, so every word of a ``T``,
``N`` or ``V`` bank holds one element for both of them: knot A in half 0 and knot B in half 1. One
read serves both knots, and one write stores an output of both. When the last knot of an odd
horizon runs alone, half 1 is not written. The model store holds the arm model, which both knots
share, two values to a word. The sweep never reads it, so it is not on the operand crossbar.

Each single-port bank serves one access per cycle, with the sequencer's reads first, then the
lanes' writes, then the transform builder and configuration access. A lane output reaches its
wrapper at edge 7 and waits in a write queue of two entries. It is written at the first edge from
edge 8 on at which the sequencer does not read that bank, in order, so the sequencer never holds a
term for a write. The reference model schedules every queue and finds at most one waiting entry.
The builder and configuration access wait on a busy flag that the wrapper raises a cycle ahead for
a sequencer read or a queued write, since the sequencer registers its addresses a cycle early. The
sequencer itself never stalls inside a pass, because the reciprocal's latency is fixed. It starts a
joint of a knot pair only when the builder has flagged that joint ready for both knots, and
configuration writes and reads wait until no accepted horizon is in flight.

The two-port macros have no collision logic. Each staging half and each result region carries an
owner bit. Ingress takes a staging half only when it is free, and ``in_ready`` stays low while both
halves are held. The transform builder reads a joint only from the cycle after ingress's fourth
write of it, and frees the half after its last read. The sequencer starts a horizon only when a
result region is free, and egress frees a region after its last beat. A testbench assertion checks
that the two ports never meet on one address. The ``_DLY`` pins are tied to 1, and the BIST ports
are tied inactive.

Memory map
~~~~~~~~~~

Every stored object of a ``T``, ``N`` or ``V`` bank has a base word, a stride and a fixed bank for
each of its elements. An element sits in its bank at word

``base + (slot x indices + index) x stride + offset``

where ``index`` is the joint, plus one for ``v`` and ``a`` (index 0 holds the base vector),
``indices`` is 8 (9 for ``v`` and ``a``), ``slot`` is the knot pair's number modulo 2 for the
objects with two slots and 0 otherwise, and ``offset`` is the element's position in the list of
its bank below. Matrix elements are named by row and column. ``IA`` keeps the upper triangle of the
symmetric 6x6, ``Ia`` the upper triangle over rows and columns 0, 1, 3, 4 and 5, ``P`` and ``G`` are
3x3 and ``H`` is 3x2.

.. list-table::
   :header-rows: 1

   * - Object
     - Base, stride, slots
     - Elements by bank
   * - ``X``: ``E`` and ``B`` of ``X_j``
     - 0, 9, 2
     - T0: E00 E02 E11 E20 E22 B01 B10 B12 B21; T1: E01 E10 E12 E21 B00 B02 B11 B20 B22
   * - ``IA``: articulated inertia
     - 0, 7, 2
     - N0: 03 11 14 15 22 35 44; N1: 00 05 12 13 24 25 34; N2: 01 02 04 23 33 45 55
   * - joint rate and torque
     - 0, 1, 2
     - V0: qd; V2: tau
   * - ``c``: velocity product
     - 16, 1, 2
     - V0: 4; V1: 1; V2: 3; V3: 0
   * - ``pA``: bias force
     - 32, 2, 1
     - V0: 1 5; V1: 2; V2: 3; V3: 0 4
   * - ``W``: projected column times ``R``
     - 48, 2, 1
     - V0: 4; V1: 0 5; V2: 3; V3: 1
   * - ``Ru``
     - 64, 1, 1
     - V2
   * - ``v``: velocity
     - 72, 2, 1
     - V0: 2; V1: 0 3; V2: 1 5; V3: 4
   * - ``h``: momentum
     - 90, 2, 1
     - V0: 5; V1: 0 3; V2: 1; V3: 2 4
   * - ``Ia``: reduced inertia
     - 106, 4, 1
     - V0: 01 05 13; V1: 03 34 35 55; V2: 00 04 15 44; V3: 11 14 33 45
   * - ``pa``: reduced bias force
     - 138, 2, 1
     - V0: 4; V1: 0 5; V2: 1; V3: 3
   * - ``P``
     - 154, 3, 1
     - V0: 00 11 22; V1: 01 12; V2: 02 20; V3: 10 21
   * - ``G``
     - 178, 3, 1
     - V0: 02 11; V1: 10 21; V2: 00 12 22; V3: 01 20
   * - ``H``
     - 202, 2, 1
     - V0: 00 11; V1: 20; V2: 21; V3: 01 10
   * - ``a``: acceleration
     - 218, 2, 1
     - V0: 0 5; V1: 1; V2: 4; V3: 2 3
   * - ``ap2``: ``a'_j[2]``
     - 236, 1, 1
     - V0

The banks are assigned so that no cycle of the program reads two elements of one bank. The
reference model derives the assignment from the program and checks it, and the assignment fits in
144 words of each ``T`` bank, 112 of each ``N`` bank and 244 of each ``V`` bank. The other banks
are mapped as follows:

- Model store, joint ``j``: ``I_j`` at words ``32 j`` to ``32 j + 10``, the upper triangle row by
  row with value ``i`` in word ``32 j + i div 2``, half ``i mod 2``. ``E_T`` and ``B_T`` row-major at
  words ``32 j + 12`` to ``32 j + 20`` the same way (values 0 to 8 ``E_T``, 9 to 17 ``B_T``).
- Staging: word ``32 n + 4 j + f`` holds knot ``n``, joint ``j``, field ``f`` (0 cos q, 1 sin q,
  2 qd, 3 tau).
- Results: word ``64 g + 8 n + j`` holds ``qdd`` of region ``g``, knot ``n``, joint ``j``.

The configuration writes ``I_j``, ``E_T`` and ``B_T`` of every joint to the model store, zeros to
``v`` index 0 and the base acceleration to ``a`` index 0, both halves. The reference model
produces this image.

Sweep machine
-------------

The lanes, the crossbar and the reciprocal are driven by the sweep sequencer from a short program
of vector primitives. Lanes 0 and 1 compute for knot A of the pair and lanes 2 and 3 for knot B.
In every cycle both pairs of lanes run the same term of the same primitive, each with the half of
its knot. A primitive is a fixed list of rounds. In each round the two lanes of a knot compute one
output each, and each lane runs its own list of terms, so a lane with fewer terms idles until the
round ends. The primitives, the bank assignment and the order of terms are generated and checked
by the reference model (``model/program.py``, ``model/gen_program.py``), which writes the program
into ``rtl/fdu_program_rom.sv``.

Operand A of a lane comes from ``T0``, ``T1``, ``N0`` to ``N2`` or ``V0`` to ``V3``, operand B from
``V0`` to ``V3``, the constant one or the lane's reciprocal register. The crossbar thus needs 9
sources at operand A and 6 at operand B of every lane, and the half is fixed by the lane's knot.
The product is symmetric, so the model always puts a transform or inertia element on A and a
constant on B.

Formulation
~~~~~~~~~~~

The passes of the Function section are computed as follows, with ``U = IA e2``:

- ``IA_j`` starts as ``I_j``, which the transform builder copies into the ``N`` banks when it
  builds the joint, and the inward pass adds ``X^T Ia X`` of the child in place. No lane cycle
  copies an inertia, and ``h = I_j v_j`` reads ``IA_j`` before the inward pass changes it.
- Every symmetric 6x6 keeps and computes its 21 values (``IA``), or 15 for ``Ia``, whose row
  and column 2 are zero after the rank-one update. ``W`` is computed on rows 0, 1, 3, 4 and 5.
- ``X^T Ia X`` runs on 3x3 blocks through the zero block of ``X``. With ``Ia = [A Bm; Bm^T C]``,
  where ``A`` is nonzero on rows and columns 0 and 1 only and ``Bm`` on rows 0 and 1, the pass
  forms ``P = C E``, ``G = E^T Bm + B^T C`` and ``H = E^T A + B^T Bm^T`` and then adds
  ``H E + G B`` to the top-left block, ``G E`` to the top-right block and ``E^T P`` to the
  bottom-right block of ``IA_(j-1)``.
- ``pa`` is computed on rows 0, 1, 3, 4 and 5 as ``pA + Ia c + U (R u)``. Its row 2 equals
  ``tau``, which the update of ``pA_(j-1)`` reads directly.
- In the acceleration pass, ``a_j[2] = R u - W a'_j`` and ``qdd_j = a_j[2] - a'_j[2]`` take
  ``W[2]`` as zero and one, respectively, and run in one round, so ``a_j = a'_j + e2 qdd_j`` costs
  no extra step.

A joint of a knot takes 428 multiply-accumulates: 86 outward, 298 inward and 44 for the
acceleration.

Passes and bodies
~~~~~~~~~~~~~~~~~

The program has two bodies. The forward body holds the outward pass of knot pair ``p`` and the
acceleration pass of pair ``p - 1``, which fill each other's waits. The inward body holds the
inward pass of one pair. A horizon of ``K`` knots has ``P = ceil(K/2)`` pairs and runs

``forward(0), inward(0), forward(1), inward(1), ..., inward(P-1), forward(P)``

so ``forward(0)`` runs the outward pass alone and ``forward(P)`` the acceleration pass alone. The
forward body runs for ``j`` from 0 to ``JOINTS`` and the inward body for ``j`` from ``JOINTS`` down
to 0. An instruction acts on joint ``j`` plus a fixed offset, and it issues only when every joint
that it names exists (the ``v`` and ``a`` of joint -1 are the base vectors) and its knot pair
exists. The bodies are software-pipelined in this way. In the forward body the bias force of
joint ``j - 1`` follows the velocity of joint ``j``. In the inward body, joint ``j`` updates
``IA_(j-1)`` and ``pA_j``, reads the pivots of joint ``j - 1`` and computes its ``W``, so that the
first iteration (``j = JOINTS``) only reads the last joint's pivots and ``W``.

Instructions
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Op
     - Fields
     - Action
   * - ``DOT``
     - primitive, role
     - issues the primitive's rounds, one term a cycle on every lane
   * - ``PIVOT``
     - knot
     - reads ``IA_(j-1)[2][2]`` for one knot into the reciprocal unit at the next sequencer cycle,
       a ``NOP`` cycle included, without an issue cycle of its own
   * - ``NOP``
     - cycles, role, alone, joint pattern
     - idles for the given cycles
   * - ``END``
     -
     - ends a body

The role (outward, acceleration or inward) selects the knot pair: ``p`` for outward and inward,
``p - 1`` for acceleration. A ``NOP`` runs only when its role's pair exists and, with ``alone``
set, when the other role of the forward body has no pair, that is in ``forward(0)`` or
``forward(P)``. With a joint pattern it runs only where the existence of joints ``j - 1``, ``j``
and ``j + 1`` matches the pattern (ROM bits 0, 1 and 2). The waits thus cost nothing in the
iterations that do not need them.

The primitives follow, with ``'`` marking joint ``j - 1`` for ``v`` and ``a`` and joint ``j + 1``
in the update of ``pA_j``. Every term is the product of the two values named, a leading ``-``
negates it, and ``k`` runs upward.

.. list-table::
   :header-rows: 1

   * - Primitive
     - Rounds, lane 0 and lane 1
     - Terms of an output, in order
   * - ``v_j = X_j v_(j-1) + e2 qd_j``
     - (v0, v1), (v3, v4), (v2, v5)
     - ``v_r``, r = 0, 1: ``E[r][k] v'[k]``, k = 0..2. ``v_(3+r)``: ``B[r][k] v'[k]``, then
       ``E[r][k] v'[3+k]``. ``v2``: ``E[2][k] v'[k]``, then ``qd x 1``. ``v5``: ``B[2][k] v'[k]``,
       then ``E[2][k] v'[3+k]``
   * - ``a'_j = X_j a_(j-1) + c_j``
     - (a0, a1), (a3, a4), (ap2, a5)
     - ``a_r``: ``c_r x 1``, ``E[r][k] a'[k]``. ``a_(3+r)``: ``c_(3+r) x 1``, ``B[r][k] a'[k]``,
       ``E[r][k] a'[3+k]``. ``ap2``: ``E[2][k] a'[k]``. ``a5``: ``B[2][k] a'[k]``,
       ``E[2][k] a'[3+k]``
   * - ``pA_(j-1) = crf(v_(j-1)) h``
     - (p0, p1), (p2, p3), (p4, p5)
     - ``p0``: ``v1 h2``, ``-v2 h1``, ``v4 h5``, ``-v5 h4``. ``p1``: ``v2 h0``, ``-v0 h2``,
       ``v5 h3``, ``-v3 h5``. ``p2``: ``v0 h1``, ``-v1 h0``, ``v3 h4``, ``-v4 h3``. ``p3``:
       ``-v2 h4``, ``v1 h5``. ``p4``: ``v2 h3``, ``-v0 h5``. ``p5``: ``-v1 h3``, ``v0 h4``
   * - ``c_j = crm(v_j) e2 qd_j``
     - (c0, c1), (c3, c4)
     - ``v1 qd``, ``-v0 qd``, ``v4 qd``, ``-v3 qd``
   * - ``h = I_j v_j``
     - (h0, h1), (h3, h4), (h2, h5)
     - ``h_r``: ``IA[r][k] v[k]``, k = 0..5
   * - ``a_j[2]`` and ``qdd_j``
     - (a2, result)
     - ``Ru x 1``, ``-W[k] a[k]`` for k = 0, 1, 3, 4, 5, and for ``qdd`` then ``-ap2 x 1``
   * - ``Ia = IA_j - U W^T``
     - (00, 11), (01, 03), (04, 05), (13, 14), (15, 33), (34, 35), (44, 45), (55, -)
     - ``Ia[r][c]``: ``IA[r][c] x 1``, ``-IA[r][2] W[c]``
   * - ``pA_j += X_(j+1)^T pa_(j+1)``
     - (pA0, pA1), (pA2, pA5), (pA3, pA4)
     - ``pA_r``, r = 0..2: ``pA_r x 1``, ``E'[k][r] pa'[k]`` with ``pa'[2] = tau'``,
       ``B'[k][r] pa'[3+k]``. ``pA_(3+r)``: ``pA_(3+r) x 1``, ``E'[k][r] pa'[3+k]``
   * - ``P = C E_j``
     - (P00, P01), (P10, P11), (P20, P21), (P02, P12), (P22, -)
     - ``C[r][k] E[k][c]``
   * - ``G = E_j^T Bm + B_j^T C``
     - (G20, G21), (G22, -), (G00, G01), (G10, G11), (G02, G12)
     - ``E[k][r] Bm[k][c]``, k = 0, 1, then ``B[k][r] C[k][c]``, k = 0..2
   * - ``H = E_j^T A + B_j^T Bm^T``
     - (H20, H21), (H00, H01), (H10, H11)
     - ``E[k][r] A[k][c]``, k = 0, 1, then ``B[k][r] Bm[c][k]``, k = 0..2
   * - ``R u_j``
     - (Ru, -)
     - ``tau R``, ``-pA2 R``
   * - ``IA_(j-1)`` top left
     - (02, 22), (00, 01), (11, 12)
     - ``IA[r][c] x 1``, ``H[r][k] E[k][c]``, k = 0, 1, ``G[r][k] B[k][c]``, k = 0..2
   * - ``IA_(j-1)`` bottom right
     - (33, 34), (44, 45), (35, 55)
     - ``IA[3+r][3+c] x 1``, ``E[k][r] P[k][c]``, with (35) computed as block row 2, column 0
   * - ``IA_(j-1)`` top right
     - (23, 24), (25, -), (03, 04), (13, 14), (05, 15)
     - ``IA[r][3+c] x 1``, ``G[r][k] E[k][c]``
   * - ``W_(j-1) = R U``
     - (W0, W1), (W3, W4), (W5, -)
     - ``IA[r][2] R``
   * - ``pa``
     - (pa0, pa1), (pa3, pa4), (pa5, -)
     - ``pA_r x 1``, ``Ia[r][k] c_k`` for k = 0, 1, 3, 4, ``IA[r][2] Ru``

``A``, ``Bm`` and ``C`` are the blocks of ``Ia`` (``A[k][c] = Ia[k][c]``, ``Bm[k][c] = Ia[k][3+c]``,
``C[k][c] = Ia[3+k][3+c]``), and a symmetric element is read from the upper triangle. The
result of the ``qdd`` output goes to the results bank, both knots in turn.

``Ia``, ``pa``, ``P``, ``G`` and ``H`` also name joint ``j - 1``, whose inertia they update, so
they do not issue at joint 0, where their results would feed nothing.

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
     - reciprocal input register, the half of the pivot's knot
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
     - wrapper write queue
     -
   * - 8 or later
     - bank write, at the first edge without a sequencer read of that bank
     -
   * - 14
     -
     - denormalize and round
   * - 15
     -
     - broadcast register in the lane cluster
   * - 16
     -
     - reciprocal register of the knot's two lanes

The pivot of knot A and the pivot of knot B are read from the same word at least 8 cycles apart,
because the reciprocal unit's multiplier serves one pivot for eight cycles. Each is registered in
its knot's lanes exactly 16 cycles after its own read. ``W_(j-1)`` is issued at the first edge at
which both reciprocals are in their lanes, which is 15 cycles after knot B's pivot read in the
first iteration of the inward pass and later in the others.

The program is free of hazards by construction, and the model checks it over every joint count
with the builder's accesses and two horizons back to back:

- one access per single-port bank and edge: sequencer reads (pivot reads included), queued lane
  writes and builder writes, with no queue over two entries;
- a word is read no earlier than one edge after it is written;
- every read of a knot pair's slot sees that pair's data, so the builder writes a slot only after
  the pair before has read it for the last time and before the pair's first read;
- a ``RECIP`` operand is read at least 15 cycles after its knot's pivot read, and before that knot's
  next pivot reaches the lanes;
- two pivot reads are at least 8 cycles apart.

Program
~~~~~~~

The ROM holds 39 entries, 18 of them ``NOP`` that apply only at the first or last joints or in the
passes that run one role alone.

.. list-table::
   :header-rows: 1

   * - Body
     - Primitive
     - Role
     - Cycles a joint
     - Terms a knot
   * - forward
     - ``v_j = X_j v_(j-1) + e2 qd_j``
     - outward
     - 15
     - 28
   * - forward
     - ``a'_j = X_j a_(j-1) + c_j``
     - acceleration
     - 17
     - 31
   * - forward
     - ``pA_(j-1) = crf(v_(j-1)) h``
     - outward
     - 10
     - 18
   * - forward
     - ``c_j = crm(v_j) e2 qd_j``
     - outward
     - 2
     - 4
   * - forward
     - ``h = I_j v_j``
     - outward
     - 18
     - 36
   * - forward
     - ``a_j[2]`` and ``qdd_j``
     - acceleration
     - 7
     - 13
   * - inward
     - ``Ia = IA_j - U W^T``
     - inward
     - 16
     - 30
   * - inward
     - ``pA_j += X_(j+1)^T pa_(j+1)``
     - inward
     - 18
     - 33
   * - inward
     - ``P = C E_j``, ``G``, ``H``
     - inward
     - 15, 25, 15
     - 27, 45, 30
   * - inward
     - ``R u_j``
     - inward
     - 2
     - 2
   * - inward
     - ``IA_(j-1)`` top left, pivot A, bottom right, pivot B, top right
     - inward
     - 18, 12, 20
     - 36, 24, 36
   * - inward
     - ``W_(j-1)``
     - inward
     - 3
     - 5
   * - inward
     - ``pa``
     - inward
     - 18
     - 30

In the middle of a horizon a joint of a pair takes 69 cycles of the forward body and 162 of the
inward body without a wait. ``python3 model/gen_program.py`` prints the full listing with every
``NOP``, the bank assignment, the hazard check and the cycle figures below.

Knot pairs and slots
~~~~~~~~~~~~~~~~~~~~

A horizon's knots run in pairs: knot ``2p`` as knot A and ``2p+1`` as knot B, both in slot
``p mod 2`` of the objects with two slots (``X``, ``IA``, joint rate and torque, ``c``). The last
knot of an odd horizon runs alone: the lanes of knot B still compute and its pivot is still read,
so the timing is unchanged, but its halves are not written and its flags are not set.

Each slot has a ready bit for every joint. The transform builder builds joint ``j`` of pair ``p``
once that bit is clear, and sets it. The sequencer starts the forward body at joint ``j`` of a pass
with an outward pair only when that pair's bit for ``j`` is set, and clears the bit of pair ``p - 1``
for joint ``j`` when the acceleration of that joint has issued, which is the slot's last read.
This is the only place where the sequencer waits. The builder thus runs up to a pair ahead and
never overwrites a slot that the sweep still needs.

Transform builder
~~~~~~~~~~~~~~~~~

For each joint of a pair the builder reads cos q, sin q, qd and tau of both knots from its staging
half, and ``I_j``, ``E_T`` and ``B_T`` (20 words) from the model store. With its one multiplier it
computes, by the arithmetic above and in 48 multiplies for the two knots:

- ``E[0][k] = c E_T[0][k] + s E_T[1][k]`` and ``E[1][k] = c E_T[1][k] - s E_T[0][k]`` (the first
  named term first); ``E[2][k] = E_T[2][k]``; ``B`` alike from ``B_T``.

It then writes, each word with both knots' values, joint rate and torque to ``V0`` and ``V2``, the
21 values of ``I_j`` as the initial ``IA_j`` to the ``N`` banks, and the 18 values of ``E`` and
``B`` to ``T0`` and ``T1``, all in the pair's slot: 41 writes, one a cycle at most, each at an edge
at which the bank's busy flag is low. The model lets the builder start the next joint 48 cycles
after the last, so it builds a joint of a pair in about the time the outward pass takes for it.

It starts a horizon only after ingress has ended that packet with the correct length, and frees the
staging half after the last read.

Horizons
~~~~~~~~

Ingress takes a free staging half at the first beat of a state packet and checks the length at
every beat. A correct packet is queued for the builder and the sequencer. Ingress frees the half
of a rejected packet itself once it has taken the packet's last beat, since the builder never
reads it; the marker answer keeps its place in the arrival order. The sequencer starts a
horizon only when a result region is free; it takes regions alternately and marks the region done
after the horizon's last write. Egress answers in arrival order: a correct packet's results once its
region is done, a rejected packet's markers at once, a status beat for a configuration read. Egress
frees a region after its last beat. A stalled output therefore stops the sweep, then the builder,
then the input, and nothing is overwritten.

Throughput
~~~~~~~~~~

The reference model gives the sweep of a horizon, from its first read to its last write, with the
builder's accesses and waits included:

.. list-table::
   :header-rows: 1

   * - Joints
     - 1 knot
     - 2 knots
     - 4 knots
     - 6 knots
     - 8 knots
     - Cycles a joint and knot at 8 knots
   * - 1
     - 126
     - 127
     - 230
     - 371
     - 512
     - 64.0
   * - 2
     - 414
     - 415
     - 768
     - 1,121
     - 1,474
     - 92.1
   * - 4
     - 914
     - 915
     - 1,730
     - 2,545
     - 3,360
     - 105.0
   * - 6
     - 1,398
     - 1,399
     - 2,676
     - 3,953
     - 5,230
     - 109.0
   * - 8
     - 1,882
     - 1,883
     - 3,622
     - 5,361
     - 7,100
     - 110.9

At eight joints a knot pair takes 1,739 cycles in the middle of a horizon, 108.7 a joint and knot,
against the budget of 125. The lanes do useful work in 88% of their cycles over the whole
horizon. The rest is the rounds in which one lane of a knot idles (odd output counts and uneven
term counts) and the first and last forward passes, which run one role alone.

The bench figure ``bench_horizon_cycles`` runs from the first state beat accepted to the last
acceleration beat accepted, with horizons paced at 8,448 cycles. For 8 joints and 8 knots the
model prints this estimate:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - ingress, 64 state beats, one every fourth cycle, first to last accepted
     - 252
   * - last staging write and builder start
     - 7
   * - builder lead, joint 0 of knots 0 and 1
     - 84
   * - sweep, first read to last write
     - 7,100
   * - egress, 4 cycles to the first beat and one beat a cycle
     - 36
   * - total
     - 7,479

The RTL sends one answer beat every seven cycles with ``out_ready`` held high (six with one
joint), since egress reads the two results of a beat one after the other, each through the
three-cycle bank read, and starts the next beat only after the handshake. At the ports one paced
8 x 8 horizon of bench run ``workload`` takes 7,780 cycles: 252 for ingress, 7,311 from the last
state beat to the first answer beat (116 over the estimate's 7 + 84 + 7,100 + 4) and 217 from the
first answer beat to the last. Each horizon still ends before the next one's packet is complete,
so no horizon waits for the one before.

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

Tree as built in release 1.0
''''''''''''''''''''''''''''

We read the tree of run ``route-9`` at the tree stage (``scripts/clock_tree.tcl`` on its
``4_cts`` database, slow corner, clock wires estimated as Metal4) and its routed figures from the
own clock report. The tree builder ran with its stock settings for this kit: ``sg13g2_buf_16``
as root, trunk and leaf buffer, a buffer every 100 um (``CTS_BUF_DISTANCE``), at most 8 sinks to
a leaf (``CTS_CLUSTER_SIZE``), and dummy loads for balance. The tree stage then buffered every
clock wire over 200 um.

- The 38 clock gates (``sg13g2_slgcp_1``) are sinks of the top tree. Because each drives a
  subtree, the tree builder treats them like macros and clustered them 4 to a driver over a
  diameter of up to 1,406 um, with an average sink wire of 2,155 um. The 270 free registers
  (lane valid bits, the crossbar's operand registers, ingress peek registers, reset stages) got a
  tree of their own, 9 to 10 buffers deep. Below the gates, subtrees of 2 to 8 levels clock 9
  (``u_results`` read) to 986 (``u_xform``) registers.
- The tree builder then padded the free tree with 52 delay buffers and added 606 dummy loads. The
  200 um rule added 209 buffers on 112 nets, mostly on the long gate tree, after that balancing.
- A gate's clock pin was reached through 13 to 21 buffers, at 1.91 to 3.29 ns. Registers sat 19
  to 29 cells below the port. At the tree stage the free ones arrived at 2.33 to 3.18 ns (mean
  2.74 ns) and the gated ones at 2.98 to 4.39 ns (mean 3.65 ns); routed, all registers spread from
  2.33 to 4.67 ns (mean 3.55 ns). The earliest are free: the lanes' valid bits, the reciprocal's
  valid pipeline, the staging write registers and the reset stages. The latest are behind the
  sequencer's gate and the read-data and write-data gates of ``T0``, ``V1`` and ``V3``, whose
  subtrees are 5 to 9 levels deep behind gate paths of 2.6 to 2.9 ns.
- The tree held 2,596 cells: 1,796 ``sg13g2_buf_16``, 166 ``buf_8``, 131 smaller buffers, 465
  inverters as dummy loads and the 38 gates.

The macro lead of 2.87 ns (route-9) is the depth of the register tree, not the macro branch.
The branch reached the macro clock pins at 0.86 ns at the tree stage, while the bank registers
sat near the register mean of 3.55 ns. The branch itself had one buffer for a whole column,
driving 8 pins over about 1,000 um with a 0.64 ns slew at the pins.

The gate tree also hurt setup before routing. Detailed placement read -0.69 ns with an ideal
clock because placement was not timing-driven, so lane 3's partial-product carry path crossed
into the east macro channel over nets of 300 to 400 um on minimum-size cells. Global route read
-0.77 ns on lane 1's accumulator path, through a chain of 33 ``rebuffer`` cells that the tree
stage's setup repair had strung and that the placement estimate passed.

Tree of release 1.1
'''''''''''''''''''

The top tree stays the tree builder's, with gates as its sinks and its own latency balancing, but
with these settings (``flow/config.mk``):

- Leaves are ``sg13g2_buf_4`` with at most 8 sinks within 50 um, trunks ``sg13g2_buf_16`` every
  200 um, and no dummy loads. A ``buf_4`` leaf drives 8 clock pins (22 fF) and 50 um of wire
  well inside its 1.2 pF limit, at a quarter of the input capacitance of a ``buf_16``. At 300 um
  the tree builder left drivers of 16 to 32 loads where branch points fell closer than that.
- Gates are clustered 4 to a driver within 200 um, so that the gate tree follows the units.
- No 200 um rule. The tree builder repairs its own long wires, and the leaves are short.
- A driver that the tree builder leaves with more than 8 loads (branch points closer than the
  buffer distance) is cloned at its own level, each copy among at most 8 of its loads
  (``flow/post_cts.tcl``), so that the branch keeps its depth.
- The tree builder's own delay buffers are taken out after the tree. It pads by its own estimate
  of the subtrees, and on the timing-driven placement it padded the branch to the east half of
  the core so that those gates became the latest. Instead, every clock gate and every free
  branch whose earliest register is clocked more than 0.40 ns before the latest register of the
  block gets ``sg13g2_buf_4`` stages ahead of it (``flow/clock_balance.tcl``), first at the
  topmost free buffers and the gates, then at the free leaves. The latest groups are left alone,
  so the mean rises only by what the early groups need.
- The macro branch has one buffer for each half of each column, so that each drives 4 pins.
- The setup repair of the tree stage sizes and swaps only, so it strings no buffer chain. Hold
  repair follows it.

Placement is timing-driven at the same density of 0.60. On route-9's floorplan it took detailed
placement from -0.69 ns to +0.12 ns with an ideal clock.

Budgets
'''''''

The budgets below are for the routed base at the slow corner unless a corner is named. A trunk
stage of ``buf_16`` takes 0.11 to 0.15 ns here, a gate 0.2 ns, and a ``buf_4`` leaf
0.15 ns, so that a register at the far corner of the core from the south clock pin
(about 2,000 um) needs about 1.0 ns to reach its gate and 0.6 to 0.9 ns below it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Derivation
   * - Mean register insertion
     - 2.5 ns at most
     - 0.25 ns of port and input buffer, 1.0 to 1.3 ns to the farthest gate, 0.2 ns gate, 0.6 to
       0.9 ns subtree. The tree stage estimated 2.16 ns on route-9's placement.
   * - Register skew
     - 0.5 ns at most over all registers
     - The balance leaves 0.40 ns at the tree stage, in steps of one ``buf_4`` (0.13 ns), and
       0.1 ns for routing. No register is given skew on purpose.
   * - Macro lead (bank registers' mean arrival less the macros')
     - 0.8 to 1.4 ns, planned 1.1 ns; about 0.5 ns at the fast corner
     - Covers the macros' input hold (1.0 to 1.13 ns at slow, up to 0.64 ns at fast) together
       with the bank registers' clock-to-output, so that no hold cell is needed at a macro input.
   * - Hold cells
     - 400 at most
     - The tree stage placed 136 on route-9's placement with this tree (648 with the old one).
   * - Clock network power on the workload
     - 24 mW at most (route-9: 32.7 mW)
     - The tree's input capacitance halves (865 ``buf_16`` and 659 ``buf_4`` against 1,796
       ``buf_16``, 300 smaller buffers and 606 dummy loads). With every gate open, the clock
       group at the tree stage fell from 60.3 to 35.6 mW.
   * - Setup before detailed routing
     - -0.37 ns at worst (5% of 7.40 ns), placement with an ideal clock and global route
     - The post-route repair is left to mend what extraction adds. On route-9 it started from
       -0.86 ns and needed 548 edits.

Run ``route-11`` (release 1.1) measured, on sign-off's extraction of the slow corner, a mean
register insertion of 2.330 ns, a register skew of 0.507 ns, a macro lead of 1.274 ns (0.551 ns
at fast), 296 hold cells with none at a macro input, and 18.3 mW in the clock network on the
workload. The skew misses its budget by 7 ps, because routing at the slow corner's RC added
0.107 ns to the 0.40 ns window of the balance. Before detailed routing the base read +0.21 ns at
placement and 0.00 ns at global route.

After the tree the SDC is read again, so that port delays count from the mean clock arrival.
The post-route repair still delays a free leaf of stream port registers that arrives more than
0.3 ns before the mean, with a delay cell (``sg13g2_dlygate4sd3_1``) and a buffer, until it is
within 0.4 ns. ``scripts/clock_report.tcl`` reports, for one corner a session, the insertion delay
and skew among registers, the macro lead (mean and worst), the clock arrival at the stream port
registers and the number of hold cells in front of macro inputs.

Floorplan
---------

The outline is a rectangle of about 3:2, long side north, sized at RTL freeze for 52% utilization
at floorplan: the synthesized netlist with its scan flops and tie cells, as the floorplan stage
holds it, and the macros, over the core. For the frozen RTL the floorplan stage
(``2_2_floorplan_macro``) holds 871,596 um2 of cells and 997,299 um2 of macros (ten of
596.5 x 118.8 um and three of 702.8 x 137.0 um), 1,868,895 um2 in all, so the core needs
1,868,895 / 0.52 = 3,594,029 um2. At 3:2 that is 409 rows of 3.78 um by 4,843 sites of 0.48 um.
The die adds 10.08 um east and west and 11.34 um north and south, so that the core sits on the row
and site grid.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 2,324.64 (4,843 sites)
     - 1,546.02 (409 rows)
     - 3,593,960 (52.0% at floorplan)
   * - Die
     - 2,344.80
     - 1,568.70
     - 3,678,288

The tree, hold cells, repair buffers and taps come on top of the floorplan's cells. Runs
``route-4`` to ``route-6`` used a larger core of 2,426.88 x 1,617.84 um, derived from the routed
cells of run ``route-3``, which the revised RTL fills to 47.6% at floorplan. Runs ``route-1`` to
``route-3`` used a core of 2,370.24 x 1,580.04 um, derived from the placed cells of run
``place-fix3``.

Banks
~~~~~

The banks are placed from the data flow. Nine of them feed the operand crossbar and seven take the
lanes' writes, so the lanes and the crossbar sit in the middle of the core, and the banks stand in
two columns along its west and east edges with their pins facing the middle. The transform builder
reads staging and the model store and writes the joint transforms, so those banks share the west
column with it, from the north edge down. The banks that the lanes write are in the east column,
with ``N0`` as the one exception.

.. list-table::
   :header-rows: 1

   * - Bank
     - Written by
     - Read by
     - Place
   * - staging 0, 1
     - ingress
     - transform builder
     - west, north end, under the ingress pins
   * - ``M``
     - configuration
     - transform builder
     - west, second pair
   * - ``T0``, ``T1``
     - transform builder
     - crossbar
     - west, second and third pairs
   * - ``N0``
     - transform builder, lanes
     - crossbar, pivot reciprocal
     - west, south end, nearest the lanes of the west column
   * - ``N1``, ``N2``
     - transform builder, lanes
     - crossbar
     - east, first and second pairs
   * - ``V0`` .. ``V3``
     - lanes, transform builder (``V0``, ``V2``), configuration
     - crossbar
     - east, second pair down to the south end
   * - results
     - lanes
     - egress
     - east, north end, under the egress pins

The pivots are in ``N0``. The reciprocal takes them from ``N0``'s read-data register, so its input
register is placed at the south end of the west column and its pipeline runs toward the lanes.
The broadcast register (edge 15) is placed in the lane cluster, so the long wire from the
reciprocal to the lanes has a cycle of its own. Placement is left to the flow's global placement,
without regions, and the layout record of each routed run gives the distance from the ``N0``
read-data register to the reciprocal and from the broadcast register to the lanes.

- Two macro columns flush with the west and east core edges, R0 or MX only. West, north to
  south: staging 0 and 1, ``M`` and ``T0``, ``T1`` and ``N0``. East: results and ``N1``, ``N2``
  and ``V0``, ``V1`` and ``V2``, ``V3``. Back-to-back macros stand 40 um apart under a hard
  placement blockage. The east column is 1,390 um tall with its channels, which leaves 156 um
  under ``V3`` in a core of 1,546 um.
- Facing pairs share a pin channel of 140 um that opens toward the middle under a soft blockage
  at its mouth. Metal3 (routing adjustment 0.5) and Metal5 (0.15) give about 3.2 horizontal
  tracks per um there, so a mouth has about 448 tracks, and the nets of a pair must stay below 80%
  of them. The nets of a pair are the
  wrappers' inputs and read data. Each single-port wrapper takes a read request and address
  (9), a lane write of request, address, data and halves (59, selected between the lanes next to
  their writeback registers), its own builder or configuration request, enable, address and grant
  (11), and gives 48 bits of read data. The builder and configuration data and halves (50) are one
  bus shared by all ten single-port banks, so they pass a mouth once.

  .. list-table::
     :header-rows: 1

     * - Pair
       - Nets through the mouth
       - Tracks of the mouth
     * - ``M`` and ``T0``
       - 59 + 68 + 50 = 177
       - 40%
     * - ``T1`` and ``N0``
       - 68 + 127 + 50 = 245
       - 55%
     * - results and ``N1``
       - about 70 + 127 + 50 = 247
       - 55%
     * - ``N2`` and ``V0``, ``V1`` and ``V2``
       - 127 + 127 + 50 = 304
       - 68%
     * - ``V3`` alone
       - 127 + 50 = 177
       - 40%

  The first channels of 80 um overflowed at global routing (run ``place-fix3``, 328 overflow).
  The revised RTL first placed in the previous core overflowed 29 edges at global routing.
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

The routed database then gets two repair passes against sign-off's own extraction, as the last
stage of the flow (``flow/repair.sh``, which replaces the flow's finish stage). Each pass loads
both corners, reads each corner's SPEF of the database that it starts from, legalizes new and
resized cells with every other cell locked, takes the wires off only the nets whose pins changed
or moved, and routes them again incrementally.

- The repair pass starts from ``5_route``. It takes out chains of four or more single-fanout
  rebuffer cells that the global-route repair strung (``flow/rebuffer_chains.tcl``), delays the
  clock leaves of stream port registers that arrive more than 0.3 ns before the mean register
  arrival at the slow corner (a delay cell and a buffer between the leaf driver and its loads, see
  Clock tree), and repairs slew and capacitance with 15% margin, setup with the flow's 0.2 ns
  margin, which is kept for stepping B, and hold with 0.02 ns. A second design-rule pass follows the
  timing repair, because hold cells and unbuffering leave new slew and fanout misses.
- The touch-up pass starts from sign-off's extraction of the repair pass's routes. Its nets that
  the repair pass added were judged there by the placement estimate and can come out longer, and
  its own timing repair strings rebuffer chains as well (route-7: 36 cells on one accumulator
  path, -0.296 ns at sign-off). It takes those chains out, repairs the design rules again with the
  same margins, and repairs setup by sizing and pin swaps only, so that it adds no buffer on a
  timing path, and hold as before.

Antenna repair and fill follow, and the flow's final report and GDS steps then write ``6_final``
of the variant, which sign-off, the own checks and the hand-off views read.

The tree stage estimates clock wires as Metal4 and leaves hold at the macro inputs to the repairs
after global and detailed routing. The placement estimate reads the long wires of the macro
branch as slow, so it saw a macro lead of 0.42 ns at the fast corner where extraction gave
0.81 ns (run ``route-4``), and hold repair at the tree stage put 562 hold cells on macro inputs
that need none at the extracted lead.

Cell and area budget
--------------------

The plan set ``LANES`` after the first synthesis, within 3 to 5, to come nearest 32,000 logic
cells. With three lanes the previous organization synthesized to about 4,600 fewer cells. The sweep
organization of this revision gives two lanes to each knot of the pair in flight, so it is
specified for four lanes only, and we keep four.

The frozen RTL of the sweep organization (a3ec4d4) synthesizes to 51,438 logic cells at four
lanes (sign-off's count, without ABC's buffers and ties) and 5,788 flops, against the
requirements' estimate of about 32,000 instances and the locked bound of 96,000 (1.5 times
64,000). The floorplan stage holds 871,596 um2 of cells with the scan flops and ties, which
fixes the outline (Floorplan). The routed block of release 1.0 held 73,298 cells in 1.073 mm2
(57.6% of the core with the macros), with 2,596 clock tree cells at the tree stage and 792 hold
cells. The first organization gave 45,690
logic cells and 6,228 flops (run ``place-fix3``).

Power
-----

Metal1 rails, Metal5 straps east-west over the whole core and over the macros (crossing their
Metal4 supply pins), TopMetal1 straps north-south, which are the block's supply pins. Nothing is
drawn on TopMetal2, which belongs to the chip grid. The static drop limit of 3% per rail holds
with the block fed only where its TopMetal1 straps cross the chip's TopMetal2 straps, at the pitch
in the integration notes.

RTL freeze
----------

The RTL is frozen at commit a3ec4d4, the sweep organization with four lanes, and one assertion of
the sequencer was corrected after it (63e7674, a reset inside the reciprocal's window) with the
logic unchanged. It synthesizes to 51,438 logic cells and 5,788 flops (Cell and area budget). An
RTL change needs a reason from a report, a review finding or a failing test, written here, and
then the whole bench, mutants, coverage and equivalence run again.

The first freeze was at commit bc2a69f, with the first organization. Two changes came last there.
The reciprocal's low carry moved into the second multiply stage, because placement left that path
as the only failing endpoint (run ``place-fix3``). The sequencer reads the slot ready bits only
with no release in flight, because bench run ``single_joint`` (one joint, eight knots) gave every
even knot the answer of the knot two before it.

The sweep organization of this revision is such a change, made for the failing figure
``bench_horizon_cycles``. Its RTL is frozen again at commit a3ec4d4; one assertion of the sequencer
was corrected after it (a reset inside the reciprocal's window), with the logic unchanged. It passes every bench run,
the RTL's assertions and the lane checks, with line and branch coverage of 99.0% and 98.6% and 27
of 30 mutants caught (``make ci`` at ea94955), and gives 51,448 logic cells and 5,788 flops.
Placed at 7.40 ns in the previous outline with scan flops, clock gates, derate and uncertainty, it
read WNS -0.27 ns, within 5% of the period. Review row 18 is met in the RTL by the lane select in
the crossbar, and row 20 by the crossbar's spill register. The outline was derived again from this
RTL (Floorplan). In that outline (run ``route-7``) detailed placement read -0.69 ns with an ideal
clock, more than 5% of the period, because placement was not timing-driven (Clock tree). With
timing-driven placement the same floorplan reads +0.12 ns (run ``p1``).

Timing exceptions and levels
----------------------------

The block is one flat level, so flat timing across a hierarchy does not apply. The only
asynchronous input is ``rst_n``, bounded by a maximum delay into the synchronizer.
