Lyonnesse-DEQ specification
===========================

Lyonnesse-DEQ is one node of a daisy-chained MMSE equalizer for a cell-free
massive-MIMO radio unit. Each node serves 4 antennas of one 100 MHz NR carrier
at 30 kHz (3,072 tones, 8 layers). Up to 16 nodes form a chain. The block is
flat, in ASAP7, and is signed off at 1.0 GHz at SS (0.63 V, 100 C).

We use the decentralized MMSE split. With ``H_n`` the 4x8 channel of node n
and ``A = sum(H_n^H H_n) + s2*I``, every node applies ``W_n = A^-1 H_n^H`` to
its own samples, and the chain sums the 8-layer partials, so the tail holds
``A^-1 sum(H_n^H y_n)``. Ports and registers are specified in the interface
specification.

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

1. **Pilot symbol.** The front end receives ``8*GROUPS`` estimate beats,
   group by group and, within a group, layer by layer. A beat holds the four
   antennas of one layer. The estimates are written to the estimate store
   and collected in the MAC array's staging register. When
   the eighth beat of a group has arrived, the MAC array forms the 36
   upper-triangle entries of the group's local Gram matrix (36 cycles) into
   the Gram bank.
2. **Gram chain.** Groups travel downstream in order, 18 beats a group. The
   chain adder reads the local group from the Gram bank, adds the upstream
   group beat by beat and sends the sum on ``dn_tx``. The head has no upstream
   and sends its local group. The tail writes the sum back over its local
   group. The chain adder takes no beat of an upstream group until the local
   group is complete.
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
5. **Filter.** When every group has its inverse, the MAC array loads each
   group's inverse and estimates (8 cycles) and forms the 8x4 filter
   ``W = A^-1 H^H`` (256 complex MACs, 64 cycles) into the weight store.
6. **Data symbols.** The front end holds data beats (``fe_tready`` low) until
   the filter of the current slot is complete. A data beat holds the four
   antenna samples of one tone. The MAC array filters one tone every 8 cycles
   and writes its 8-layer partial, two 128-bit beats, into the alignment
   buffer. The chain adder adds the upstream partial of the same tone and
   sends the sum on ``dn_tx``. At the tail the sum goes to the equalized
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
terms), with ``Ainv[l][k]`` the stored mantissa for l <= k (the diagonal is
taken as stored) and the conjugate of the stored ``Ainv[k][l]`` for l > k.
``W[l][a] = sat12(round(acc >> FILTER_SHIFT))``.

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
last beat of each symbol, the pilot symbol's last estimate beat included.

The front end routes beats by counting them against ``GROUPS`` and
``SYMBOLS``, not by ``fe_tuser[0]``. A beat whose ``fe_tlast`` or
``fe_tuser[0]`` disagrees with the count raises a framing event, and the
count is kept. After a core reset the front end drops beats until one carries
the slot mark. That beat ends the resynchronization and is taken as estimate
beat 0. Outside the resynchronization the slot mark is not checked. A skid
buffer of two beats sits behind ``fe_tready``, which is registered.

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
An *abort beat* is a beat numbered 1 or higher with the error mark set and
all-zero ``tdata``. A transmitter completes a packet it cannot finish with
abort beats, and receivers drop them.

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
``ce_in``. Every macro clock passes a clock gate, which is open while
``scan_en`` is high. The estimate store runs in the pilot and filter phases
and the weight store in the filter and data phases. A Gram macro runs in the
pilot and filter phases and in any cycle that holds a granted access in its
request register, so a grant is never lost while the phase enable is low.
The alignment buffer's macros run only in the cycles they are accessed, and
the solver's register file only at the tail and at a single node.

+------------------+--------------------+------------------------------------------+
| store            | macros             | map                                      |
+==================+====================+==========================================+
| estimates        | 4 x 256x64, one    | word ``4g + l/2`` of macro a: layer      |
|                  | per antenna        | ``2(l/2)`` in [23:0], the next in [47:24]|
+------------------+--------------------+------------------------------------------+
| weights          | 4 x 256x64, one    | word ``4g + q`` of macro a: W[q][a] in   |
|                  | per antenna        | [23:0], W[q+4][a] in [47:24], E of       |
|                  |                    | inverse entry 0 in [55:48], unused       |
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
  the data step, 4 words a macro when the tone stream enters a new group, into
  a second weight register that is swapped in at the group boundary. The steps
  never overlap.
- **Gram bank.** Each macro serves one access a cycle. Requests are granted by
  fixed priority (MAC array, then chain adder, then solver). A refused request
  is held unchanged until it is granted. The MAC array writes up to
  ``MAC_COLUMNS`` entries in one cycle every 4 cycles in the pilot step,
  always to distinct macros, and reads all 9 macros for 4 cycles a group in
  the filter step. The chain adder reads 2 entries a Gram beat (and at the
  tail writes them back), and writes 4 entries an inverse beat. The solver
  reads and writes its group.
- **Alignment buffer.** One write of both macros a tone (the MAC array) and
  one read of both (the chain adder's prefetch). A write wins over a read in
  the same cycle, which is retried in the next.

Sequencer
---------

The sequencer steps the core through four phases a slot, which software
reads in ``STATUS.PHASE``.

+--------+------------------------------------------------------------------+
| phase  | ends when                                                        |
+========+==================================================================+
| idle   | the MAC array takes the first estimate beat of a slot            |
+--------+------------------------------------------------------------------+
| pilot  | every local Gram group is written and every group has its        |
|        | inverse in the Gram bank                                         |
+--------+------------------------------------------------------------------+
| filter | the last weight word of the slot is written                      |
+--------+------------------------------------------------------------------+
| data   | the alignment buffer takes the slot's last partial               |
+--------+------------------------------------------------------------------+

The inverse count comes from the chain adder, which clears it only when it
starts the slot's Gram step. The sequencer therefore ignores the count until
it has read 0 during the current pilot phase. Estimates of the next slot are
taken only in the idle and pilot phases. ``STATUS.CORE_IDLE`` is the idle
phase with the chain adder idle, registered, and a committed configuration
is taken only then. When the next slot follows at once, its pilot phase
starts while the chain adder still ends the last data step, so the core is
not idle between the two. In release 1.1 the front end therefore holds the
next slot mark while a committed copy waits. The clock enables of the stores
are registered from the next phase, so a store's clock runs from the first
cycle of its phase.

MAC array
---------

``MAC_COLUMNS`` complex MACs work side by side. A column forms one dot product
at a time, one complex product a cycle, and writes the rounded result when
the dot product ends. Dot products are dealt to columns in order: column c
takes products c, c + MAC_COLUMNS, and so on. Operands come from registers:

- the matrix register, which holds the group's estimates in the Gram and
  filter steps and its weights in the data step;
- the staging register, which collects the next group's estimates, the filter
  results before they are written, or the next group's weights;
- the inverse register (36 entries of one group);
- the front end's output register, which holds the samples of one tone.

In the data step the next group's weights are read into the staging register
while the current group is filtered, so the data step has no bubble at a
group boundary. The filter step has no such prefetch and loads each group in
8 cycles before its 64 issue cycles.

+--------+-------------------------------+--------+-------------------------+
| step   | dot products                  | length | cycles                  |
+========+===============================+========+=========================+
| Gram   | 36 a group, in entry order    | 4      | ``4*ceil(36/C)`` a group|
+--------+-------------------------------+--------+-------------------------+
| filter | 32 a group, ``W[l][a]`` in    | 8      | ``8*ceil(32/C) + 8`` a  |
|        | order l*4 + a                 |        | group                   |
+--------+-------------------------------+--------+-------------------------+
| data   | 8 a tone, layer order         | 4      | ``4*ceil(8/C)`` a tone  |
+--------+-------------------------------+--------+-------------------------+

With C the number of columns this gives:

+----------+-----------------+-------------------+----------------+
| columns  | Gram, a group   | filter, a group   | data, a tone   |
+==========+=================+===================+================+
| 3        | 48              | 96                | 12             |
+----------+-----------------+-------------------+----------------+
| 4        | 36              | 72                | 8              |
+----------+-----------------+-------------------+----------------+
| 5        | 32              | 64                | 8              |
+----------+-----------------+-------------------+----------------+
| 6        | 24              | 56                | 8              |
+----------+-----------------+-------------------+----------------+

Each accumulator starts at the rounding half of its step's shift instead of
0, and the result is shifted arithmetically at the end. This equals the
rounding rule of the numeric formats because no accumulator reaches 2^27.

The finished partials of two tones can wait for the alignment buffer. A new
tone starts only while fewer than two tones are started and not yet taken, or
one is taken in the same cycle.

The MAC array has the first priority at the Gram bank, so its writes are
never refused. A refused write would be held, and the Gram issue would stall
from the next cycle.

Chain adder
-----------

The chain adder runs one slot at a time, first its Gram step and then its
data step. It starts a slot from idle when the local Gram count is non-zero
and belongs to the current slot, or, at a middle or tail node, when a
well-formed upstream Gram beat 0 is waiting. After a Gram step ends, the
count is taken as left over from that slot until the core shows 0. The data
step starts as soon as the Gram step ends.

A head or middle node receives inverses on ``dn_rx`` alongside its Gram and
data steps, because the tail returns the early groups while later ones are
still travelling. In release 1.0 the chain adder takes no inverse beat
before the slot starts or after every inverse of the slot has arrived. In
release 1.1 it consumes such beats from the first slot after a core reset on,
and drops or keeps them by their slot number (section Chain recovery, Normal
operation). The tail sends the
solver's inverse packets on ``up_tx``. A single node neither sends nor
receives chain packets. It only counts its local Gram groups.

Gram step
~~~~~~~~~

The local group is read from the Gram bank ahead of the add, so a Gram beat
waits only for the upstream beat. The head sends its local group alone. The
tail writes each sum beat back over its local entries, and counts a group as
summed when the last writes of the group are granted.

Data step
~~~~~~~~~

The local partial of the next expected tone is read from the alignment buffer
ahead of time, so the add waits only for the upstream beat. The path from the
receive FIFO's output register through one chain adder register to the
transmit FIFO's input is two cycles. The chain adder drives ``core_rx_ready``
of the upstream port combinationally from ``core_tx_ready`` of the downstream
port and from the framing and tone checks of the waiting beat.

Data tones are matched by the tone number in ``tuser[7:4]``. When an upstream
tone is ahead of the expected local one by d (1 to 15, modulo 16), the d local
partials in between are sent alone with the error mark, so downstream counts
stay complete. If the gap runs past the slot's last tone, the remaining local
tones go out alone, the slot ends, and the waiting upstream tone is dropped
with a framing event. When an upstream Gram group arrives while local tones
of the slot are still pending, all of them are sent alone with the error
mark, and the Gram group waits for the next slot.

Framing
~~~~~~~

Both receive streams are checked beat by beat. Beat numbers are
``tuser[7:3]`` in Gram and inverse packets and ``tuser[3]`` in data tones. A
packet must start at beat 0 and run through consecutive beat numbers of one
kind, with ``tlast`` set exactly on its last beat (17, 8 and 1 for the three
kinds). Beat 1 of a data tone must carry the tone bits of its beat 0. A beat
of kind 3 always breaks the framing.

- A beat that breaks the sequence is dropped, even if it is a beat 0, and so
  is every beat up to the next well-formed beat 0. Each break raises one
  framing event. In release 1.1 a ``dn_rx`` beat raises it when the chain
  adder consumes the beat, in every step, after the slot's last inverse
  too.
- A well-formed packet of a kind that the current step does not expect is
  consumed and dropped with one framing event. An upstream Gram packet in
  the data step is the exception described above.
- An abort beat ends the packet. It and the abort beats that complete the
  packet are dropped without an event. Any other abort beat with no packet
  open is dropped, and whether it raises a framing event is free.

A packet that is cut, by an abort beat or by a break, is handled by kind:

- **Gram.** The rest of the upstream packet is dropped. A middle node
  completes its own outgoing packet with abort beats. The group is not
  counted, the local group is read again, and the next upstream Gram packet
  is taken as the same group.
- **Inverse.** A middle node completes its ``up_tx`` packet with abort beats,
  and the group is taken again from the next inverse packet.
- **Data.** If the sum of beat 0 has already been sent, beat 1 is sent as the
  local beat alone with the error mark.

Error marks
~~~~~~~~~~~

Upstream packets with the error mark are added as usual and the mark is
kept, on Gram beats as on data beats. ``EVENTS.TONE_MISSING`` is set for
every tone sent with the mark on either beat, marks passed on from upstream
included. At the tail ``eq_tuser[7]`` is the OR of the marks of the tone's
two beats.

Chain ports
-----------

Each chain port has a receive and a transmit FIFO of 8 words with Gray-coded
pointers. A word is one beat of 137 bits (``tdata``, ``tuser`` and
``tlast``). The receive FIFO is followed by an output register in clk_core,
and the transmit FIFO by one in the link clock. ``up_rx_tready`` and
``dn_rx_tready`` are high while the receive FIFO of their port has room. Up
to 9 beats (8 in the FIFO and one in the output register) can therefore wait
in a port for the chain adder. The unit testbench measured these latencies
over six seeds at random clock phases:

+-------------------------------------------------+-----------+-----------+
| path                                            | fast mode | slow mode |
+=================================================+===========+===========+
| receive, link accept to core valid              | 3.0 ns    | 6.1 ns    |
+-------------------------------------------------+-----------+-----------+
| transmit, core write to ``tx_tvalid``           | 6.9 ns    | 7.7 ns    |
+-------------------------------------------------+-----------+-----------+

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
than the shorter phase of the two sources. The test-enable pins of both ICG
cells are tied low.

Software requests a switch by writing the target source to ``CLK_SWITCH``.
The registers answer some writes themselves:

- A write that names the running source sets ``EVENTS.SWITCH_DONE`` at once
  and makes no request.
- A write while a switch is in progress, or while the registers see the core
  reset, is refused and sets ``EVENTS.SWITCH_REFUSED``.

Every other write toggles a request line towards the mux, and every toggle
means "switch to the other source". The running side decides in its own
clock. It accepts while ``STATUS.CORE_IDLE`` is set, the presence flag of the
target is set and ``test_mode`` is low. Otherwise it refuses, the mux stays
on its source and ``EVENTS.SWITCH_REFUSED`` is set. The request toggle is
cleared only by ``rst_core_n`` as seen in hclk, never by ``rst_ahb_n``, so an
AHB reset clears ``CLK_SWITCH`` without making a request.
``STATUS.CLK_SOURCE`` reports the accepted source.

Clock presence is measured in hclk from a divided copy of each source. The
copy of clk_fast changes every 8 fast cycles and that of clk_slow every 4
slow cycles, and a source is present while its copy has changed within the
last 8 hclk cycles. Both flags read 0 during a core reset and for a few hclk
cycles after it, so a request towards clk_fast in that time is refused.

``rst_core_n`` keeps clk_core running. The fast gate closes with the reset, so
clk_core stays on, or moves to, clk_slow for as long as the reset lasts. The
fast side's synchronizer of the slow side's state resets to 0, and the fast
gate opens only after the fast side has seen the slow gate open and then close
on a switch. So after a core reset of any length clk_core runs from clk_slow
and ``STATUS.CLK_SOURCE`` reads 0. In release 1.0 that synchronizer resets to
1, which makes a short reset a known limit (section Known limits).
``test_mode`` also closes the fast gate and makes the slow side refuse every
request. The slow gate's enable remains a flop output in shift, so the timer
follows clk_slow through the slow cell.

Counted from the hclk edge that writes ``CLK_SWITCH`` to the first clk_core
edge from the new source, a switch takes at most 6 cycles of clk_slow. The
unit testbench measured, over six seeds with about 100 switches each way at
random phase:

+----------------------------------------------+--------------------------+
| result                                       | measured                 |
+==============================================+==========================+
| switch to clk_slow, worst                    | 4.44 slow cycles         |
+----------------------------------------------+--------------------------+
| switch to clk_fast, worst                    | 4.46 slow cycles         |
+----------------------------------------------+--------------------------+
| shortest clk_core phase                      | 500 ps                   |
+----------------------------------------------+--------------------------+
| stopped clk_fast reads absent after          | 40 to 44 ns              |
+----------------------------------------------+--------------------------+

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
|            | both sides of each receive FIFO and the mux's control.          |
|            | Released through a synchronizer in clk_core (and separately in  |
|            | clk_fast, clk_slow and hclk for the mux). The core then reloads |
|            | the committed configuration when it is idle. After it, the      |
|            | front end drops beats until a beat with the slot mark, and      |
|            | ``STATUS.FE_RESYNC`` is set meanwhile. ``EVENTS.CORE_RESET``    |
|            | is set. The transmit FIFOs are not reset.                       |
+------------+-----------------------------------------------------------------+
| rst_up_n,  | The link side of that port's two FIFOs, and the core side of    |
| rst_dn_n   | its receive FIFO. Released through a synchronizer in the link   |
|            | clock. The core side of the transmit FIFO sees the reset        |
|            | through a synchronizer and drops what it held for the link.     |
|            | ``EVENTS.LINK_RESET_UP`` or ``_DN`` is set.                     |
+------------+-----------------------------------------------------------------+
| rst_ahb_n  | The AHB registers only. Used directly, released by the fabric   |
|            | on an hclk edge, so an access in the first cycle after it is    |
|            | taken. The core keeps its configuration copy and its clock.     |
+------------+-----------------------------------------------------------------+

Both pointers of a transmit FIFO are reset only by the link reset. A core
reset closes the FIFO to core writes and never moves a pointer. The link side
sends every beat the FIFO holds, beats written before the reset included, then
completes a started packet with abort beats and acknowledges through a
four-phase handshake. A started packet of kind 3 is completed by one beat with
``tlast``. Core writes reopen when the acknowledge has dropped, about four
link cycles and five core cycles after the packet is complete.

The registers keep the last committed configuration without a reset. In
release 1.0 a flag cleared by the AHB reset says whether it may be sent again
after a core reset. Release 1.1 has no such flag (section Chain recovery,
Resets).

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

Size
----

We planned the block at about 50,000 logic cells, with about 2,500 cells for
each MAC column, and gave no other unit a share. The first synthesis at ASAP7
SS with ``MAC_COLUMNS`` = 4, the setting that carries one tone every 8 core
cycles, counts 86,738 logic cells (run 1 of the run records). This count is
now the planned size of the block. It is the sign-off command's count of
logic cells, which leaves out the 240 buffers, 2 ties and 20 macros. The
synthesized netlist holds no tap or fill cells, and no scan cells, because
the flops are swapped after the floorplan. No function was padded to reach
this size and none was cut to shrink it.

The sign-off limits keep 100,000 cells as their planned size. Their size
check allows 1.5 times that, and 86,738 passes it.

The unit count script (``tools/unit_cells.py``) gives the counts below from
the instance paths of the synthesized netlist. A cell that synthesis placed
in ``deq_core`` or in the top module, outside any unit, is counted as glue.

+-------------------------------------+-----------+-------------+-------+-----------+
| unit                                | planned   | synthesized | ratio | registers |
+=====================================+===========+=============+=======+===========+
| MAC array                           | 10,000    | 27,989      | 2.80  | 5,645     |
+-------------------------------------+-----------+-------------+-------+-----------+
| of which the four MAC columns       | 10,000    | 9,353       | 0.94  | 1,088     |
+-------------------------------------+-----------+-------------+-------+-----------+
| of which the rest of the array      | not set   | 18,636      |       | 4,557     |
+-------------------------------------+-----------+-------------+-------+-----------+
| solver                              | not set   | 17,982      |       | 2,848     |
+-------------------------------------+-----------+-------------+-------+-----------+
| chain ports, head and tail side     | not set   | 17,216      |       | 5,116     |
+-------------------------------------+-----------+-------------+-------+-----------+
| chain adder                         | not set   | 9,198       |       | 1,934     |
+-------------------------------------+-----------+-------------+-------+-----------+
| Gram bank                           | not set   | 5,935       |       | 1,323     |
+-------------------------------------+-----------+-------------+-------+-----------+
| alignment buffer                    | not set   | 1,728       |       | 800       |
+-------------------------------------+-----------+-------------+-------+-----------+
| AHB registers                       | not set   | 1,265       |       | 415       |
+-------------------------------------+-----------+-------------+-------+-----------+
| front-end input                     | not set   | 798         |       | 241       |
+-------------------------------------+-----------+-------------+-------+-----------+
| equalized output                    | not set   | 581         |       | 150       |
+-------------------------------------+-----------+-------------+-------+-----------+
| estimate and weight stores          | not set   | 409         |       | 384       |
+-------------------------------------+-----------+-------------+-------+-----------+
| clock mux                           | not set   | 196         |       | 70        |
+-------------------------------------+-----------+-------------+-------+-----------+
| sequencer                           | not set   | 76          |       | 18        |
+-------------------------------------+-----------+-------------+-------+-----------+
| core reset synchronizer             | not set   | 6           |       | 2         |
+-------------------------------------+-----------+-------------+-------+-----------+
| glue in ``deq_core``                | not set   | 666         |       | 0         |
+-------------------------------------+-----------+-------------+-------+-----------+
| top-level glue                      | not set   | 2,693       |       | 0         |
+-------------------------------------+-----------+-------------+-------+-----------+
| all units but the MAC array         | 40,000    | 58,749      | 1.47  | 13,301    |
+-------------------------------------+-----------+-------------+-------+-----------+
| block                               | 50,000    | 86,738      | 1.73  | 18,946    |
+-------------------------------------+-----------+-------------+-------+-----------+

Most of the excess is the cost of a register in this kit. Its flops have no
enable, so a register that keeps its value needs a select in front of D that
reads the register's own output. Synthesis uses only flops with an inverted
output (DFFHQx4, the kit's one rising-edge flop with a true output, is
barred because it has no scan twin), so most registers also drive an
inverter. Registers with
these two cells make 55% of the block:

+------------------------------------------------+--------+-------+
| cells                                          | count  | share |
+================================================+========+=======+
| registers                                      | 18,946 | 21.8% |
+------------------------------------------------+--------+-------+
| hold selects in front of a register's D        | 13,580 | 15.7% |
+------------------------------------------------+--------+-------+
| inverters on a register's output               | 15,048 | 17.3% |
+------------------------------------------------+--------+-------+
| adder cells (FA, MAJ, XOR, XNOR)               | 4,229  | 4.9%  |
+------------------------------------------------+--------+-------+
| other logic                                    | 34,935 | 40.3% |
+------------------------------------------------+--------+-------+
| logic cells                                    | 86,738 | 100%  |
+------------------------------------------------+--------+-------+

Per unit, the size comes from these registers and the logic in front of
them. A figure of input logic counts the cells whose output reaches the named
registers, each cell once, for the register nearest to it.

- **MAC array.** The four columns (2,326 to 2,358 cells each) are within the
  plan. The excess is the rest of the array, which was not planned: the
  matrix, staging and inverse registers (2,400 flops) with 7,194 cells of
  load and hold selects, the operand rows (384 flops, 2,154 cells), the
  write data for the Gram bank, stores and partials (1,024 flops, 2,235
  cells) and the results (256 flops, 1,243 cells).
- **Solver.** The pipeline of the solver specification, with 18-bit operands
  and 32-bit sums, keeps 1,570 of its 2,848 registers loading every cycle
  without a hold select. The three 19x18 multipliers of the complex product
  take 2,944 cells, the inverse square root 2,292 and the output engine 1,930.
- **Chain ports.** Each port holds two FIFOs of 8 words of 137 bits in flops
  (2,192 of its 2,558 registers), with about 4,440 cells of write and hold
  logic and 1,300 of read selects.
- **Chain adder.** A four-word FIFO of 128-bit Gram bank reads (512 flops),
  the exponent table of 64 groups of 7 bits (448), the 256-bit equalized
  output (256) and three 128-bit beat registers (384). The ``dn_tx`` beat
  with the 32-bit and 16-bit saturating adds has 1,608 cells of input logic.
- **Gram bank.** Write data, read data and address are registered at each of
  the nine macros (1,224 flops), and 3,889 cells select the write data from
  three requesters (MAC array, chain adder and solver).
- **Alignment buffer.** Write data, macro read data and output read data are
  registered at 256 bits each (768 of the 800 flops).
- **AHB registers.** The configuration is held three times, as written, as
  committed for the crossing and as the clk_core copy (255 flops).
- **Front-end input.** The main and skid beat registers of 108 bits each
  (216 of the 241 flops) with their hold selects.
- **Equalized output.** The output and skid registers of 72 bits each (144
  of the 150 flops), whose data bits take 375 cells of input logic.
- **Estimate and weight stores.** Each registers 48 bits of read data from
  each of its four macros (192 flops), as the memories require.
- **Clock mux.** Synchronizers (34 of the 70 flops), the clock presence
  counters and the switch control.
- **Sequencer and core reset synchronizer.** Phase and group counts (18
  flops) and one two-flop synchronizer.
- **Glue in deq_core.** Inverters on the outputs of MAC array and front-end
  registers (637 of the 666 cells).
- **Top-level glue.** Inverters on the outputs of unit registers (1,812 of
  the 2,693 cells, 529 for the MAC array, 474 for the chain adder and 436 for
  the chain ports), and 881 cells on nets between units.

Synchronizers are not a cause. The synchronizer wrappers hold 94 flops, 181
cells with their logic, in the whole block. A MAC column is 2.7% of the
block, so the number of columns does not set the size. We keep
``MAC_COLUMNS`` at 4, because 3 columns take 12 cycles a tone.

Chain recovery (release 1.1)
----------------------------

Release 1.0 numbers nothing on the chain. A node pairs its own slot with the
upstream packets by their order alone, and takes the next upstream Gram packet
after a cut as the same group. Two cases then corrupt a slot without a mark
(see Known limits). Release 1.1 numbers every Gram and inverse packet by slot
and group, makes the tail's sum exact when a cut group is sent again, marks
every group whose sum or inverse misses a contribution, and bounds every wait
for a neighbour. Release 1.1 is an ECO on the 1.0 database. Where this section
and the sections above differ, this section describes release 1.1 and the
sections above release 1.0.

Slot and group numbers
~~~~~~~~~~~~~~~~~~~~~~

The front end takes a slot number from ``fe_tuser[5:2]`` of the slot-mark
beat and keeps it for the slot. The radio unit's timing must give a running
slot count modulo 16, one more for every slot. The other estimate beats'
``fe_tuser[5:2]`` are ignored. A slot number that is not one more than the
last one raises FRAMING, except for the first slot after a core reset. The
node then cannot trust its pairing for that slot, so it sends every Gram and
data beat of the slot with the error mark. A single node pairs nothing. It
raises FRAMING and marks no tone.

Slot numbers are compared modulo 16. A difference of 1 to 7 means later and
one of 8 to 15 earlier. Neighbours stay within 7 slots (3.5 ms) of one
another, because each node's front end holds at most a few slots of data.
In a chain, a front end that gives the same number to every slot
(``fe_tuser[5:2]`` tied) therefore gets every slot marked.

Chain beats
~~~~~~~~~~~

Release 1.1 uses bits that release 1.0 sends as zero.

+-------------+-----------------------+----------------------------------------+
| packet      | field                 | bits                                   |
+=============+=======================+========================================+
| Gram group  | slot number           | beat 0, ``tdata[35:32]``               |
|             +-----------------------+----------------------------------------+
|             | group number          | beat 0, ``tdata[41:36]``               |
+-------------+-----------------------+----------------------------------------+
| inverse     | slot number           | every beat, ``tdata[107:104]``         |
| group       +-----------------------+----------------------------------------+
|             | group number          | every beat, ``tdata[113:108]``         |
|             +-----------------------+----------------------------------------+
|             | incomplete flag       | every beat, ``tdata[114]``             |
+-------------+-----------------------+----------------------------------------+

``tdata[63:32]`` of Gram beat 0 is the imaginary part of entry (0,0), which is
real and therefore zero in every local group. The chain adder adds the other
three 32-bit lanes of beat 0 and every lane of beats 1 to 17, and writes the
header lane itself. The tail writes zero in that lane when it stores a sum.
Every other bit that release 1.0 leaves at zero stays zero. The incomplete
flag is carried in ``tdata`` and an inverse beat never carries the error mark,
so an inverse beat is never taken for an abort beat. Kind 3 is still never
sent. A Gram packet whose sum misses a contribution carries the error mark on
every beat.

A well-formed beat 0 that arrives while a packet is open cuts that packet,
with one framing event, and starts a new one. Release 1.0 dropped such a
beat 0 with the rest of its packet, which would lose a group sent again
after a break.

A release 1.0 head sends the group number 0 in every Gram packet, so a
release 1.1 node downstream of it takes each later group as a repeat.
Release 1.0 and 1.1 nodes therefore cannot share a chain. The ID register
reads 0x4C44_5111 in release 1.1, so software can check every node.

Normal operation
~~~~~~~~~~~~~~~~

The chain adder starts a slot as in release 1.0, when it is idle and the
local Gram count of a new slot is not zero, and takes the front end's slot
number with it. The front end cannot take the next slot mark before then,
because the sequencer leaves the pilot phase only when every inverse of the
slot has arrived. Every Gram and inverse packet that the node sends carries
that slot number and its group number.

A node with an upstream expects the upstream Gram packets of its slot in group
order, and checks beat 0 of each against the expected slot and group:

+-------------------------------+----------------------------------------------+
| upstream beat 0               | action                                       |
+===============================+==============================================+
| same slot, expected group     | taken                                        |
+-------------------------------+----------------------------------------------+
| same slot, earlier group      | a repeated group, consumed and dropped       |
|                               | without an event                             |
+-------------------------------+----------------------------------------------+
| same slot, later group h      | the groups from the expected one up to h - 1 |
|                               | are lost upstream. The node sends each of    |
|                               | them alone with the error mark, and then     |
|                               | takes group h                                |
+-------------------------------+----------------------------------------------+
| earlier slot                  | stale, consumed and dropped with one framing |
|                               | event                                        |
+-------------------------------+----------------------------------------------+
| later slot                    | the rest of the slot's groups are lost       |
|                               | upstream and are sent alone with the error   |
|                               | mark. The packet waits for the next slot     |
+-------------------------------+----------------------------------------------+

A beat is *consumed* when the node takes it, whether it uses or drops it.
While the chain adder is idle, an upstream Gram packet waits, and upstream
data tones are dropped, as in release 1.0. Data tones carry no number. They
belong to the slot of the last upstream Gram beat 0 consumed on the stream,
used or dropped. Tones of an earlier slot are dropped, with one framing event
for each run of them. In the data step, a Gram packet of the same slot is a
repeated group and is dropped, and one of an earlier slot is stale, as in the
table. One of a later slot ends the data step as in release 1.0, with every
pending local tone sent alone with the error mark.

A group sent alone by a middle node is its local group. A group sent alone by
the tail is what its Gram bank holds for it, which is its local group or,
after a cut without a retry, the sums stored before the cut and local entries
after it.

Marks and flags
~~~~~~~~~~~~~~~

The tail sets the incomplete flag of a group when any beat that it sums into
the group carries the error mark, or it keeps the group alone. Abort beats
and dropped beats set nothing. The tail keeps the flags in a table of 64 bits,
solves every group as usual and sends each group's flag on its inverse
packets. Every other node copies the flag of each returned group into a table
of its own. In the data step every tone of a flagged group is sent with the
error mark, so the tail's ``eq_tuser[7]`` is set for it. Both tables are
cleared when the slot starts.

Inverse packets are checked against the expected slot and group in the same
way. A repeated group is dropped. For a later group h, the groups up to h - 1
are flagged and counted as returned, and a middle node passes group h on. A
packet of an earlier slot is dropped, and so is a packet of the node's slot
once every inverse of the slot is in. A packet of a later slot flags the rest
of the slot's groups and waits for the next slot. The chain adder therefore
takes inverse beats from the slot's start until a packet of a later slot waits.
While the chain adder is idle, a packet whose slot is not later than the
last slot that the node ran is dropped, and any other waits, as does every
packet after a core reset until the first slot starts. A flagged group's
filter is formed from whatever its Gram bank entries hold, and every tone of
the group carries the error mark.

Cut packets
~~~~~~~~~~~

A packet is cut at a receiver by an abort beat or by a framing break. A Gram
packet cut at the tail leaves the beats summed so far stored. The tail keeps
their number, the *resume count*, with the slot and group. A beat counts once
its write is granted or held in the write register, which never loses a
grant. A cut of a packet sent again never lowers the count. The count is
cleared when the group is settled, by a whole packet, by a later packet or
by the retry window, and when a slot starts. A middle node completes its own
outgoing packet with abort beats, as in release 1.0.

The next upstream Gram packet decides what the cut was, if its beat 0 arrives
within the retry window of 4,096 clk_core cycles after the cut. Otherwise
the cut group is lost, as for a later group, and a packet of that group that
comes later is a repeated one:

- The same slot and group: the group is sent again. A middle node reads its
  local group again and adds every beat, as in release 1.0, so its resent
  beats equal the ones it sent before the cut. The tail drops the beats below
  the resume count, whose sums it already holds, and sums the rest. Each
  local group therefore enters the tail's sum exactly once.
- A later group or slot: the cut group is lost, as in the table above.

An inverse packet cut at a middle node is completed upstream with abort
beats, as in release 1.0. If the next inverse packet has the same slot and
group and begins within the retry window, it is the group sent again, and it
rewrites every entry of the group, which is safe because an inverse is stored
and not summed. A later group, or the end of the window, flags the cut one.
A later group does so when its beat 0 is checked, without waiting for the
window to end.

No node of release 1.1 sends a packet again by itself. A group is sent again
only by a neighbour that does so on its own, such as a link layer with
replay. A cut without a retry therefore costs the group its exactness, never
its mark.

Wait limit
~~~~~~~~~~

Each of three waits has a counter of clk_core cycles: the Gram step's wait for
an upstream Gram beat, the data step's wait for an upstream tone, and the
wait for the slot's inverses, which starts only when the node's own Gram step
has ended. A counter runs only while the node needs that stream and could
take a beat of it, so it stops while the node's own output is held back, and
restarts at every beat consumed. The data step's counter runs only while a
local tone waits for its upstream partner. The limit is 2^n cycles, with n
from the ``WAIT_LIMIT`` register (reset 21, that is 2.1 ms in fast mode and
4.3 ms in slow mode). At the limit the node gives up that stream for the
slot:

- Gram step: the rest of the slot's groups are sent alone with the error
  mark.
- Data step: the rest of the slot's tones are sent alone with the error mark.
- Inverses: every group not yet returned is flagged and counted as returned.

``EVENTS.WAIT_LIMIT`` is set. The longest wait of normal operation is a Gram
step's wait for an upstream node that is still in the data step of the last
slot, under one slot (500 us). After a fault, waits chain up: a node that
gave up at the limit sends its next slot up to a limit and a data step late.
The reset value leaves room for one such delay on top of the longest normal
wait. The slot budget holds only within the specification's slow-mode range
(26 groups or fewer), and so does this margin.

Resets
~~~~~~

The table gives the outcome of a core reset of node U, whose downstream
neighbour is D. Slot s is the slot in progress at U.

+--------------------+-----------------------------------------------------------+
| reset of U         | outcome                                                   |
+====================+===========================================================+
| in the Gram step,  | U's transmit FIFO completes a started packet with abort   |
| or in its pilot    | beats. D waits until U's first Gram packet of its next    |
| before any Gram    | slot arrives (a later slot), or up to the wait limit.     |
| packet of slot s   | It then sends the rest of its groups of slot s alone with |
|                    | the error mark, and every node downstream sums them with  |
|                    | the mark. The tail flags those groups, and every node     |
|                    | marks their tones. The same packet ends D's data step of  |
|                    | slot s, so D sends every tone of slot s alone with the    |
|                    | error mark. D's next slot is paired with U's by slot      |
|                    | number.                                                   |
+--------------------+-----------------------------------------------------------+
| in the solve or    | Every Gram group of slot s reached the tail, so the       |
| the inverse return | inverses are exact for D and the nodes downstream. D      |
|                    | sends every tone of slot s alone with the error mark, as  |
|                    | above. U holds D's inverses of slot s after its reset and |
|                    | drops them when its next slot starts. The nodes upstream  |
|                    | of U flag the inverses that U would have forwarded at the |
|                    | wait limit.                                               |
+--------------------+-----------------------------------------------------------+
| in the data step   | D sends every remaining tone of slot s alone with the     |
|                    | error mark, once U's next slot arrives or at the wait     |
|                    | limit.                                                    |
+--------------------+-----------------------------------------------------------+

U's own front end drops beats until the next slot mark, as in release 1.0,
and U's next slot is exact if its upstream and downstream are in step. A
core reset of the tail or of a middle node during the solve or the inverse
return leaves the nodes upstream without the rest of the inverses. Each of
them flags those groups at the wait limit, so every tone of them is marked,
and the chain is paired by slot number again at the next slot. A core reset
clears the node's receive FIFOs, as in release 1.0, so upstream beats held
there are lost and their groups are sent alone and flagged.

A link reset clears what its FIFOs hold. The receiver then sees a framing
break or no further beat. The groups lost with them are sent alone and
flagged, at the next packet or at the wait limit, and tones are sent alone
with the error mark as in release 1.0. The transmit FIFO refuses core writes
while its link reset lasts, so no beat is lost on the core side. An AHB
reset alone does not reach the chain. In release 1.1 every core reset
reloads the last committed configuration, whatever an AHB reset does before,
during or after it, and the front end waits for that reload before it takes
a slot mark. The copy has no reset and no validity flag, because no flop
could tell two overlapping resets from power-up. After power-up the copy
holds undefined values until the first COMMIT, and the core loads them as
its reset ends, so software commits a configuration before the front end
sends its first slot. Two events in one slot are handled one after the
other, because each leaves every node in one of the states above.

The chain is in step again at the first slot that every node starts after
the last reset, because every packet is paired by its slot number. A node
whose slot was cut short may finish it up to a wait limit late, and then
catches up over the following slots by the 140 us of margin that each slot
leaves in fast mode. Realignment within the slot is not attempted: it would
need the lost groups again from a node that has already reset, and the sum of
a group cannot be formed without every node's local group.

Events
~~~~~~

+-------+------------------+------------------------------------------------+
| bit   | name             | event                                          |
+=======+==================+================================================+
| 8     | WAIT_LIMIT       | a wait for a neighbour reached the wait limit  |
+-------+------------------+------------------------------------------------+
| 9     | GROUP_INCOMPLETE | the node sent a Gram group alone, or flagged a |
|       |                  | group incomplete                               |
+-------+------------------+------------------------------------------------+

Both cross to hclk by handshake, as the other core events do. A packet of an
earlier slot, a run of tones of an earlier slot and a slot number out of
sequence raise FRAMING. TONE_MISSING is set, as in release 1.0, for every tone
sent with the error mark.

State
~~~~~

Release 1.1 adds this state to the units, in clk_core.

+----------------------+-----------------------------------------------------+
| unit                 | state                                               |
+======================+=====================================================+
| front-end input      | slot number of the slot in progress and of the last |
|                      | slot (4 bits each, with a valid bit); a hold of the |
|                      | slot mark while a committed copy waits              |
+----------------------+-----------------------------------------------------+
| chain adder          | slot number of its slot; slot of the last upstream  |
|                      | Gram beat 0 consumed, with a valid bit; the resume  |
|                      | count (5 bits) with its slot and group; the retry   |
|                      | window counter (12 bits); the incomplete table (64  |
|                      | bits); three wait counters (24 bits each)           |
+----------------------+-----------------------------------------------------+
| AHB registers        | EVENTS bits 8 and 9, ID, WAIT_LIMIT (5 bits, in the |
|                      | committed configuration)                            |
+----------------------+-----------------------------------------------------+

Known limits
------------

Release 1.1 does not recover from this case:

- A selected clock that stops. The mux decides in the running source's clock
  and cannot switch away from a stopped one. Only ``rst_core_n`` recovers.

Release 1.0 has that limit too, and three more, which release 1.1 removes
(sections Chain recovery and Clock mux and switching):

- A Gram packet cut at the tail. The beats written back before the cut
  already hold sums, so the retried group adds the upstream group to them a
  second time.
- An upstream core reset during the Gram step. Gram packets carry no group
  number, so the chain cannot realign its groups.
- A core reset shorter than three clk_slow cycles (6.1 ns) while clk_core runs
  from clk_fast. The fast side's synchronizer of the slow side's state resets
  to 1, so after the reset the fast side takes the slow gate as seen open and
  opens its own gate once the synchronizer shows the slow side still off. The
  slow side has seen the fast gate closed during the reset and opens as well.
  Both gates then stay open, clk_core is clk_fast OR clk_slow with low phases
  down to a few ps, and ``STATUS.CLK_SOURCE`` reads 1, until a core reset of
  at least three clk_slow cycles. From three clk_slow cycles on, the slow gate
  has opened before the reset ends, so a release 1.0 node must have
  ``rst_core_n`` held low at least that long.

Each of the ten cases of these two limits passes on release 1.1's RTL and on
the routed netlist of its ECO. On release 1.0 seven of them fail, and the
three whose fault lies in the reset node upstream pass (verification plan,
section Release 1.1 bench).

Release 1.0's RTL, as read, also takes a COMMIT written during a slot only at
the first boundary at which the front end leaves a gap between slots.
Release 1.1 holds the next slot mark instead (section Sequencer).
