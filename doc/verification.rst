Lyonnesse-DEQ verification plan
================================

The top-level testbench ``lyonnesse_deq_tb`` checks the node from its ports
alone. It never looks inside the design, uses no DPI and writes no files, so
the same bench runs on the RTL and on every netlist. We wrote it from the
specification and the interface specification, and it stands in for the rest
of the chain: the upstream and downstream neighbours, the radio front end, the
output sink and the AHB master.

Every run ends with ``BENCH PASS`` when all its checks passed and with
``BENCH FAIL`` and an ``$error`` otherwise. Failures are counted as they occur
and reported together at the end, so one run shows every mismatch it found.

Bench structure
---------------

+-------------------------------+----------------------------------------------------------+
| module                        | job                                                      |
+===============================+==========================================================+
| ``lyonnesse_deq_tb``          | clocks, resets, the runs, the model of the rest of the   |
|                               | chain, the reset rules of every port, the figures        |
+-------------------------------+----------------------------------------------------------+
| ``deq_tb_axis_source``        | plays a vector file on ``fe_``, ``up_rx_`` or ``dn_rx_``,|
|                               | with random idle cycles when a run asks for them         |
+-------------------------------+----------------------------------------------------------+
| ``deq_tb_axis_sink``          | takes ``dn_tx_``, ``up_tx_`` or ``eq_`` with random      |
|                               | ``tready``, checks the stream rules, compares every beat |
|                               | with the expected file                                   |
+-------------------------------+----------------------------------------------------------+
| ``deq_tb_ahb_master``         | AHB-Lite transfers, back to back when asked, and the     |
|                               | slave's response rules                                   |
+-------------------------------+----------------------------------------------------------+
| ``deq_tb_clock_monitor``      | high and low phases of ``clk_core_out``, and the source  |
|                               | clock of each rising edge                                |
+-------------------------------+----------------------------------------------------------+

Clocks run at the periods of the specification (clk_fast 1.0 ns, clk_slow
2.0345 ns, clk_up and clk_dn 2.56 ns, hclk 4.0 ns), each from a random phase
that ``+seed=N`` sets. ``+period_ns=X`` sets the clk_fast period. A stopped
clock is held low and restarts at a random phase. The ``fe_`` and ``eq_``
ports are driven and sampled on ``clk_core_out``, the chain ports on their
link clocks. Inputs change 50 ps after the clock edge, which keeps the bench
clear of races with the design's flops in zero-delay simulation.

Vectors
-------

The reference model writes one folder a case in ``tests/cases``. The bench
reads the configuration (role, groups, symbols, noise variance, pivot floor,
shifts, beat counts, slots, clock source and the expected pivot-floor event),
plays ``fe.hex``, ``up_rx.hex`` and ``dn_rx.hex``, and compares ``dn_tx``,
``up_tx`` and ``eq`` beats in order with the expected files, every bit of
``tdata``, ``tuser`` and ``tlast``. A case can be played several times in one
run. Each copy is then a further slot with the same expected output, because
nothing in the node carries over from one slot to the next.

The node is configured through AHB before each case: ROLE to SHIFTS, then
COMMIT, which must read 0 again within 2 us. When the case asks for the fast
clock, CLK_SWITCH is written and STATUS.CLK_SOURCE polled.

Model of the chain
~~~~~~~~~~~~~~~~~~

The neighbours are not free-running sources, because a real chain orders the
traffic:

- An upstream data tone is offered a fixed lead after the node took the
  samples of the same tone on ``fe_``. The lead is 8 tone periods (64 core
  cycles), so the local partial is always ready and the add waits for the
  upstream beat only. The head starts its data last, so in a real chain
  upstream data also arrives after the local data.
- A returned inverse group is offered on ``dn_rx`` only after the node has
  sent the Gram group of the same number on ``dn_tx``.
- Multi-slot runs open the streams one slot at a time, so the bench can act
  in the gap between slots.
- Upstream Gram groups are offered at once. The node holds them until its
  own group is complete.

Checks in every run
-------------------

- Stream rules on ``dn_tx``, ``up_tx`` and ``eq``: ``tvalid`` is never
  withdrawn before the handshake and ``tdata``, ``tuser`` and ``tlast`` stay
  stable while ``tvalid`` is high and ``tready`` low. A port is exempt only
  while its own reset is asserted (``rst_dn_n``, ``rst_up_n``, ``rst_core_n``
  for ``eq``), so a core reset must not disturb ``dn_tx`` or ``up_tx``.
- No unknown bit in a valid beat.
- A port whose logic is in reset holds ``tready`` low and offers no beat, at
  every edge of its clock while its reset input is low, from the second edge
  after the reset asserts (logic that resets synchronously clears on the
  first): ``fe_tready`` and
  ``eq_tvalid`` under ``rst_core_n``, ``up_rx_tready`` and ``up_tx_tvalid``
  under ``rst_up_n``, ``dn_rx_tready`` and ``dn_tx_tvalid`` under
  ``rst_dn_n``.
- AHB-Lite slave rules: OKAY responses have no wait state, an ERROR takes two
  cycles with HREADYOUT low in the first, and in reset HREADYOUT is high and
  HRESP low. The rules hold from the first hclk edge in reset on, because
  gate-level runs start the registers at random values.
- Every high and low phase of ``clk_core_out`` is at least half the shorter
  source period (500 ps with clk_fast at 1.0 ns), from the end of the first
  core reset on. Before it the mux may start in any state, and the reset
  forces it to clk_slow asynchronously. Later resets are judged.
- After each case: SLOTS counts the slots, STATUS reports the core idle, and
  EVENTS shows PIVOT_FLOOR as the case expects and no TONE_MISSING or
  FRAMING.
- A watchdog ends the run with ``BENCH FAIL`` after 100 us of simulated time,
  and every wait for a slot gives up after 90 us with the beat counts.

Runs
----

+------------------+---------------------+----------------------------------------------+-----------------------+
| run              | cases               | drives and checks                            | covers                |
+==================+=====================+==============================================+=======================+
| ``workload``     | workload_middle,    | One slot as a middle node, then one as tail, | M6, R10 (1 slot,      |
|                  | workload_tail       | in fast mode, no gaps, no backpressure.      | free-running counts   |
|                  |                     | Every output beat compared. Measures the     | across symbols)       |
|                  |                     | tone rate and the fast pass-through. The     |                       |
|                  |                     | tail slot gives the activity for power.      |                       |
+------------------+---------------------+----------------------------------------------+-----------------------+
| ``slow``         | slow_stream         | Middle node in slow mode; measures the slow  |                       |
|                  |                     | pass-through.                                |                       |
+------------------+---------------------+----------------------------------------------+-----------------------+
| ``switch``       | two_slots, 2 copies | Switch toward a stopped clk_fast, twice:     | R1, R3, N2            |
|                  |                     | refused, SWITCH_REFUSED set, SWITCH_BUSY low |                       |
|                  |                     | again, every clk_core_out edge still from    |                       |
|                  |                     | clk_slow. Slow to fast before slot 1, fast   |                       |
|                  |                     | to slow in the gap after it, slow to fast    |                       |
|                  |                     | after slot 2 and fast to slow after slot 3,  |                       |
|                  |                     | each at a random phase and measured.         |                       |
|                  |                     | rst_ahb_n alone in the middle of slot 1 with |                       |
|                  |                     | a write in the first cycle after it; the     |                       |
|                  |                     | source stays fast over the following gap and |                       |
|                  |                     | slot 2 runs on the kept configuration. Links |                       |
|                  |                     | held back during the second switch. A switch |                       |
|                  |                     | request in the middle of slot 2, on clk_slow |                       |
|                  |                     | with the core busy, is refused the same way. |                       |
|                  |                     | All four slots compared. Each request and    |                       |
|                  |                     | the traffic after each switch print a SWITCH |                       |
|                  |                     | line for the switching results.              |                       |
+------------------+---------------------+----------------------------------------------+-----------------------+
| ``resets``       | two_slots, 3 copies | Six slots, one disturbance each (below).     | R2, R5, N3, N4, N5    |
+------------------+---------------------+----------------------------------------------+-----------------------+
| ``head_single``  | head, single        | Head with clk_up stopped and rst_up_n held,  | R4                    |
|                  |                     | then a single node with both link clocks     |                       |
|                  |                     | stopped and both link resets held. The       |                       |
|                  |                     | stopped ports must show ``tready`` and       |                       |
|                  |                     | ``tvalid`` low at every hclk edge. Gaps and  |                       |
|                  |                     | backpressure of 10%. Stray data packets on   |                       |
|                  |                     | ``dn_rx`` before the head's first inverse    |                       |
|                  |                     | (see Framing checks).                        |                       |
+------------------+---------------------+----------------------------------------------+-----------------------+
| ``deep``         | deep_lead           | 27 groups in slow mode. Upstream data is     | R10                   |
|                  |                     | held back until the front end has refused    |                       |
|                  |                     | data beats for 200 cycles, which must happen |                       |
|                  |                     | after at least 256 tones. Every beat is then |                       |
|                  |                     | compared, so no partial may be overwritten.  |                       |
|                  |                     | Upstream Gram groups 0 and 9 are cut (see    |                       |
|                  |                     | Framing checks).                             |                       |
+------------------+---------------------+----------------------------------------------+-----------------------+
| ``singular``     | singular            | Single node, zero noise variance: exact      | M2                    |
|                  |                     | output and EVENTS.PIVOT_FLOOR set. Link      |                       |
|                  |                     | clocks run and must carry nothing.           |                       |
+------------------+---------------------+----------------------------------------------+-----------------------+
| ``rounding``     | tail_rounding       | Tail of a two-node chain, one group. Four    |                       |
|                  |                     | entries of its inverse depend on the carry   |                       |
|                  |                     | into bit 8 of the imaginary part of a        |                       |
|                  |                     | complex product in the solver (see Mutant    |                       |
|                  |                     | survivors). Every up_tx and eq beat          |                       |
|                  |                     | compared.                                    |                       |
+------------------+---------------------+----------------------------------------------+-----------------------+
| ``ahb``          | singular            | Reset values, read and write with unused     | R2                    |
|                  |                     | bits, read-only registers, a read in the     |                       |
|                  |                     | data phase of a write, IDLE and BUSY         |                       |
|                  |                     | ignored, ERROR for reserved words, words     |                       |
|                  |                     | from 0x100 and sizes under 32 bits, an ERROR |                       |
|                  |                     | between two OKAY transfers, EVENTS W1C,      |                       |
|                  |                     | COMMIT reading 1 until taken, a write in the |                       |
|                  |                     | first cycle after rst_ahb_n, then one slot.  |                       |
+------------------+---------------------+----------------------------------------------+-----------------------+
| ``backpressure`` | two_slots,          | 30% idle cycles on every input stream and    |                       |
|                  | workload_tail,      | 30% ``tready`` low on every output stream.   |                       |
|                  | tail_groups         | In tail_groups (24 groups at the tail)       |                       |
|                  |                     | ``up_tx_tready`` is low 80% of the time, so  |                       |
|                  |                     | the solver's inverse writes of one group     |                       |
|                  |                     | meet the reads of the next.                  |                       |
+------------------+---------------------+----------------------------------------------+-----------------------+

Reset run
~~~~~~~~~

The resets run plays six slots of a middle node in fast mode and disturbs
them one at a time. The dn_tx comparison is done per slot after the slot.

+------+-----------------------------------------------------+-----------------------------------------------+
| slot | disturbance                                         | checks                                        |
+======+=====================================================+===============================================+
| 0    | none                                                | every beat                                    |
+------+-----------------------------------------------------+-----------------------------------------------+
| 1    | Upstream runs 10 tones ahead, the front end stops   | every dn_tx beat of the slot arrives; tones   |
|      | after 20 data tones, then ``rst_up_n`` for 8 link   | are exact or carry the error mark, and at     |
|      | cycles clears the receive FIFO. The beat on offer   | least one carries it; LINK_RESET_UP and       |
|      | is taken after the reset.                           | TONE_MISSING set                              |
+------+-----------------------------------------------------+-----------------------------------------------+
| 2    | ``rst_dn_n`` after the Gram groups, released with   | inverse beats all taken and forwarded on      |
|      | the first inverse beat on offer in the first cycle; | ``up_tx``; every dn_tx packet that arrives is |
|      | later ``rst_dn_n`` again in the data step with      | whole and equals a later expected packet;     |
|      | ``dn_tx`` held back for 40 link cycles              | LINK_RESET_DN set                             |
+------+-----------------------------------------------------+-----------------------------------------------+
| 3    | A tone starts on ``dn_tx`` (beat 0 taken), then     | stream rules on ``dn_tx`` through the reset;  |
|      | ``dn_tx_tready`` is held low and ``rst_core_n``     | beats before the reset exact; after it the    |
|      | pulses in the data symbol. The front end keeps      | started tone completes and the transmit FIFO  |
|      | offering the rest of the slot.                      | drains in order with no repeated beat, an     |
|      |                                                     | unfinished packet ending in zero beats with   |
|      |                                                     | the error mark; nothing else until new        |
|      |                                                     | traffic; FE_RESYNC set until the next slot    |
|      |                                                     | mark; CLK_SOURCE slow; SLOTS 0; CORE_RESET    |
+------+-----------------------------------------------------+-----------------------------------------------+
| 4    | none, first slot after the core reset               | every beat; FE_RESYNC clear; SLOTS 1          |
+------+-----------------------------------------------------+-----------------------------------------------+
| 5    | ``rst_ahb_n`` in the data step, with a write in the | the write is taken; registers at their reset  |
|      | first hclk cycle after it                           | values; every beat; SLOTS 2                   |
+------+-----------------------------------------------------+-----------------------------------------------+

Framing checks
~~~~~~~~~~~~~~

Two runs break the framing of a received stream on purpose.

In ``head_single`` the head's inverse return is held back until its first
Gram group has left. The bench then offers data packets on ``dn_rx``, one
beat at a time, and clears EVENTS between the beats. A data packet has no
place on ``dn_rx``, so its beat 0 must set FRAMING. Beat 1 of a well-formed
packet must then be dropped without an event, and a beat 1 whose tone number
differs from that of beat 0 must set FRAMING again. The inverse groups follow
and every beat is compared.

In ``deep`` the upstream Gram packets of groups 9 and 0 are cut after 13 and
5 beats by a repeated beat, and the whole packet follows. The node must send
the beats it has added, close the packet on ``dn_tx`` with zero beats that
carry the error mark up to beat 17, read its local group again and add it to
the whole packet. The expected ``dn_tx`` stream is extended with these beats
and compared in full, and EVENTS.FRAMING must be set at the end of the slot.
A Gram packet closed with abort beats does not count as a group sent
downstream, so the inverse of that group is still held back, as the
downstream node would drop the packet.

Figures
-------

+-----------------------------------+-----------------+---------------------------------------------------+
| figure                            | run             | definition                                        |
+===================================+=================+===================================================+
| ``FIGURE cycles_per_tone``        | ``workload``    | clk_core_out cycles between the front end's       |
|                                   |                 | acceptance of the data tones at one quarter and   |
|                                   |                 | three quarters of the first data symbol, divided  |
|                                   |                 | by the number of tones between them               |
+-----------------------------------+-----------------+---------------------------------------------------+
| ``FIGURE passthrough_fast_ns``    | ``workload``    | worst, over the middle slot's data beats, from    |
|                                   |                 | the clk_up edge that takes an ``up_rx`` beat to   |
|                                   |                 | the clk_dn edge at which its sum is first seen    |
|                                   |                 | valid on ``dn_tx``; ``dn_tx_tready`` is high      |
|                                   |                 | throughout, so that edge also takes it            |
+-----------------------------------+-----------------+---------------------------------------------------+
| ``FIGURE passthrough_slow_ns``    | ``slow``        | the same in slow mode                             |
+-----------------------------------+-----------------+---------------------------------------------------+
| ``FIGURE mac_columns``            | ``workload``    | the smallest column count that gives the measured |
|                                   |                 | tone rate (4 at 8 cycles, 3 at 12)                |
+-----------------------------------+-----------------+---------------------------------------------------+

The tone rate is the same for 4, 5 and 6 columns, so ``mac_columns`` can
only tell 3 from 4 or more. The bench reports 4 for any rate up to 8.5
cycles.

Pass-through is taken over data beats only. A Gram beat can wait in the
receive FIFO for the local group, which is a wait for the node's own data
and not a transit delay.

Running the bench
-----------------

The file list is ``rtl/deq_pkg.sv``, the other ``rtl/*.sv``, the kit's cell
models and ``fakeram_256x64.v`` and ``fakeram_256x128.v``,
``tb/fakeregfile_128x64.sv`` and the ``tb/deq_tb_*.sv`` files with
``tb/lyonnesse_deq_tb.sv`` as top. Runs start in the project root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 4 --top-module lyonnesse_deq_tb -Mdir build/tb/real FILES -o sim
   build/tb/real/sim +test=workload +period_ns=1.0

+---------------------------+----------------------------------------------------+
| plusarg                   | use                                                |
+===========================+====================================================+
| ``+test=NAME``            | the run, one of the table above; names separated   |
|                           | by commas run in turn, each from its own reset     |
+---------------------------+----------------------------------------------------+
| ``+seed=N``               | clock phases, gaps and backpressure                |
+---------------------------+----------------------------------------------------+
| ``+period_ns=X``          | clk_fast period                                    |
+---------------------------+----------------------------------------------------+
| ``+watchdog_ns=X``        | watchdog, default 100,000 ns                       |
+---------------------------+----------------------------------------------------+
| ``+tone_lead=N``          | upstream lead in tone periods, default 8           |
+---------------------------+----------------------------------------------------+
| ``+case_root=DIR/``       | another folder of cases                            |
+---------------------------+----------------------------------------------------+
| ``+trace``                | print every output beat                            |
+---------------------------+----------------------------------------------------+
| ``+trace_passthrough``    | print the pass-through of every data beat          |
+---------------------------+----------------------------------------------------+

The sign-off runs are the ten runs above and ``switch``, ``resets`` and
``backpressure`` again with ``+seed=2``, ``+seed=3`` and ``+seed=4``, for
other clock phases. The sign-off command takes at most twelve runs, so
``singular`` and ``rounding`` share one (``+test=singular,rounding``). All
twelve take about 9 s in Verilator, after a build of about 2.5 minutes.

We made three checks fail on purpose. A flipped bit in one expected Gram beat
gave one Gram mismatch on ``dn_tx``. A design stand-in that withdrew
``dn_tx_tvalid`` while ``tready`` was low tripped the stream rule, and one
that ended an ERROR after one cycle tripped the AHB-Lite rule. The
framing and switch checks were each seen to fail on a design with one fault
put in: a refusal toggle on the slow side that never returns to 0
(``switch``), a tone register of the ``dn_rx`` framing check with one bit
stuck at 1 (``head_single``), and a Gram reader that never leaves its flush
after a cut packet (``deep``, which then stops on its time limit).

Release 1.1 bench
-----------------

Release 1.1's bench is a patch (``eco/bench.patch``) that the Makefile
applies with the RTL patch to a copy of the checkout (``make eco-tree``),
where every case is written again in release 1.1 formats. It keeps every
check of the runs above, in release 1.1 formats: slot numbers run on, modulo
16, across cases and copies, and inverses are offered by slot and group. The
``resets`` run also accepts a marked tone beat as either the sum or the local
partial alone, and an unmarked one only as the sum. Its twelve runs take
about 19 s of simulation after a build of 5 to 6 minutes.

+------------------------------------+------------------------------------------------------+
| run                                | adds for release 1.1                                 |
+====================================+======================================================+
| ``workload``                       | as above                                             |
+------------------------------------+------------------------------------------------------+
| ``slow,deep``                      | ``deep``'s cuts and whole packets are retries        |
+------------------------------------+------------------------------------------------------+
| ``switch``                         | as above                                             |
+------------------------------------+------------------------------------------------------+
| ``switch,overlapping_resets,``     | a single node between slots in fast mode gets        |
| ``short_core_reset``               | ``rst_core_n`` and ``rst_ahb_n`` in 17 patterns      |
|                                    | timed in hclk cycles: the core reset from cycle 2 to |
|                                    | 6 with the AHB reset from 4 to 12, the core reset    |
|                                    | starting 2 to 14 cycles before the AHB reset's       |
|                                    | release (asserted first at odd leads), and three     |
|                                    | close successions without overlap. The next slot,    |
|                                    | offered at once, must have its slot mark taken       |
|                                    | within 1 us and run exactly with no COMMIT written   |
+------------------------------------+------------------------------------------------------+
| the same run, test                 | a single idle node on clk_fast gets 16 pulses of     |
| ``short_core_reset``               | ``rst_core_n``, each at a random phase and 0.2 ns to |
|                                    | just under two clk_slow cycles wide. The clock       |
|                                    | monitor stays armed, so every clk_core_out phase     |
|                                    | during and after each pulse is judged. From 40       |
|                                    | clk_slow cycles after the release, every edge for 20 |
|                                    | hclk cycles must come from clk_slow and CLK_SOURCE   |
|                                    | must read 0. The node then switches back to          |
|                                    | clk_fast, which must end within 6 clk_slow cycles    |
|                                    | with SWITCH_DONE and CLK_SOURCE 1                    |
+------------------------------------+------------------------------------------------------+
| ``resets,own_resets,``             | each reset of the node alone in mid-traffic, with an |
| ``own_reset_solve,``               | access in the first cycle after it: ``rst_up_n`` and |
| ``own_reset_return``               | ``rst_dn_n`` in the Gram step and in the inverse     |
|                                    | return, ``rst_core_n`` and ``rst_ahb_n`` in the Gram |
|                                    | step, ``rst_core_n`` in the solve and in the inverse |
|                                    | return with the stale inverses still offered; the    |
|                                    | next slot exact, EVENTS each slot                    |
+------------------------------------+------------------------------------------------------+
| ``head_single``                    | as above                                             |
+------------------------------------+------------------------------------------------------+
| ``head_single,late_framing``       | at a head and at a middle node, once every inverse   |
|                                    | of the slot is in, in the data step and again idle   |
|                                    | after the slot: a kind 3 beat, a whole Gram packet   |
|                                    | and lone inverse beats numbered 1 to 7 (one, drawn,  |
|                                    | when idle) on ``dn_rx``, each raising FRAMING        |
|                                    | exactly once with EVENTS cleared between them; both  |
|                                    | slots exact                                          |
+------------------------------------+------------------------------------------------------+
| ``singular,rounding,ahb,``         | ID, WAIT_LIMIT (reset 21, clamped to 10 to 24,       |
| ``commit_boundary``                | through COMMIT), ERROR from 0x034, EVENTS bits 8 and |
|                                    | 9. ``commit_boundary``: two single-node slots back   |
|                                    | to back, with the registers of the second case and   |
|                                    | COMMIT written after the first slot's fifth estimate |
|                                    | beat (NOISE_VAR 3,000 to 3,000,000 at GROUPS 1, 2    |
|                                    | and 3 in slow mode, GROUPS 3 to 1 and SYMBOLS 1 to 2 |
|                                    | in fast mode). COMMIT must read 0 within 400 ns of   |
|                                    | the second slot mark, and the second slot must run   |
|                                    | exactly with the new configuration                   |
+------------------------------------+------------------------------------------------------+
| ``backpressure``                   | as above                                             |
+------------------------------------+------------------------------------------------------+
| ``switch,backpressure +seed=2``,   | other clock phases                                   |
| the resets run with ``+seed=3``    |                                                      |
+------------------------------------+------------------------------------------------------+
| ``cuts``                           | the four cut cases of the model                      |
+------------------------------------+------------------------------------------------------+
| ``cuts,overlapping_resets_slow``   | ``overlapping_resets`` from slow mode, with the      |
|                                    | other order of assertion at each lead. A core reset  |
|                                    | returns the core to clk_slow, so the two runs differ |
|                                    | in the clock before and during the resets only       |
+------------------------------------+------------------------------------------------------+
| ``cuts``, case                     | a middle node whose downstream neighbour lost the    |
| ``lost_middle_inverse``            | inverses of groups 0 and 2 whole and passes the      |
|                                    | next group on. Groups 1 and 3 must each flag the     |
|                                    | group before them with no retry window open. up_tx   |
|                                    | carries groups 1 and 3 only, the tones of groups 0   |
|                                    | and 2 are marked, and EVENTS ends with TONE_MISSING  |
|                                    | and GROUP_INCOMPLETE set and FRAMING and             |
|                                    | WAIT_LIMIT clear. With the later-group verdict of    |
|                                    | the chain adder (``dn_verdict_skip``) held at 0 the  |
|                                    | slot stalls on group 1: seeds 1 to 40 fail, and the  |
|                                    | other four cases of ``cuts`` pass on every one. The  |
|                                    | patched RTL passes on seeds 1 to 40. The run grows   |
|                                    | from 14.8 to 17.5 us of simulated time               |
+------------------------------------+------------------------------------------------------+
| ``chain_resets``                   | the six reset cases of the model                     |
+------------------------------------+------------------------------------------------------+
| ``wait_limit``                     | each of the three waits given up at the limit        |
|                                    | (between 2^n and 2^n + 200 cycles, 400 for the       |
|                                    | inverses), an uncommitted limit that must not fire,  |
|                                    | two give-ups of one slot inside one ``rst_ahb_n``,   |
|                                    | whose second WAIT_LIMIT event must set the bit again |
|                                    | after software clears it (3 and 9 hclk cycles after  |
|                                    | the reset), and the next slot exact                  |
+------------------------------------+------------------------------------------------------+

The bench configures a node as the integration notes' power-up order does: it
waits for COMMIT to read 0 after the core's reload, then writes the
configuration and COMMIT. On the patched RTL before the mend of these three
behaviours (``eco/rtl.patch`` of commit ``28a00b5``) the four runs that hold
``commit_boundary``, ``overlapping_resets``, ``overlapping_resets_slow`` and
``late_framing`` fail at those tests and every other test passes:

- ``commit_boundary``: ``commit_low_1 then commit_high_1 in slow mode:
  COMMIT written in the first slot was not taken at the boundary before the
  second slot mark``, then the second slot's equalized tones differ; the
  GROUPS change then stalls, so the SYMBOLS change does not run.
- ``overlapping_resets`` and ``_slow``: ``slot mark not taken within 1000 ns
  of the resets (COMMIT reads 00000000, STATUS 0000003c)`` in 16 of 17
  patterns in each mode. The one that passes has the AHB reset assert two
  hclk cycles after the core reset's release.
- ``late_framing``: every one of the 40 sends fails, the first with
  ``FRAMING for a kind 3 beat on dn_rx after the last inverse, head node in
  the data step``.

With the mend the four tests pass (slot mark taken 20 to 40 ns after the
resets), and so do the bench's twelve runs (19 of 19). The register unit bench (in the RTL
patch) holds every overlap and close succession of the two resets to a
reload of the committed copy; on the RTL before the mend, with the port name
changed back, it fails with 63 errors.

``short_core_reset`` holds the clock mux to the specification's rule that
clk_core stays on, or moves to, clk_slow for as long as a core reset lasts,
for a pulse of any width, since ``rst_core_n`` has no minimum low time. On
the patched RTL before the mend of the mux (``eco/rtl.patch`` of commit
``3672439``) the run that holds it fails at this test alone, and so does the
test alone with ``+seed=2`` to ``+seed=12``. Of the 192 pulses of these
twelve runs, 115 started with clk_core on clk_fast alone, and 82 of those
left both gates of the mux open. clk_core_out was then clk_fast OR clk_slow,
with a shortest low phase of 1 to 13 ps a pulse and 40 to 42 edges in the
watch that were not from clk_slow, and STATUS read 0x3D (CLK_SOURCE 1).
Every pulse under 2.1 ns failed, 19 of 33 from 2.1 to 3 ns, 3 of 14 from 3
to 3.5 ns and none of the 8 from 3.5 ns up (the longest failing pulse was
3.486 ns). With CLK_SOURCE at 1 the switch back names the running source and
makes no request, so the next pulse starts with both gates open. Each of
those 77 pulses brought clk_core back to clk_slow, 11 of them after a low
phase of 69 to 493 ps while the reset was asserted. Every run had 7 to 9
failing pulses of 16 and 608 to 956 failed checks (734 at seed 1). With the
mend all 192 pulses pass, every phase is 500 ps or more, and the switch back
takes 1.02 to 4.42 clk_slow cycles. The bench's twelve runs with the test
pass (19 of 19) in 19.4 s of simulation.

Every run that is not meant to reach the wait limit ends with EVENTS bit 8
clear. A comma list runs every test from its own reset, also after a failure,
and prints ``CASE <name> PASS`` or ``FAIL`` before the final line.

Before ``lost_middle_inverse``, the mutant check on the patched sources kept
``dn_verdict_skip`` held in reset as a survivor in control logic. In
``cut_head_inverse`` the later group comes after a cut, and without the verdict
the end of the 4,096-cycle retry window flags the cut group instead, with the
same beats and events a few microseconds later. The new case loses whole
packets, so no window is open and only the verdict lets the node go on. With
it the sign-off mutant check caught 26 of 30 (86.7%) and 20 of 20 in control
logic. The four survivors are those of release 1.0 (below).

``make eco-cases`` runs each of the model's ten cases in a run of its own, on
the patched RTL and on release 1.0's RTL with only the bench patch applied.
The bench reads ID before it configures the node. On a release 1.0 design
it leaves out the write to ``WAIT_LIMIT``, which release 1.0 answers with
ERROR, and EVENTS bits 8 and 9, which read 0 there, and it compares chain
beats without their slot and group numbers, which release 1.0 does not send.
Each case then runs to its own checks. Every case must pass on the patched
RTL. On release 1.0 seven cases must fail and three must pass, for the
reason given below the table. With the bench that reads ID it gave the table
below, and seeds 1 to 20 of each case gave the same first failures. On the
ECO's routed netlist (runs 34 and 35) the sign-off command's gate-level
check runs ``cuts`` and ``chain_resets``,
which hold all ten cases, with the other ten runs, on the ECO's synthesized
and routed netlists from three random starts and from all ones: 24 of 24
passed.

+--------------------+----------+----------------------------------------------------------------------+
| case               | 1.1      | first failure on release 1.0                                         |
+====================+==========+======================================================================+
| cut_tail           | pass     | ``up_tx`` beat 0: group 0's inverse differs, because the retried     |
|                    |          | group 0 was summed twice                                             |
+--------------------+----------+----------------------------------------------------------------------+
| cut_middle         | pass     | ``dn_tx`` beat 72: the repeated copy of group 1 summed and sent as   |
|                    |          | group 2                                                              |
+--------------------+----------+----------------------------------------------------------------------+
| cut_head_inverse   | pass     | ``dn_tx`` beat 282: tone 0 of group 2 unmarked, and so are the 47    |
|                    |          | after it, because the inverse of group 2, cut and never sent again,  |
|                    |          | is not flagged                                                       |
+--------------------+----------+----------------------------------------------------------------------+
| cut_middle_inverse | pass     | ``up_tx`` beat 36: the repeated inverse 1 passed on as group 2       |
+--------------------+----------+----------------------------------------------------------------------+
| reset_gram         | pass     | ``dn_tx`` beat 36: the upstream's next slot taken as group 1 of the  |
|                    |          | slot, summed, unmarked                                               |
+--------------------+----------+----------------------------------------------------------------------+
| reset_tail_gram    | pass     | ``up_tx`` beat 18: group 2's inverse differs, because the upstream's |
|                    |          | next slot is summed into it; then the second slot never completes    |
+--------------------+----------+----------------------------------------------------------------------+
| reset_downstream   | pass     | the second slot never completes: no wait limit, the missing inverses |
|                    |          | hold the node                                                        |
+--------------------+----------+----------------------------------------------------------------------+
| reset_solve        | pass     | none, the case passes                                                |
+--------------------+----------+----------------------------------------------------------------------+
| reset_return       | pass     | none, the case passes                                                |
+--------------------+----------+----------------------------------------------------------------------+
| reset_data         | pass     | none, the case passes                                                |
+--------------------+----------+----------------------------------------------------------------------+

Three cases pass on release 1.0. At the node under test, release 1.0 already
sends every tone alone with the mark when the upstream's next slot arrives
after a reset in the solve, the inverse return or the data step, and its
adder passes the upstream's header through, because the local lane is zero.
The defect of those reset points lies in the reset node itself, which takes
the stale inverses of the lost slot as its next slot's. ``own_reset_solve``
and ``own_reset_return`` put the node under test in that place: a core reset
after its Gram step, with none or part of the slot's inverses returned and
the rest still offered. On release 1.0 both fail on the stale inverses
(``up_tx passed on 18 inverse beats of the slot, but only 0 were taken on
dn_rx before rst_core_n``, then 192 ``dn_tx`` beats of the next slot
differ); on the patched RTL both pass, on seeds 1 to 45 as well. ``make
eco-cases`` runs both beside the ten cases and requires them to fail on
release 1.0 and to pass on the patched RTL; it did so at the commit that
added them to it (12 of 12 pass on the patched RTL; on release 1.0 the two
runs and seven cases fail, three cases pass).

Points the specification leaves open, and how the bench treats them:

- After a Gram step given up at the wait limit, the upstream tones of the
  slot may still be waited for or given up too, so a marked tone is taken as
  either the sum or the local partial.
- The wait limit has no stated tolerance. The bench allows 200 cycles (400
  for the inverses, which include the filter).
- FRAMING after a core reset, for held packets dropped at the next slot, and
  after a link reset is not stated case by case, so it is left open there.
- After a core reset in the solve, the node sends nothing more of that slot,
  and passing on its stale inverses upstream would miss no contribution;
  the bench holds the node to the specification's rule that they are held
  and dropped.
- The specification has a later inverse group flag the cut one when its
  beat 0 is checked, and after a cut the end of the retry window gives the
  same outcome later, which the bench does not time. The bench checks the
  later group only where no window is open. A later group is not among the
  causes of FRAMING, so ``lost_middle_inverse`` requires FRAMING clear.
- From when COMMIT[0] reads 1 after a core reset is not stated. The
  register unit bench polls it from 8 hclk cycles after the release.
- A WAIT_LIMIT write is clamped in its field, [4:0]; only values 0 to 31 and
  all ones were written.
- What becomes of core events that come while ``rst_ahb_n`` is asserted is
  not stated. The ``wait_limit`` run holds the node to what its handshake
  does: the first event of a bit is reported after the reset, and a second
  one of the same bit is held and reported after the first.

Not checked at the ports
------------------------

- Three mutants of the sign-off check (see Mutant survivors below).
- The alignment of ``clk_core_out`` with the core's own clock arrival (N1) is
  a property of the clock tree. In zero-delay simulation both edges coincide,
  so it is left to the clock insertion and skew script.
- X on a macro output without ``ce_in`` (M3) can't show in two-state RTL
  simulation; the gate-level runs from random starts cover it.
- The floorplan, power and timing findings (R6 to R9, M4, M5) are covered by
  the flow and sign-off, as the design review lists.

Seen in runs, traced, and left in the frozen RTL
-------------------------------------------------

Two findings of the four-state and random-start runs were traced on copies
of the RTL outside the repository. Neither is a fault that the silicon can
show, and both fixes need an RTL change, which the freeze keeps for a later
release; the design of this release is unchanged.

- In the four-state simulator, ``+test=workload`` on the RTL reports unknown
  bits in ``up_tx`` and ``eq`` beats from about 5 us on, and so do
  ``head_single``, ``singular``, ``rounding``, ``ahb`` and
  ``backpressure``, every run in which the solver works; ``slow``,
  ``switch``, ``resets`` and ``deep`` pass. The bench passes in two-state
  simulation from zero and from random flop values, which is how the
  sign-off command runs it. Cause: the solver's ``v2_re`` and ``v2_im``
  registers (``deq_solver_elim.sv``, line 110) have no reset and are
  written only by a row step's capture. The column-scaling steps at the
  start of the first group read them before any capture (line 627) and
  pass the value to the complex multiplier with the other operand forced
  to 0 (lines 653 to 655). The product is 0 for any value, but the
  multiplier's radix-4 recoding of an unknown operand gives unknown
  partial-product signs (``deq_solver_mul18.sv``, lines 66 to 69), so the
  four-state product is unknown, and it reaches the register file and then
  every group. A trace of ``workload`` (seed 1) shows the first unknown
  operand at 4,624.7 ns, the first unknown word written to the register
  file at 4,636.7 ns and the first wrong ``up_tx`` beat at 5,002.8 ns.
  Forcing known values (three different sets) into ``v2_re`` and ``v2_im``
  at 1 ns made the four-state ``workload`` pass, with every beat
  compared and none mismatched. The smallest fix is to load 0 into
  ``mul_q1`` during scaling steps (line 653); on a copy of the RTL it made
  all five failing runs pass in four states. It was not run in two states
  or at gate level.
- On the RTL from random flop values (``+verilator+rand+reset+2``), the
  clock mux's one assertion (``deq_clk_mux.sv``, lines 391 to 395: a
  request must name the other source) fires at 1 ns in about one seed in
  eight (seeds 1, 12, 14, 43 and 47 of 1 to 60 in ``singular,rounding``,
  and seed 1 in ``workload``, ``ahb`` and ``switch`` as well). The
  assertion is gated by the hclk-side reset synchronizer's output, which is
  itself a flop. At the first hclk edge, in the time step in which the
  bench first asserts the resets, the gate and the four operands still hold
  their random power-up values. Before the first reset the specification
  leaves the mux's state open, and no request can exist yet, so this is an
  artefact of the assertion. Gating it with a simulation-only flag that is
  set once an hclk edge has seen the reset low removed the failures on a
  copy of the RTL in the four-state simulator from random starts, and the
  assertion still fired on a copy that inverts it at the first real
  request. The gate-level runs from random and all-ones starts pass.

Seen and not traced
-------------------

- With the routed netlist's SDF delays, clk_core's shortest phase is under
  500 ps also away from a switch, because the clock path distorts the 50%
  duty cycle of its source. The switching results list it as a miss.

Mutant survivors
~~~~~~~~~~~~~~~~

The sign-off mutant check of run 12 caught 26 of the 30 mutants drawn over
all modules. For each of its four survivors we looked for a port or a check
that can show it. The ``rounding`` run now catches one of them. The other
three change nothing that a port, the scan shift or the reset check can see,
so they stay as survivors. Numbers are those of the draw, which the bench
change did not move. With ``rounding`` in, the sign-off bench check passed
all twelve runs (9.3 s of simulation), and the mutant check caught 27 of 30
(90%) and 20 of 20 in control logic.

In the release runs the check caught 27 of 30 (run 24) and 26 of 30 (run
25, 86.7% against the bar of 85%), with 20 of 20 in control logic both
times. Run 25 kept mutant 22, which run 24 had set aside by rule, and it
survived; it is the last row below.

Mutants 1, 6 and 22 now each have a unit-level test that fails with the
fault in and passes on ``rtl/``, and ``make unit-test`` runs all of them. We
put each fault into a copy of the RTL under ``build/`` and pointed the unit
bench's script at it with ``RTL``. The same runs on the release 1.1 copy of
``make eco-tree`` gave the same failures and passes, because the patches
leave these files as they are. The sign-off mutant check runs only the
top-level testbench, so it still counts the three as survivors. We did not
run the sign-off command after this change.

+----------+--------------------------------+--------------------------------------------------------------+
| mutant   | change                         | finding                                                      |
+==========+================================+==============================================================+
| 24       | ``deq_solver_cmul.sv`` line    | Caught by ``rounding``. The lost carry lowers the imaginary  |
|          | 35: bit 7 of ``s1 & c1`` held  | part of some products by 2^8, which the rounding to 12-bit   |
|          | at 0 in the imaginary          | mantissas removes in most groups. We ran the solver unit     |
|          | difference                     | bench on a copy of the RTL with the fault in, over the 256   |
|          |                                | one-group tails of a two-node chain with seeds 1000 to 1255  |
|          |                                | (20 dB, QPSK). Three groups changed, in one to four entries  |
|          |                                | by one LSB. The case ``tail_rounding`` takes seed 1227,      |
|          |                                | which changes four entries. With the fault in, 3 of its 9    |
|          |                                | up_tx beats and 121 of its 192 eq beats differ.              |
+----------+--------------------------------+--------------------------------------------------------------+
| 1        | ``deq_mac_array.sv`` line 671: | No port. The group exponent that the filter step writes into |
|          | capture condition of           | the weight store (bits 55 to 48 of each weight word) is      |
|          | ``inverse_exponent`` inverted  | never read back. The data step takes only bits 47 to 0, and  |
|          |                                | the exponent on ``eq_tuser`` comes from the chain adder's    |
|          |                                | own table. No register or read-back path reaches the field.  |
|          |                                | The specification (section Memories) defines it as the E of  |
|          |                                | inverse entry 0, and the core unit bench already compares    |
|          |                                | every weight word with that. On a copy of the RTL with the   |
|          |                                | fault in, ``tests/unit/core/run.sh`` failed 5 of the 7 runs  |
|          |                                | that must pass, on this field. ``one_group`` and             |
|          |                                | ``model_head`` passed, because the first has one group and   |
|          |                                | the second checks no weights. The generator gives every      |
|          |                                | entry of a group one exponent, so that check can't tell      |
|          |                                | entry 0's from another entry's.                              |
|          |                                | ``tests/unit/core/run_stores.sh`` adds a vector set whose    |
|          |                                | entries 1 to 35 carry other exponents (run                   |
|          |                                | ``entry_exponents``). With the fault in, its three runs fail |
|          |                                | with 64, 96 and 16 weight words wrong. In                    |
|          |                                | ``entry_exponents`` these are the words of group 0, written  |
|          |                                | with group 1's exponent (0x3c against 0xcf). On ``rtl/`` all |
|          |                                | three pass.                                                  |
+----------+--------------------------------+--------------------------------------------------------------+
| 6        | ``deq_solver.sv`` line 233:    | No port. Where it acts, it changes only the cycle in which   |
|          | the output write to macro 4    | an inverse beat leaves, and the interface leaves the timing  |
|          | yields to a waiting load read  | between streams free. It does not act in the bench: the      |
|          | of macro 5 instead of macro 4  | ``backpressure`` run with ``+trace`` gave the same beats at  |
|          |                                | the same times with and without it. The solver unit bench    |
|          |                                | flags it through its rule that a refused request is held     |
|          |                                | unchanged. None of its four cases brought a waiting load     |
|          |                                | read of macro 4 or 5 together with an output write to macro  |
|          |                                | 4, and neither did cases of 64 groups at a tail and at a     |
|          |                                | single node in the same grant mode (a probe counted 0        |
|          |                                | cycles). That mode refuses from a shift register, so a load  |
|          |                                | sweep whose first read is granted is granted throughout. A   |
|          |                                | new mode draws every macro's grant each cycle. Its case      |
|          |                                | ``tail_drawn`` (64 groups at the tail) has 3 cycles with a   |
|          |                                | waiting read of macro 4 and 8 with a waiting read of macro   |
|          |                                | 5, each beside an output write to macro 4. With the fault    |
|          |                                | in, ``tests/unit/solver/run.sh`` fails ``tail_drawn`` with 8 |
|          |                                | errors of the rule on macro 4, each a refused load read      |
|          |                                | replaced by the output write (the first at cycle 7,325), and |
|          |                                | passes the other four cases. On ``rtl/`` all five pass.      |
+----------+--------------------------------+--------------------------------------------------------------+
| 3        | ``deq_rst_sync.sv`` line 27:   | No port. In the functional modes nothing changes. In test    |
|          | ``test_mode`` held at 0 at the | mode the output becomes ``rst_in_n`` OR ``second_stage``     |
|          | inverter of                    | instead of ``rst_in_n`` alone, and both flops clear          |
|          | ``u_dn_port.u_link_rst_sync``  | asynchronously while ``rst_in_n`` is low, so                 |
|          |                                | ``second_stage`` is high only while the pin is. A property   |
|          |                                | check (SymbiYosys, PDR) of the synchronizer against the      |
|          |                                | mutant, with clock, pin and ``test_mode`` free and the pin   |
|          |                                | low at power-up, proved both outputs equal in every          |
|          |                                | reachable state, so neither the scan shift nor the reset     |
|          |                                | check can show it. The same check fails at once with the     |
|          |                                | input held at 1. What it changes is timing analysis: case    |
|          |                                | analysis of the shift mode no longer blocks the path from    |
|          |                                | the synchronizer's flops.                                    |
+----------+--------------------------------+--------------------------------------------------------------+
| 22       | ``deq_icg.sv`` line 9: the     | No port, by reading, not by a run. The mutant clocks the     |
|          | enable of weight macro 3's     | macro in every cycle. The macro model acts on a clock edge   |
|          | clock gate held at 1           | only with ``ce_in`` high, and the read register after it is  |
|          |                                | clocked without the gate, so an edge with ``ce_in`` low      |
|          |                                | changes nothing. We did not prove that ``ce_in`` is low      |
|          |                                | whenever the sequencer closes the gate. Run 24's mutant      |
|          |                                | check set it aside by its rule for a RAM's idle pins and     |
|          |                                | drew another; run 25's, on the same RTL and bench, kept it,  |
|          |                                | and it survived. The specification (sections Memories and    |
|          |                                | Sequencer) runs the weight store's clock in the filter and   |
|          |                                | data phases, from the first cycle of each. A check bound     |
|          |                                | into ``deq_core`` in the core unit bench                     |
|          |                                | (``tests/unit/core/store_clocks.sv``, run by                 |
|          |                                | ``tests/unit/core/run_stores.sh``) counts the edges of every |
|          |                                | estimate and weight macro's gated clock and requires one in  |
|          |                                | each cycle of its store's phases and none in any other. With |
|          |                                | the fault in, all three runs fail on weight macro 3 alone,   |
|          |                                | in every cycle outside the filter and data phases (528 of    |
|          |                                | 5,671 in the two-slot run), while the bench's own checks     |
|          |                                | pass. On ``rtl/`` they pass. ``scan_en`` is tied low in that |
|          |                                | bench, so the gates' opening in shift is not checked there.  |
+----------+--------------------------------+--------------------------------------------------------------+

Scan shift and reset checks
---------------------------

Two further checks run outside the testbench. Both start the design from an
all-X state in the four-state simulator, so an output that no reset and no
shift sets stays X and fails the check. ``make scan-shift`` and
``make reset-check`` run them, and ``make scan-shift-fails`` and
``make reset-check-fails`` show each one failing on a bad input.

Scan shift
~~~~~~~~~~

The shift check runs the placed netlist with the kit's cell models. The kit
has models of the RVT cells only, so the LVT and SLVT cells of the netlist
are mapped to their RVT twins in a file generated under ``build/scan``. The
macros use the kit's fakeram models and the register file model of the
testbench.

``test_mode`` and ``scan_en`` are held at 1 and every clock port runs at the
shift period of 10 ns. The resets are asserted for 8 cycles and released, so
that the clock mux opens its slow gate as it does on the tester. Each chain
then receives 96 bits: a single 1 among zeros, a single 0 among ones, 32
alternating bits and 32 bits in pairs. Before rising edge ``n``, ``scan_out``
of a chain of length ``L`` must show pattern bit ``n - L``, inverted when the
path has an odd number of inversions. Every SDFH flop inverts at ``QN``, and
the buffers that placement repair put into the chains include inverters, so far an
even number in every chain.

The lengths come from the chain record that the layout flow writes. A trace
of the netlist from each ``scan_in`` through buffers and inverters to the
``SI`` pins and on to ``scan_out`` must give the recorded flops in the
recorded order, and it gives the parity.

+-------+----------+--------+-----------------------+--------+
| chain | clock    | length | inverters between     | parity |
|       |          |        | flops                 |        |
+=======+==========+========+=======================+========+
| 0-9   | clk_core | 1230   | 30 to 162             | 0      |
+-------+----------+--------+-----------------------+--------+
| 10-12 | clk_core | 1229   | 50 to 140             | 1      |
+-------+----------+--------+-----------------------+--------+
| 13    | clk_dn   | 1261   | 12                    | 1      |
+-------+----------+--------+-----------------------+--------+
| 14    | hclk     | 85     | 0                     | 1      |
+-------+----------+--------+-----------------------+--------+
| 15    | clk_up   | 1261   | 52                    | 1      |
+-------+----------+--------+-----------------------+--------+

The 18,594 scan flops of the placed netlist traced as recorded, and all 16
chains shifted the 96 bits as expected (``chains: 16 passed, 0 failed``). The
check takes about 8 s, of which about 4 s is the simulation of 13.7 us.

The same testbench also runs in Verilator from random register values
(``make scan-shift-verilator``). With the kit's models as they are, chains 6,
9, 10 and 12 lost bits there. All four are among the eight core chains that
step from a flop on the ungated core clock to a flop behind one of the core's
clock gates. In zero-delay simulation the gated flop takes its data after its
neighbour has switched, which the clock tree prevents in silicon. The
Verilator run therefore uses a copy of the sequential models, made in the
build folder, that gives ``Q`` and ``QN`` a delay of 10 ps. With it all 16
chains passed. The build takes about 47 minutes on 3 threads and the run
70 s, so the check itself runs in the four-state simulator.

Reset check
~~~~~~~~~~~

The reset check runs the RTL with the kit's cell models, the fakeram models
corrected to overwrite on a write, and the register file model of the
testbench. Every clock runs at its specified period, every input is driven to
a known value from time zero (streams idle, every ``tready`` high, AHB idle,
``test_mode`` and ``scan_en`` low), and all four resets are asserted for
200 ns and released one after another. From the middle of the reset to 2 us
after the last release, every 250 ps, no control output may be X or Z. These
are every output except the data buses: ``fe_tready``, ``eq_tvalid``,
``eq_tlast``, ``eq_tuser``, ``up_rx_tready``, ``up_tx_tvalid``,
``up_tx_tlast``, ``up_tx_tuser``, ``dn_tx_tvalid``, ``dn_tx_tlast``,
``dn_tx_tuser``, ``dn_rx_tready``, ``ahb_hreadyout``, ``ahb_hresp``,
``clk_core_out`` and ``scan_out``. With ``RESET_ARGS=+valid_qualified``,
``tlast`` and ``tuser`` count only while their ``tvalid`` is not low, as the
stream protocol reads them.

+------------------------------------------+------------------+-----------------+
| outputs                                  | every output     | tlast and tuser |
|                                          |                  | under tvalid    |
+==========================================+==================+=================+
| handshakes, AHB response, clk_core_out,  | known            | known           |
| scan_out (10)                            |                  |                 |
+------------------------------------------+------------------+-----------------+
| eq_tlast, eq_tuser, up_tx_tlast,         | X from reset     | known           |
| up_tx_tuser, dn_tx_tlast, dn_tx_tuser    | until the first  |                 |
|                                          | beat             |                 |
+------------------------------------------+------------------+-----------------+
| result                                   | 10 passed,       | 16 passed,      |
|                                          | 6 failed         | 0 failed        |
+------------------------------------------+------------------+-----------------+

The six outputs come from the output registers of ``u_eq_out`` and of the
two chain ports, which have no reset by the rule for datapath flops. They
hold X while ``tvalid`` is low, which the stream protocol allows. The check as
specified therefore fails on the RTL. Either those 27 flops get a reset, or
the check takes the stream rule. The run takes under a second.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

+-------------+-------------------------------------------+-----------------------------------------+
| check       | bad input                                 | result                                  |
+=============+===========================================+=========================================+
| scan shift  | copy of the placed netlist in which the   | trace: chain 5 reaches two scan ends;   |
|             | ``SI`` of flop 602 of chain 5 is moved to | chain 5 has 42 of 96 bits wrong, the    |
|             | the ``SI`` net of flop 601, bypassing it  | other 15 pass                           |
+-------------+-------------------------------------------+-----------------------------------------+
| scan shift  | missing netlist                           | fails before the simulation             |
+-------------+-------------------------------------------+-----------------------------------------+
| reset check | copy of ``deq_async_fifo.sv`` without the | ``up_rx_tready`` and ``dn_rx_tready``   |
|             | reset of the write pointer ``wr_binary``  | X within 8 ns of the last release, in   |
|             |                                           | both readings                           |
+-------------+-------------------------------------------+-----------------------------------------+
| reset check | file list naming a missing file           | the simulator stops with an error       |
+-------------+-------------------------------------------+-----------------------------------------+
