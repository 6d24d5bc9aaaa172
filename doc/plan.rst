Lyonnesse-DEQ specification
===========================

Lyonnesse-DEQ is one node of a daisy-chained MMSE equalizer for a cell-free
massive-MIMO radio unit. Each node serves 4 antennas of one 100 MHz NR carrier
at 30 kHz (3,072 tones, 8 layers). Up to 16 nodes form a chain. The block is
flat, in ASAP7, and is signed off at 1.0 GHz at SS (0.63 V, 100 C).

We use the decentralized MMSE split. With ``H_n`` the 4x8 channel of node n
and ``A = sum(H_n^H H_n) + s2*I``, every node applies ``W_n = A^-1 H_n^H`` to
its own samples, and the chain sums the 8-layer partials, so the tail holds
``A^-1 sum(H_n^H y_n)``. Ports and registers are in the interface
specification; this document covers the data flow, formats, memories,
clocking, resets and floorplan.

Terms
-----

- A *group* is four PRBs, 48 tones. A slot carries ``GROUPS`` groups (1 to 64).
- A *slot* has one pilot symbol, which brings one channel estimate per group,
  antenna and layer, followed by ``SYMBOLS`` data symbols (1 to 13).
- The *head* is the first node of the chain, the *tail* the last. A *middle*
  node has both neighbours. A *single* node is head and tail at once.
- *Upstream* is towards the head (the ``up_`` port, west edge), *downstream*
  towards the tail (the ``dn_`` port, east edge).

Normal operation
----------------

A slot runs through six steps. The numbers of cycles are for 4 MAC columns.

1. **Pilot symbol.** The front end receives ``8*GROUPS`` estimate beats
   (``fe_tuser[0]`` set), group by group and, within a group, layer by layer.
   A beat holds the four antennas of one layer. The estimates are written to
   the estimate store and collected in the MAC array's channel register. When
   the eighth beat of a group has arrived, the MAC array forms the 36
   upper-triangle entries of the group's local Gram matrix (36 cycles) into
   the Gram bank.
2. **Gram chain.** Groups travel downstream in order, 18 beats a group. The
   chain adder reads the local group from the Gram bank, adds the upstream
   group beat by beat and sends the sum on ``dn_tx``. The head has no upstream
   and sends its local group. The tail writes the sum back over its local
   group. An upstream group waits (``up_rx_tready`` low) until the local group
   is complete.
3. **Solve (tail only).** The solver reads each summed group, adds the noise
   variance to the diagonal, scales the group by one block exponent, factors
   it by fixed-point Cholesky with a pivot floor, inverts the factor and forms
   the Hermitian inverse. It writes the 36 inverse entries and the exponent
   over the group in the Gram bank and, unless the node is single, sends them
   upstream on ``up_tx`` (9 beats a group). The arithmetic is specified in
   the solver specification.
4. **Inverse return.** A middle node writes each returned group from
   ``dn_rx`` over its own Gram group and forwards it on ``up_tx``. The head
   writes it and forwards nothing. The head's ``up_`` port and the tail's
   ``dn_`` port are therefore never needed, and may be unclocked and held in
   reset.
5. **Filter.** When every group has its inverse, the MAC array forms the 8x4
   filter ``W = A^-1 H^H`` of each group (256 complex MACs, 64 cycles) into
   the weight store.
6. **Data symbols.** The front end holds data beats (``fe_tready`` low) until
   the filter of the current slot is complete. A data beat holds the four
   antenna samples of one tone. The MAC array filters one tone every 8 cycles
   and writes its 8-layer partial, two 128-bit beats, into the alignment
   buffer. The chain adder adds the upstream partial of the same tone and
   sends the sum on ``dn_tx``; at the tail the sum goes to the equalized
   output as four 64-bit beats with the group exponent in ``eq_tuser``.

Every unit handles its traffic strictly in order: the data tones of one slot
leave the front end before the next slot's estimates, and the chain adder
finishes the data of one slot before it takes the next slot's Gram groups.
The weight store is rewritten only in the next slot's filter step, which can
not start before the chain adder has finished the current slot's data.

Slot timing
~~~~~~~~~~~

+----------------------------------+--------------------------+-------------+
| step                             | cycles (4 columns)       | fast mode   |
+==================================+==========================+=============+
| Gram, 64 groups                  | 64 x 36 = 2,304          | 2.3 us      |
+----------------------------------+--------------------------+-------------+
| Gram chain, 16 nodes             | 64 x 18 link beats       | 3.0 us      |
|                                  | + 24 ns a node           | + 0.4 us    |
+----------------------------------+--------------------------+-------------+
| solve, 64 groups                 | under 450 a group        | under 29 us |
+----------------------------------+--------------------------+-------------+
| inverse return                   | 64 x 9 link beats        | 1.5 us      |
+----------------------------------+--------------------------+-------------+
| filter, 64 groups                | 64 x (64 + 8)            | 4.6 us      |
+----------------------------------+--------------------------+-------------+
| 13 data symbols of 3,072 tones   | 13 x 3,072 x 8           | 319.5 us    |
+----------------------------------+--------------------------+-------------+

The slot is 500 us, so the fast mode leaves about 140 us of margin. In slow
mode (491.52 MHz) a tone takes 16.3 ns, so 13 symbols need 650 us; the slow
mode carries carriers up to 40 MHz (1,248 tones, 26 groups), which need 264 us.

Numeric formats
---------------

All values are two's complement. A complex value is stored with its real
part in the low half of its field and its imaginary part in the high half.

+---------------------+--------------+-------------------------------------+
| quantity            | width        | notes                               |
+=====================+==============+=====================================+
| sample ``y``        | 12 + 12      | Q1.11, as received                  |
+---------------------+--------------+-------------------------------------+
| estimate ``H``      | 12 + 12      | Q1.11, as received                  |
+---------------------+--------------+-------------------------------------+
| Gram entry ``G``    | 32 + 32      | exact sum, units of 2^-22           |
+---------------------+--------------+-------------------------------------+
| noise variance      | 32, unsigned | units of 2^-22, added to real part  |
|                     |              | of the diagonal at the tail         |
+---------------------+--------------+-------------------------------------+
| inverse mantissa    | 12 + 12      | one exponent ``E`` a group          |
+---------------------+--------------+-------------------------------------+
| inverse exponent    | 8, signed    | range -64 to 63                     |
+---------------------+--------------+-------------------------------------+
| weight ``W``        | 12 + 12      | saturated                           |
+---------------------+--------------+-------------------------------------+
| MAC accumulator     | 32 + 32      | wraps; cannot overflow in range     |
+---------------------+--------------+-------------------------------------+
| data partial        | 16 + 16      | saturated at every chain add        |
+---------------------+--------------+-------------------------------------+

Complex products are formed exactly and summed in the accumulator without
rounding. Rounding is "add half, then shift right arithmetically" (round half
up), and saturation clamps to the most negative or most positive code.

**Gram.** Entry ``e`` (0 to 35) of a group is the pair (i, j), i <= j, in
row-major order of the upper triangle: (0,0), (0,1) ... (0,7), (1,1) ...
(7,7). ``G[i][j] = sum over a of conj(H[a][i]) * H[a][j]``, exactly. The
chain adds Gram entries with 32-bit saturation.

**Inverse.** The inverse of group g is ``A^-1 = M * 2^(E-11)`` in units of
2^22 (the reciprocal of the Gram units), where ``M`` holds 12-bit mantissas and
the largest mantissa component of the group lies in [1024, 2047] in magnitude
unless the whole group is zero. The lower triangle is the conjugate of the
upper one.

**Filter.** ``acc[l][a] = sum over k of Ainv[l][k] * conj(H[a][k])`` (8
terms), with ``Ainv[l][k]`` the stored mantissa for l <= k (the diagonal is taken as
stored) and the conjugate of the stored ``Ainv[k][l]`` for l > k. ``W[l][a] = sat12(round(acc >> FILTER_SHIFT))``.

**Data.** ``acc[l] = sum over a of W[l][a] * y[a]`` (4 terms).
``P[l] = sat16(round(acc >> DATA_SHIFT))``. The chain adds partials with
16-bit saturation. The equalized value of layer l is
``P[l] * 2^(E + FILTER_SHIFT + DATA_SHIFT - 11)`` in units of the samples'
full scale, where E is the group exponent in ``eq_tuser``. In a chain of four
nodes E comes out near -21.

A shift of 0 takes the accumulator bits as they are, with no rounding. Both
shifts default to 10. Every node of a chain must use the same shifts.

Data formats on the streams
---------------------------

Front-end input (96 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~

Antenna a (0 to 3) occupies ``fe_tdata[24a+23:24a]``, real part in the low 12
bits. ``fe_tuser[0]`` marks an estimate beat, ``fe_tuser[1]`` the first
estimate beat of a slot (the slot mark). Other ``fe_tuser`` bits are ignored.
Estimate beat b of a slot carries group ``b / 8`` and layer ``b mod 8``. Data
beat t of a symbol carries tone t, of group ``t / 48``. ``fe_tlast`` marks the
last beat of each symbol, the pilot symbol's last estimate beat included; the front end counts beats by the configuration and
records a mismatch of ``fe_tlast`` in the status, without changing the count.

Chain beats (128 bits)
~~~~~~~~~~~~~~~~~~~~~~

+-------------+--------+------------------------------------+---------------+
| packet      | beats  | tdata                              | tuser[7:3]    |
+=============+========+====================================+===============+
| Gram group  | 18     | beat k: entry 2k in [63:0], entry  | k             |
|             |        | 2k+1 in [127:64]                   |               |
+-------------+--------+------------------------------------+---------------+
| inverse     | 9      | beat k: entries 4k to 4k+3, each   | k             |
| group       |        | 24 bits at [24j+23:24j]; E in      |               |
|             |        | [103:96]; [127:104] zero           |               |
+-------------+--------+------------------------------------+---------------+
| data tone   | 2      | beat b: layers 4b to 4b+3, each    | [3]: b;       |
|             |        | 32 bits at [32j+31:32j]            | [7:4]: tone   |
|             |        |                                    | mod 16        |
+-------------+--------+------------------------------------+---------------+

The exponent E is repeated on every beat of an inverse group.
``tuser[1:0]`` gives the packet kind (0 Gram, 1 inverse, 2 data, 3 never
sent) and ``tuser[2]`` the error mark. ``tlast`` is set on the last beat of
each packet. The tone number counts from 0 at the first tone of each symbol.

Equalized output (64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tone is four beats; beat b carries layers 2b and 2b+1, each 32 bits at
``[32j+31:32j]`` with the real part in the low 16 bits. ``eq_tuser[6:0]`` is
the group exponent E (seven-bit two's complement) and ``eq_tuser[7]`` the
error mark of the tone. ``eq_tlast`` marks the fourth beat of every tone.

Memories
--------

Every macro except the solver's register file is single-ported. Each wrapper
registers read data in the cycle after the read and the logic never reuses
the macro output later, because the kit's models drive X on a cycle without
``ce_in``. A wrapper's clock is gated with its store's phase enable; the gate
passes the clock while ``scan_en`` is high.

+------------------+--------------------+------------------------------------------+
| store            | macros             | map                                      |
+==================+====================+==========================================+
| estimates        | 4 x 256x64, one    | word ``4g + l/2`` of macro a: layer      |
|                  | per antenna        | ``2(l/2)`` in [23:0], the next in [47:24]|
+------------------+--------------------+------------------------------------------+
| weights          | 4 x 256x64, one    | word ``4g + q`` of macro a: W[q][a] in   |
|                  | per antenna        | [23:0], W[q+4][a] in [47:24], E in       |
|                  |                    | [55:48]                                  |
+------------------+--------------------+------------------------------------------+
| Gram bank        | 9 x 256x64         | entry e of group g: macro ``e mod 9``,   |
|                  |                    | word ``4g + e/9``; a Gram entry is 32+32 |
|                  |                    | bits, an inverse entry 12+12 bits in     |
|                  |                    | [23:0] with E in [31:24]                 |
+------------------+--------------------+------------------------------------------+
| alignment buffer | 2 x 256x128        | macro b holds beat b of a tone at its    |
|                  |                    | free-running tone count modulo 256       |
+------------------+--------------------+------------------------------------------+
| solver store     | 1 x 128x64, 1R1W   | the solver's working matrices            |
+------------------+--------------------+------------------------------------------+

Access plan
~~~~~~~~~~~

- **Estimates.** Written in the pilot symbol, one word in each macro for every
  odd layer's beat (the even layer's beat is held for it). Read in the filter
  step, 4 words a macro a group. The two steps never overlap.
- **Weights.** Written in the filter step, 4 words a macro a group. Read in
  the data step, 4 words a macro when the tone stream enters a new group,
  into a second weight register that is swapped in at the group boundary.
  The steps never overlap.
- **Gram bank.** Each macro serves one access a cycle. Requests are granted by
  fixed priority: MAC array, then chain adder, then solver; a refused request
  is held and retried. The MAC array writes up to ``MAC_COLUMNS`` entries in
  one cycle every 4 cycles in the pilot step, always to distinct macros, and
  reads all 9 macros for 4 cycles a group in the filter step. The chain adder
  reads 2 entries a Gram beat (and at the tail writes them back), and writes
  4 entries an inverse beat. The solver reads and writes its group.
- **Alignment buffer.** One write of both macros a tone (the MAC array) and
  one read of both (the chain adder's prefetch). A write wins over a read in
  the same cycle, which is retried in the next.

MAC array
---------

``MAC_COLUMNS`` complex MACs work side by side. A column forms one dot product
at a time, one complex product a cycle, and writes the rounded result when
the dot product ends. Dot products are dealt to columns in order: column c
takes products c, c + MAC_COLUMNS, and so on. Operands come from registers:
the channel register (32 estimates of one group), the inverse register (36
entries of one group), the weight register (32 weights of one group) and the
sample register (4 samples of one tone). The store reads for the next group
run while the current one is computed, so the data step has no bubble at a
group boundary.

+--------+-------------------------------+--------+---------------------------+
| step   | dot products                  | length | cycles (4 columns)        |
+========+===============================+========+===========================+
| Gram   | 36 a group, in entry order    | 4      | 36 a group                |
+--------+-------------------------------+--------+---------------------------+
| filter | 32 a group, ``W[l][a]`` in    | 8      | 64 a group                |
|        | order l*4 + a                 |        |                           |
+--------+-------------------------------+--------+---------------------------+
| data   | 8 a tone, layer order         | 4      | 8 a tone                  |
+--------+-------------------------------+--------+---------------------------+

A tone takes ``4 * ceil(8 / MAC_COLUMNS)`` cycles: 12 at 3 columns and 8 at 4,
5 or 6.

Chain adder
-----------

The chain adder handles the chain's packets in order of the slot: Gram
groups, then (at a middle node) inverse groups, then data tones. The local
partial of the next expected tone is read from the alignment buffer ahead of
time, so the add waits only for the upstream beat. The path from the receive
FIFO's output register to the transmit FIFO's input register is two cycles.

Data tones are matched by the tone number in ``tuser[7:4]``. When an upstream
tone is ahead of the expected local one by d (1 to 15, modulo 16), the d local
partials in between are sent alone with the error mark, so downstream counts
stay complete. When an upstream Gram group arrives while local tones of the
slot are still pending, all of them are sent alone with the error mark.
Upstream packets with the error mark are added as usual and the mark is kept.

Received packets are checked for framing: a packet must start at beat 0 and
run through consecutive beat numbers to ``tlast``. A beat that breaks the
sequence and every beat up to the next beat 0 is dropped, and the status
records a framing error. A packet whose beats carry the error mark from an
aborted transmission (tdata all zero with the error mark set on every remaining
beat) is dropped as a whole at a Gram or inverse step, and is treated as a
missing tone in the data step.

Clocks
------

+-----------+---------------------------+-------------+--------------------------+
| clock     | source                    | period      | reaches                  |
+===========+===========================+=============+==========================+
| clk_fast  | port, core PLL            | 1.0 ns      | fast side of the mux     |
+-----------+---------------------------+-------------+--------------------------+
| clk_slow  | port, sample-rate PLL     | 2.0345 ns   | slow side of the mux     |
+-----------+---------------------------+-------------+--------------------------+
| clk_core  | mux output                | either      | datapath, all 20 macros, |
|           |                           |             | ``clk_core_out``         |
+-----------+---------------------------+-------------+--------------------------+
| clk_up,   | ports, link PCS           | 2.56 ns     | their chain port         |
| clk_dn    |                           |             |                          |
+-----------+---------------------------+-------------+--------------------------+
| hclk      | port, fabric              | 4.0 ns      | registers                |
+-----------+---------------------------+-------------+--------------------------+

All these clocks are asynchronous to one another. Crossings use Gray-pointer
FIFOs (chain ports), a request and acknowledge handshake (configuration,
status and clock switch request) and two-flop synchronizers.

Clock mux and switching
~~~~~~~~~~~~~~~~~~~~~~~

``deq_clk_mux`` is a glitch-free mux of two ICG cells and an OR cell. Each
side has an enable chain clocked in its own domain: a two-flop synchronizer of
the other side's state followed by the ICG, whose latch opens in the low phase
of its own clock. So a source is turned off only in its low phase and the
other is turned on only in its low phase, and no clk_core phase is shorter
than the shorter phase of the two sources.

The mux holds its accepted source (fast or slow) in its own domains. The
source changes only on a switch request, which software makes by writing
``CLK_SWITCH``. A request travels from hclk as a toggle. The mux acts on it
only while the sequencer reports the core idle and the clock-present flag of
the target is set; otherwise the request is refused and ``STATUS.SWITCH_REFUSED``
is set. A clock is present while its toggle flop, sampled by hclk, has
changed within the last 4 hclk cycles. A reset of the AHB registers clears
``CLK_SWITCH`` but is not a request, so the core stays on its source.
``rst_core_n`` returns the mux to clk_slow, which is always present when
the block is powered. ``STATUS.CLK_SOURCE`` reports the accepted source.

Counted from the hclk edge that writes ``CLK_SWITCH`` to the first clk_core
edge from the new source, a switch takes at most 6 cycles of clk_slow.
``test_mode`` forces the slow source.

Forwarded clock
~~~~~~~~~~~~~~~

``clk_core_out`` is clk_core after the mux, driven by a leaf of the clk_core
tree that is balanced like a register, so its edge lies within 80 ps of the
mean arrival at the core's registers. The front end and the output sink clock
their ``fe_`` and ``eq_`` logic with it. Its load is 5 fF.

Resets
------

Every reset is active low and asserts asynchronously.

+------------+-----------------------------------------------------------------+
| reset      | what it clears, and what software sees                          |
+============+=================================================================+
| rst_core_n | The core (sequencer, MAC array, chain adder, solver, output),   |
|            | the core side of every FIFO, and the clock mux, which returns   |
|            | to clk_slow. Released through a synchronizer in clk_core (and   |
|            | separately in clk_fast and clk_slow for the mux). The core then |
|            | reloads the committed configuration from the registers. After   |
|            | it, the front end accepts and discards beats until a beat with  |
|            | the slot mark, and ``STATUS.FE_RESYNC`` is set meanwhile. A     |
|            | transmit FIFO's link side is not reset: a packet it has started |
|            | is completed with error-marked zero beats.                      |
+------------+-----------------------------------------------------------------+
| rst_up_n,  | The link side of that port's two FIFOs, and the core side of    |
| rst_dn_n   | its receive FIFO. Released through a synchronizer in the link   |
|            | clock. The core side of the transmit FIFO sees the reset        |
|            | through a synchronizer and drops what it held for the link.     |
|            | ``STATUS.LINK_RESET_UP`` or ``_DN`` is set.                     |
+------------+-----------------------------------------------------------------+
| rst_ahb_n  | The AHB registers only. Used directly, released by the fabric   |
|            | on an hclk edge, so an access in the first cycle after it is    |
|            | taken. The core keeps its configuration copy and its clock.     |
+------------+-----------------------------------------------------------------+

Both pointers of a transmit FIFO are reset only by the link reset; the core
side learns of it through a synchronizer. A core reset stops writes into the
transmit FIFO and requests the completion of a started packet; it never moves
a pointer. While the logic behind a port is in reset, the port holds its
``tready`` low.

Floorplan
---------

The floorplan is derived in the floorplan document. The head-side chain port
is on the west edge and the tail-side port on the east. Front-end input and
equalized output are on the south edge (west and east halves); AHB, clocks,
resets and test ports are on the north. Signals route on M1 to M7.

Test
----

Scan uses 16 chains, each within one clock domain. Flops are swapped to
SDFH after the floorplan and stitched by location after global placement.
The clock mux's own flops stay out of the chains. Because no scan flop in
ASAP7 has an asynchronous reset, the datapath resets synchronously from its
domain's reset synchronizer, or not at all. ``scan_en`` opens every clock
gate. ``test_mode`` forces the mux to clk_slow.
