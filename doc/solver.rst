Solver
======

The solver runs at the tail and at a single node. For every group of the slot
it reads the summed Gram matrix from the Gram bank, adds the noise variance to
the diagonal, scales the group by one block exponent and inverts it by
fixed-point Cholesky. It writes the 36 upper-triangle entries of ``A^-1`` with
the group exponent over the group in the Gram bank and, at the tail, sends them
as one inverse packet. At the head and at a middle node its clock is gated off.

The reference is ``model/solver.py``. Its ``solve_group`` is bit-exact with the
RTL; every rule below is taken from it.

Algorithm
---------

We factor ``A = L L^H`` right-looking and carry the identity along, so that
the same pass produces ``X = L^-1`` and accumulates ``A^-1 = X^H X``. Step k
(0 to 7) starts with ``r_k = 1/sqrt(d_k)`` of the current pivot ``d_k`` and
does five kinds of operation, in this order:

1. Column k of L: ``L_ik = r_k a_ik`` for i > k.
2. Row k of X: ``X_kj = r_k B_kj`` for j < k, and ``X_kk = r_k``.
3. Trailing update: ``a_ij -= L_ik conj(L_jk)`` for k < j <= i, column k+1
   first, so the next pivot ``a_{k+1,k+1}`` is the first result of the step.
4. Forward substitution: ``B_ij -= L_ik X_kj`` for i > k, j <= k, row k+1 first.
   ``B`` starts as the identity, so ``B_ik`` needs no read at step k.
5. Inverse accumulation: ``Ainv_ij += conj(X_ki) X_kj`` for i <= j <= k.

Every step has exactly 43 operations (for example step 0 has 7 + 0 + 28 + 7 + 1
and step 7 has 0 + 7 + 0 + 0 + 36), 344 in all. Column k of L and row k of X are
used only in step k, so they live in two operand registers (V1 and V2, eight
complex entries each) and are never stored. ``A^-1`` entry (i, j), i <= j, is
accumulated in the store slot of ``a_ji``, which is dead by the time its first
term arrives.

Numeric formats
---------------

+--------------------+-----------------------------------------------------------+
| quantity           | format                                                    |
+====================+===========================================================+
| ``a`` (scaled A)   | 32 + 32 bits, LSB 2^-30 of the group scale                |
+--------------------+-----------------------------------------------------------+
| ``L`` (V1)         | 18 + 18 bits, LSB 2^-17                                   |
+--------------------+-----------------------------------------------------------+
| ``r_k``            | ``Y * 2^(s-16)``, Y unsigned 17 bits in [2^16, 2^17 - 1], |
|                    | s from 0 to 14                                            |
+--------------------+-----------------------------------------------------------+
| ``B``              | 32 + 32 bits, LSB 2^-18                                   |
+--------------------+-----------------------------------------------------------+
| ``X`` row k (V2)   | 18 + 18 bit mantissas ``x`` with a row exponent:          |
|                    | ``X_kj = x_j * 2^e_k``                                    |
+--------------------+-----------------------------------------------------------+
| ``Ainv``           | 32 + 32 bits with a step exponent: value = int * 2^G_k    |
+--------------------+-----------------------------------------------------------+
| output             | 12 + 12 bit mantissas, E in 8 bits                        |
+--------------------+-----------------------------------------------------------+

``round(x, n)`` below is ``x * 2^-n`` rounded half up for n > 0 and an exact
left shift for n <= 0. ``satN`` clamps to N-bit two's complement. ``satV``
clamps to ``[-(2^17 - 1), 2^17 - 1]``. The multiplier operands use the
symmetric range so that a conjugate always fits.

Every multiplier operand is 18 bits, so one complex multiplier serves all
operations. All products are exact, the 37-bit complex product ``P`` is
rounded once, and each sum saturates to 32 bits.

Load and scaling
~~~~~~~~~~~~~~~~

- Diagonal: ``re = sat32(G_ii.re + noise_var)``.
- ``D`` is the largest such diagonal (0 if all are negative). The block
  scale is ``scale = max(bitlength(D), 1) - 30``, from -29 to 1, so the largest
  diagonal lies in [2^29, 2^30].
- Lower entry (j, i) of upper entry (i, j) is the conjugate:
  ``a_ji = (sat32(round(re, scale)), sat32(round(-im, scale)))``.
- Pivot floor in working units:
  ``f = min(max(round(pivot_floor, scale), 1), 2^30 - 1)``.

The pivot floor register has the units of the Gram entries and of the noise
variance (2^-22). A pivot ``d < f`` is replaced by ``f`` and flags the group.
With the register at 0, f is one LSB, so only zero and negative pivots are
clamped. A floor above the largest diagonal saturates at it. A pivot above
2^30 - 1 is taken as 2^30 - 1, without a flag.

Inverse square root
~~~~~~~~~~~~~~~~~~~

For a clamped pivot d (1 to 2^30 - 1), t is the even shift that puts
``m = d << t`` in [2^28, 2^30), and ``s = t / 2``. A 48-entry table indexed by
``m[29:24]`` gives the seed
``y = min(round(2^16 * sqrt(64 / (index + 0.5))), 2^17 - 1)``. Two Newton
steps follow, with ``m18 = min(round(m, 13), 2^17 - 1)``:

- ``u = min(round(y * y, 17), 2^17 - 1)``
- ``e = sat18(round(2^32 - m18 * u, 11))``
- ``y = min(y + round(y * e, 22), 2^17 - 1)``

The result is ``Y = y`` and ``r = Y * 2^(s-16)``, accurate to about 2^-16.

Step arithmetic
~~~~~~~~~~~~~~~

Operand normalization is ``norm(v, n) = sat18(round(v, n))``. Row k of B is
normalized by ``q_k = bitlength(b_k) - 17``, where ``b_k`` is the largest
component magnitude of row k of B, and at least 2^18 (the implicit
``B_kk = 1``). Then ``e_k = s_k + q_k - 17`` and
``G_k = max(G_(k-1), 2 e_k + 8)`` with ``G_(-1) = -22``.

+----------------------+---------------------------------------------------------+
| operation            | arithmetic                                              |
+======================+=========================================================+
| column of L          | ``V1[i] = satV(round(Y * norm(a_ik, 13 - s_k), 16))``   |
+----------------------+---------------------------------------------------------+
| row of X             | ``V2[j] = satV(round(Y * norm(B_kj, q_k), 17))``, with  |
|                      | ``B_kk = 2^18``                                         |
+----------------------+---------------------------------------------------------+
| trailing update      | ``a_ij = sat32(a_ij - round(V1[i] conj(V1[j]), 4))``    |
+----------------------+---------------------------------------------------------+
| forward substitution | ``B_ij = sat32(B_ij - sat34(round(V1[i] V2[j],          |
|                      | -(e_k + 1))))``                                         |
+----------------------+---------------------------------------------------------+
| inverse accumulation | ``Ainv_ij = sat32(round(Ainv_ij, G_k - G_(k-1)) +       |
|                      | round(conj(V2[i]) V2[j], G_k - 2 e_k))``                |
+----------------------+---------------------------------------------------------+

Real and imaginary parts are rounded separately. The 2 e_k + 8 rule keeps
every accumulation term below 2^27, so eight terms stay inside 32 bits, and
the largest entry keeps at least 22 significant bits. At the end
``A^-1 = Ainv * 2^(G_7 - 30 - scale)`` in units of 2^22.

Output
~~~~~~

With ``M`` the largest component magnitude of the 36 entries of ``Ainv``,
``sh = bitlength(M) - 11`` and ``E = sh + G_7 - 19 - scale``. E is clamped to
-64..63 and the shift moves with it (``sh -= E - 63`` above, ``sh += -64 - E``
below). With the formats above E stays within -52..63, so the clamp never acts
on a reachable group. Each mantissa is ``round(Ainv, sh)`` clamped to
[-2047, 2047]. The clamp is symmetric so that the largest magnitude always lies
in [1024, 2047]. An all-zero ``Ainv`` cannot occur (``Ainv_kk >= r_k^2``); the
RTL would give E = 0 and zero mantissas.

Hardware
--------

+--------------------------+---------------------------------------------------+
| module                   | contents                                          |
+==========================+===================================================+
| ``deq_solver``           | clock gate, working store, port sharing, group    |
|                          | sequence, output exponent                         |
+--------------------------+---------------------------------------------------+
| ``deq_solver_load``      | diagonal scan, block scale, fill of the store     |
+--------------------------+---------------------------------------------------+
| ``deq_solver_elim``      | operation sequencer, interlocks, 9-stage pipeline |
+--------------------------+---------------------------------------------------+
| ``deq_solver_cmul``      | complex multiplier of three real products, two    |
|                          | stages                                            |
+--------------------------+---------------------------------------------------+
| ``deq_solver_mul18``     | signed multiplier to a carry-save pair, radix-4   |
|                          | recoding and a full-adder tree, combinational     |
+--------------------------+---------------------------------------------------+
| ``deq_solver_isqrt``     | pivot clamp, seed table, Newton steps on its own  |
|                          | ``deq_solver_mul18``                              |
+--------------------------+---------------------------------------------------+
| ``deq_solver_out``       | normalization, Gram bank writes, inverse packets  |
+--------------------------+---------------------------------------------------+
| ``deq_rf_128x64``        | the register file macro, read data registered     |
+--------------------------+---------------------------------------------------+

The complex multiplier forms ``x*y`` as ``c(a+b) - b(c+d)`` and
``c(a+b) - a(c-d)`` from ``x = a + jb`` and ``y = c + jd``, with 19-bit
pre-added operands, and ``x*conj(y)`` by swapping ``c+d`` and ``c-d``. The
products are exact. Each ``deq_solver_mul18`` ends in a carry-save pair, the
two differences are formed in carry-save form and registered, and the final
adds take the second stage.

The inverse square root keeps a 48-entry table of the squared seed beside the
seed table, so the first Newton step needs no multiplier pass for ``y * y``.
A result takes 20 cycles from the pivot write to ``r_k``: 3 cycles to clamp,
normalize and look up, five multiplier passes of 3 cycles, and 2 update
cycles.

The load engine registers each returned Gram word after the noise add and the
conjugation, before the scale shift.

Working store
~~~~~~~~~~~~~

Each group uses 64 words: slots 0 to 35 hold ``a_ij`` (i >= j) at
``i(i+1)/2 + j`` and later ``Ainv_ji`` in the same slot, and slots 36 to 63
hold ``B_ij`` (i > j) at ``36 + i(i-1)/2 + j``. Words are real part in [31:0],
imaginary part in [63:32]. Group g uses the half ``g mod 2`` (address bit 6),
so the fill of the next group and the output of the previous one can share the
store. The macro's write mask is tied to all ones (a 1 writes the bit), and
read data is registered in the wrapper, two cycles after the read.

Elimination pipeline
~~~~~~~~~~~~~~~~~~~~

One operation issues a cycle in the order of the algorithm. The write of the
result comes 8 cycles after the issue. The scaling operations (column of L,
row of X) read their operand at issue, and the other operations read their
accumulator in S4, so both reads return just where the pipeline needs them.

+-------+---------------------------------------------------------------------+
| stage | work                                                                |
+=======+=====================================================================+
| S0    | issue check, operand read of a scaling operation                    |
+-------+---------------------------------------------------------------------+
| S1    | normalization shift amount, one copy for each half of each          |
|       | component                                                           |
+-------+---------------------------------------------------------------------+
| S2    | read data, V1/V2 operand select, normalization shift                |
+-------+---------------------------------------------------------------------+
| S3    | operand rounding and clamp, pre-adds, multiplier operands           |
+-------+---------------------------------------------------------------------+
| S4    | multiplier trees and carry-save differences, accumulator read       |
+-------+---------------------------------------------------------------------+
| S5    | final adds of the complex product                                   |
+-------+---------------------------------------------------------------------+
| S6    | product alignment (barrel shift of ``P << 14``, 34-bit clamp),      |
|       | accumulator rescale, round bits                                     |
+-------+---------------------------------------------------------------------+
| S7    | add with the round bits as carries, or V1/V2 capture                |
+-------+---------------------------------------------------------------------+
| S8    | 32-bit saturation, store write, pivot to the inverse square root,   |
|       | row and output maxima                                               |
+-------+---------------------------------------------------------------------+

The row and output maxima are kept as the OR of the result magnitudes,
because only their bit length is used. The row register starts at 2^18, the
implicit ``B_kk``.

The issue stage holds an operation until its inputs exist, so the results do
not depend on timing:

- a pending bit per store slot, set at issue and cleared at the write, covers
  read-after-write and write-after-write on the store;
- a valid bit per V1 and V2 entry, cleared when the step starts its column or
  row and set at capture;
- the scaling operations wait for ``r_k`` of their own step;
- the row-of-X operations wait until no write to row k of B is pending,
  because ``q_k`` needs the finished row maximum;
- a scaling operation waits while the operation in S4 uses the read port.

The operand read of a scaling operation is made whether or not the operation
issues, so the read enable does not wait for the interlocks. The inverse
square root of the next pivot starts with the first result of a step and is
hidden behind the other 42 operations of the step.

Group sequence
~~~~~~~~~~~~~~

1. Scan: the 8 diagonal entries of group g are read once
   ``sum_groups_done > g``. This can run during the previous elimination.
2. Fill, once the scan is done and the previous elimination has ended: the 36
   entries are read (one a cycle), scaled and written to the store. The write
   of entry 0 starts the first inverse square root.
3. Elimination, once the output of the previous group has finished its store
   reads.
4. Hand-off: E and the shift are formed, the exponent table is written and
   ``pivot_event`` pulses if a pivot of the group was clamped.
5. Output: entries are read in entry order into two four-entry beat buffers.
   A full beat requests its 4 Gram bank writes (entries 4b to 4b+3, distinct
   macros) and, at the tail, offers the beat. The beat is released when all
   four writes are granted and the beat has moved. ``solve_groups_done``
   counts a group when its ninth beat is released.

The output of group g overlaps the fill of group g+1. When both want one
macro in a cycle the output write goes first, unless the load read was
refused in the cycle before. A refused load read keeps its macro until it is
granted, and every refused request is held unchanged. At a single node the
packet is not offered and only the writes gate the release.

A group takes 409 cycles in every case of the unit testbench in which the
bank grants whole sweeps, measured between exponent writes with the sums
present, and 424 on average where load reads are also refused in mid-sweep
(``tail_drawn``). The elimination issues 344 operations.
The rest is interlock stalls, the drain of the 9-stage pipeline, the hand-off
and the part of the fill that the output of the previous group does not
hide.

Bank words and packets
~~~~~~~~~~~~~~~~~~~~~~

+------------------+--------------------------------------------------------+
| item             | layout                                                 |
+==================+========================================================+
| Gram bank word   | entry e of group g at macro ``e mod 9``, word          |
|                  | ``4g + e/9``: real mantissa [11:0], imaginary [23:12], |
|                  | E [31:24], [63:32] zero                                |
+------------------+--------------------------------------------------------+
| inverse beat b   | entries 4b to 4b+3 at [24j+23:24j], E [103:96],        |
|                  | [127:104] zero; ``tuser = {b, 1'b0, 2'b01}``,          |
|                  | ``tlast`` on beat 8                                    |
+------------------+--------------------------------------------------------+
| exponent table   | ``exponent_we`` for one cycle at hand-off, with        |
|                  | ``exponent_group`` and ``exponent_value`` (E)          |
+------------------+--------------------------------------------------------+

Roles and clocking
~~~~~~~~~~~~~~~~~~

The solver's flops and the register file run on one ``deq_icg`` output. The
gate is open while ``cfg.role`` is tail or single, while ``rst_n`` is low (so
the synchronous reset reaches every flop after power-up, when the role is
still the reset value), and while ``scan_en`` is high. ``gram_req`` is forced
low away from the tail and single roles. ``slot_start`` restarts the group
count and ``solve_groups_done``.

Accuracy
--------

Relative Frobenius error of ``M * 2^(E-11)`` against the float64 inverse of
the same integer Gram matrix plus noise. Channels are Rayleigh, 8 layers,
estimates quantized to Q1.11 at 0.25 RMS. The SNR sets the noise variance to
the mean diagonal over the SNR. Pivot floor 0, 200 groups a point, made by
``python3 model/solver.py`` (seeds 1 and 2).

+----------+--------+--------------+-------------+
| antennas | SNR dB | median error | worst error |
+==========+========+==============+=============+
| 4        | 0      | 7.8e-4       | 1.3e-3      |
+----------+--------+--------------+-------------+
| 4        | 10     | 8.1e-4       | 1.3e-3      |
+----------+--------+--------------+-------------+
| 4        | 20     | 1.5e-3       | 2.3e-3      |
+----------+--------+--------------+-------------+
| 4        | 30     | 1.1e-2       | 2.2e-2      |
+----------+--------+--------------+-------------+
| 4        | 40     | 1.1e-1       | 3.0e-1      |
+----------+--------+--------------+-------------+
| 16       | 0      | 9.3e-4       | 1.2e-3      |
+----------+--------+--------------+-------------+
| 16       | 20     | 9.2e-4       | 1.8e-3      |
+----------+--------+--------------+-------------+
| 16       | 40     | 8.6e-4       | 1.8e-3      |
+----------+--------+--------------+-------------+
| 64       | 0      | 1.0e-3       | 1.3e-3      |
+----------+--------+--------------+-------------+
| 64       | 20     | 9.0e-4       | 1.2e-3      |
+----------+--------+--------------+-------------+
| 64       | 40     | 9.0e-4       | 1.1e-3      |
+----------+--------+--------------+-------------+

Rounding the exact inverse to 12-bit mantissas alone gives about 8e-4, so
every well-conditioned case is at the output limit. The single node with 4
antennas and 8 layers is rank 4 before the noise is added, and its condition
number grows with the SNR (about 4e3 at 30 dB). There the error grows as the
condition number times 2^-17, the resolution of the 18-bit operands. In the
singular case (4 antennas, zero noise variance, floor 0) all 200 groups gave a
finite result with the floor flag set, the largest mantissa in [1024, 2047],
and E from 32 to 39.

Verification
------------

The unit testbench ``tests/unit/solver/tb_solver.sv`` drives ``deq_solver``
with a Gram bank model, releases one chain sum every 60 cycles and
compares every bank write, every inverse beat and every exponent write with
the vectors of ``tests/unit/solver/gen_vectors.py``. It also checks that a
refused request stays unchanged, that no control output is unknown, the pivot
event count and ``solve_groups_done``. ``tests/unit/solver/run.sh`` builds it
with Verilator (the kit's ICG model, the project's register file model) and
runs every case, on ``rtl/`` or on the copy that ``RTL`` names.

The bank model has three grant modes:

- *always*: every request is granted.
- *random*: each macro is refused at random from a shift register, and
  ``inverse_ready`` drops at random. A macro's bits are the previous macro's
  one cycle later, so a load sweep whose first read is granted is granted
  throughout, and a load read is refused only after a stall.
- *drawn*: every macro's grant is drawn anew each cycle (3 in 4 granted),
  and ``inverse_ready`` is high in half the cycles.

We added the drawn mode because no case in the random mode, 64 groups at a
tail or a single node included, brings a waiting load read of macro 4 or 5
together with an output write to macro 4, where the refused-request rule
checks the port sharing (verification plan, section Mutant survivors).

+-----------------+--------+--------+---------+------------+-----------------+
| case            | role   | groups | grants  | floor hits | result          |
+=================+========+========+=========+============+=================+
| tail_granted    | tail   | 6      | always  | 0          | pass, 409 cycles|
+-----------------+--------+--------+---------+------------+-----------------+
| tail_refused    | tail   | 4      | random  | 3          | pass, 409 cycles|
+-----------------+--------+--------+---------+------------+-----------------+
| tail_mixed      | tail   | 8      | random  | 4          | pass, 409 cycles|
+-----------------+--------+--------+---------+------------+-----------------+
| single_singular | single | 3      | random  | 2          | pass, 409 cycles|
+-----------------+--------+--------+---------+------------+-----------------+
| tail_drawn      | tail   | 64     | drawn   | 0          | pass, 424 cycles|
+-----------------+--------+--------+---------+------------+-----------------+

With ``+corrupt=1`` the bench flips one bit of an expected bank word, and
every case fails on that entry.

Size
----

The first synthesis of the block, at ASAP7 SS, counts 17,872 logic cells in
the solver (registers included, buffers and ties aside), 2,848 of them
registers. By module, with buffers:

+---------------------------------------------+--------+
| module                                      | cells  |
+=============================================+========+
| elimination engine, multiplier aside        | 7,367  |
+---------------------------------------------+--------+
| complex multiplier                          | 2,899  |
+---------------------------------------------+--------+
| load engine                                 | 2,441  |
+---------------------------------------------+--------+
| inverse square root, with its multiplier    | 2,343  |
+---------------------------------------------+--------+
| output engine                               | 1,890  |
+---------------------------------------------+--------+
| register file wrapper                       | 230    |
+---------------------------------------------+--------+
| group sequence, port sharing, exponent      | 737    |
+---------------------------------------------+--------+
| solver                                      | 17,907 |
+---------------------------------------------+--------+

The largest items are the multipliers (three of 19x18 bits in the complex
multiplier, one of 18x18 in the inverse square root), the operand registers with
their 16-way selects, and the barrel shifters (operand normalization, product
alignment, accumulator rescale, output mantissa, input scale), whose widths
follow from the working precision.
