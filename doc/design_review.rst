Lyonnesse-DEQ design review
===========================

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second round of cases came later,
also from reading the plan. Each finding below holds a failing case, its
severity, the fix, and the bench run or flow run that covers it. Bench runs
are named by their ``+test=`` value (see the verification plan), and layout
runs by their number in the run table.

First review
------------

+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| id  | failing case                             | severity | fix                                      | covered by                    |
+=====+==========================================+==========+==========================================+===============================+
| R1  | The clock select reached the mux through | high     | Select synchronized straight into the    | bench ``switch``              |
|     | the core's configuration copy, so a      |          | two mux domains; switch only when idle   |                               |
|     | switch to a stopped PLL stopped the only |          | and the target clock is present, else    |                               |
|     | path back, and slow to fast took 6.5     |          | refuse and flag.                         |                               |
|     | slow cycles.                             |          |                                          |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| R2  | A synchronized rst_ahb_n lost the first  | high     | Registers use rst_ahb_n as the fabric    | bench ``ahb``, ``resets``     |
|     | write after release.                     |          | releases it.                             |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| R3  | The front-end and output ports were      | medium   | ``clk_core_out`` on the north edge.      | bench ``switch`` (phases at   |
|     | timed on clk_core, which no pin carried. |          |                                          | ``clk_core_out``)             |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| R4  | The head forwarded the inverse into an   | high     | Head and single node forward nothing     | bench ``head_single``         |
|     | unclocked port and the chain hung.       |          | upstream; unused ports may be unclocked. |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| R5  | A core reset cut a packet on dn_tx.      | medium   | Transmit link side reset only by its     | bench ``resets``              |
|     |                                          |          | link reset; aborted packets completed    |                               |
|     |                                          |          | with error marks.                        |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| R6  | Nine Gram macros and the register file   | high     | Eight Gram macros in the north row, the  | floorplan check; first placed |
|     | did not fit one row.                     |          | ninth paired with the register file.     | run                           |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| R7  | The IR budget left out the macros' clock | medium   | Grid sized on the sign-off figure; idle  | sign-off ``ir``, run 10: VDD  |
|     | power.                                   |          | stores' clocks gated.                    | 0.60%, VSS 0.88%              |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| R8  | The mux in the north band gave 450 to    | medium   | Mux at the sink centroid, SLVT cells.    | clock script, run 12: 298 ps  |
|     | 500 ps of insertion.                     |          |                                          | at SS                         |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| R9  | 56% utilization left no room for hold    | medium   | Outline frozen from the first routed     | floorplan check on the routed |
|     | buffers at the macro inputs.             |          | area.                                    | DEF, run 12: 55.5%            |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| R10 | The alignment buffer, addressed by tone  | medium   | Free-running counts modulo 256; stall    | bench ``deep``                |
|     | in the symbol, overwrote partials at 27  |          | when full; tone bits checked.            |                               |
|     | groups.                                  |          |                                          |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| M1  | The slot budget counted 14 data symbols. | low      | 13 symbols.                              | specification, slot timing    |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| M2  | A rank-4 Gram matrix gives a zero pivot. | low      | Pivot floor with an event bit; accuracy  | bench ``singular``; model     |
|     |                                          |          | reported by the model.                   | accuracy table                |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| M3  | fakeram drives X without ``ce_in``.      | low      | Read data registered the cycle after the | sign-off ``gatesim``, run 12  |
|     |                                          |          | read.                                    |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| M4  | A 14 um macro spacing rule came from     | low      | Dropped.                                 | sign-off ``placement``, run 12|
|     | another kit.                             |          |                                          |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| M5  | An ICG with its test pin held at 1 passes| low      | The shift constraints force the mux by   | early sign-off in ``shift``   |
|     | no edge in the timer.                    |          | case analysis on a cell the timer        |                               |
|     |                                          |          | follows.                                 |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| M6  | The output needs the group exponent.     | low      | Exponent in ``eq_tuser``.                | bench ``workload`` (tail)     |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+

Second review
-------------

+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| id  | failing case                             | severity | fix                                      | covered by                    |
+=====+==========================================+==========+==========================================+===============================+
| N1  | ``clk_core_out`` was not bounded against | high     | ``clk_core_out`` is a balanced leaf of   | clock script, run 12: +1.1 ps |
|     | the mean core arrival, so the front-end  |          | the clk_core tree with a stated load,    |                               |
|     | and output ports could sign off clean    |          | held within 80 ps of the mean arrival.   |                               |
|     | and fail at the sink by 200 ps.          |          |                                          |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| N2  | An AHB reset cleared the select register | high     | The mux holds its source and changes     | bench ``switch``              |
|     | and moved a running fast carrier to      |          | only on a software request; clearing the |                               |
|     | clk_slow at the next idle gap.           |          | register is no request.                  |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| N3  | After a core reset in a data symbol, the | high     | The slot mark in ``fe_tuser[1]``; after  | bench ``resets``              |
|     | front end held data beats that queued    |          | a core reset the front end discards      |                               |
|     | the next estimates, and the chain hung.  |          | beats until it.                          |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| N4  | Chain beats lost in a link reset left    | high     | Missing tones are sent as local partials | bench ``resets``              |
|     | local partials that never matched.       |          | with the error mark, so counts downstream|                               |
|     |                                          |          | stay complete.                           |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| N5  | A core reset moved one pointer of a      | high     | Both transmit pointers reset only by the | bench ``resets``              |
|     | transmit FIFO, so old beats were resent. |          | link reset; a core reset only stops      |                               |
|     |                                          |          | writes; the beats already queued are     |                               |
|     |                                          |          | sent once, then a started packet is      |                               |
|     |                                          |          | completed with error marks.              |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+

Review of release 1.1
---------------------

Release 1.1 changes the chain protocol (specification, section Chain
recovery), so its plan was reviewed in the same way: by reviewers who had no
part in it, given only the requirements and the plan, working cases through
it (a cut on each beat number, a reset at each step, two events in one slot,
a 16-node chain, the slow mode). It took three rounds, each on the plan as
fixed after the round before.

- The first plan numbered the packets, kept the tail's sums, and let the
  sending side of a link reset send groups again.
- The second plan let any receiver of a cut ask for a resend on the reverse
  stream, and sent numbered restart beats after a core reset.
- The third plan, which stands, dropped both. It keeps release 1.0's rule that
  a retry is the next packet of the same group, now checked by slot and group
  number, marks every group that misses a contribution, and bounds every wait
  with a wait limit.

The findings of the second round showed that resends and restart beats
brought more hangs and lost marks than they removed (E12 to E17), so the
fixes of the first round that rested on them were replaced by the third
plan's rules. The last column names the ECO bench's runs (verification plan)
or the release 1.1 unit-bench cases of the RTL patch.

+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| id  | failing case                             | severity | fix                                      | covered by                    |
+=====+==========================================+==========+==========================================+===============================+
| E1  | A link reset after the last Gram group   | high     | Every wait for a neighbour has a wait    | ``wait_limit``                |
|     | had left lost it, no later packet came,  |          | limit; at the limit the node gives up    |                               |
|     | and the chain hung.                      |          | that stream for the slot, marked.        |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E2  | A group sent alone with the mark, then   | high     | No node resends by itself; a marked Gram | ``case:cut_middle``           |
|     | lost and resent from stored sums, lost   |          | packet carries the mark on every beat,   |                               |
|     | the mark.                                |          | and the tail flags any marked beat that  |                               |
|     |                                          |          | it sums.                                 |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E3  | A restart beat held in a receive FIFO    | high     | No restart beats. Stale packets are      | ``case:reset_downstream``     |
|     | until the next slot flagged that slot.   |          | dropped by slot number.                  |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E4  | With the slot number tied, an upstream   | high     | A slot number out of sequence raises     | unit bench core (slot runs)   |
|     | reset before its first Gram packet       |          | FRAMING, and the node marks every beat   |                               |
|     | paired two slots, unmarked.              |          | of that slot.                            |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E5  | A core reset of 8 slots or more, or a    | high     | A running slot count modulo 16; nodes    | specification                 |
|     | slot index that wraps at 20, made a      |          | stay within 7 slots, bounded by the      |                               |
|     | later slot look earlier.                 |          | front ends' buffers.                     |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E6  | Gram and inverse resends across one link | high     | No resends.                              | specification                 |
|     | could wait on each other.                |          |                                          |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E7  | The inverse resend window missed beats   | high     | No resends; a cut inverse not sent again | ``case:cut_head_inverse``     |
|     | and could resend a half-written group.   |          | within the retry window is flagged.      |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E8  | After a restart, the neighbours kept     | medium   | Stale packets are dropped by slot        | ``case:reset_solve``          |
|     | sending into the restarted node and      |          | number once the node starts its next     |                               |
|     | stalled.                                 |          | slot; the stall is bounded by that.      |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E9  | An AHB reset and then a core reset bring | medium   | The AHB reset leaves the committed copy  | unit bench infra (registers)  |
|     | the node back with the reset values (a   |          | valid for reloads; the front end waits   |                               |
|     | head as a middle node, wrong GROUPS),    |          | for the reload after a core reset.       |                               |
|     | and partials were added unmarked or the  |          |                                          |                               |
|     | chain hung.                              |          |                                          |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E10 | The interface specification lacked the   | medium   | Added, with WAIT_LIMIT; the ID reads     | ``ahb``                       |
|     | slot number, the new events and an ID    |          | 0x4C44_5111.                             |                               |
|     | that tells the releases apart.           |          |                                          |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E11 | Wording: seven lanes for three.          | low      | Corrected.                               | specification                 |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E12 | Packets in flight reached the receiver   | high     | No requests; a retry is the next packet  | ``case:cut_tail``             |
|     | before its resend request reached the    |          | of the group, within the retry window.   |                               |
|     | sender, so every requested group was     |          |                                          |                               |
|     | lost.                                    |          |                                          |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E13 | Abort beats set the mark of a group that | high     | Abort beats and dropped beats set no     | ``case:cut_middle``           |
|     | was recovered exactly.                   |          | mark or flag.                            |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E14 | A node that came back in a later slot    | high     | Stale packets dropped by slot number;    | ``wait_limit``                |
|     | than its upstream expected dropped the   |          | the upstream gives up at the wait limit. |                               |
|     | upstream's packets, and both waited.     |          |                                          |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E15 | A restart beat's valid bit, cleared by   | high     | No restart beats.                        | specification                 |
|     | link resets, made the restart do nothing |          |                                          |                               |
|     | and the chain hang.                      |          |                                          |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E16 | A restart beat lost in a link reset was  | high     | No restart beats; the wait limit ends    | ``wait_limit``                |
|     | never replaced.                          |          | every wait.                              |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E17 | An inverse resent from a Gram bank that  | high     | No resends.                              | specification                 |
|     | already held the next slot's sums went   |          |                                          |                               |
|     | out unflagged.                           |          |                                          |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E18 | A downstream core reset between slots    | medium   | Kept: the beats are lost with the        | ``own_resets``                |
|     | lost the next slot's beats in its        |          | receive FIFO and their groups are sent   |                               |
|     | receive FIFO.                            |          | alone and flagged. Stated.               |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E19 | Tones lost in a link reset were not      | medium   | Stated: tones are sent alone with the    | ``own_resets``                |
|     | resent, and the FIFO's behaviour during  |          | mark, and the transmit FIFO refuses core |                               |
|     | its link reset was unstated.             |          | writes during its link reset.            |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E20 | The wait limit fired falsely in the slot | high     | The inverse counter starts only when the | ``wait_limit``                |
|     | after a reset, because the inverse wait  |          | node's own Gram step has ended, counters |                               |
|     | began before the node's Gram step ended, |          | stop while the node's output is held,    |                               |
|     | and delays chain up.                     |          | and the limit's reset value is 2^21.     |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E21 | A retry after a framing break was        | high     | A well-formed beat 0 in an open packet   | unit bench chain (restarts)   |
|     | dropped with the break.                  |          | cuts it and starts a new packet.         |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E22 | The late slot mark case: the chain adder | medium   | The chain adder starts as in release     | specification                 |
|     | could miss an edge-triggered slot start. |          | 1.0, on a level condition.               |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E23 | The resume count had no rules for a cut  | medium   | It never decreases, counts held writes,  | unit bench chain (retry cases)|
|     | of the retry, held writes and clearing.  |          | and is cleared when the group is         |                               |
|     |                                          |          | settled or a slot starts.                |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E24 | A cut of the slot's last group without a | medium   | A retry window of 4,096 cycles after a   | unit bench chain (window)     |
|     | retry waited for the whole wait limit.   |          | cut.                                     |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E25 | "Taken" was undefined for counters and   | medium   | Defined as consumed, used or dropped.    | specification                 |
|     | for the slot of data tones.              |          |                                          |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E26 | Idle nodes dropped inverses of their own | medium   | Idle: packets of a slot not later than   | unit bench chain (first slot) |
|     | next slot.                               |          | the last one run are dropped, others     |                               |
|     |                                          |          | wait.                                    |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E27 | A marked Gram or data beat whose data is | low      | Not changed: the output stays marked and | specification                 |
|     | zero reads as an abort beat, which cuts  |          | only the group's exactness is lost. A    |                               |
|     | the packet.                              |          | code of its own would change the link    |                               |
|     |                                          |          | side of both chain ports.                |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E28 | Wait limits count cycles, so in mixed    | low      | Not changed: the cause stays marked, and | specification                 |
|     | modes a downstream limit can fire first  |          | WAIT_LIMIT with GROUP_INCOMPLETE tells   |                               |
|     | and hide the cause.                      |          | the streams apart only roughly.          |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+
| E29 | Slow mode with 64 groups and 13 symbols  | low      | Stated: the margin holds within the slow | specification                 |
|     | overruns the slot and the margin.        |          | mode's range of 26 groups.               |                               |
+-----+------------------------------------------+----------+------------------------------------------+-------------------------------+

The reviewers also worked these cases and found no fault in the plan that
stands: Gram cuts on beats 1, 9 and 17 with a retry at the tail and at a
middle node (a cut of the retried packet and cuts on two links of one packet
included), cuts without a retry that are not of the last group, inverse cuts
on beats 1, 4 and 8 with and without a retry, the header lane in the
saturating add, inverse beats against abort beats, marks of groups flagged at
another node reaching every tone, repeated Gram groups in the data step, link
resets in the data step (at most 9 tones, so the tone number still aligns),
upstream resets in the data step or between slots, tail and middle resets in
the solve and the inverse return (with about 130 us of margin to the next
slot), the Gram bank hazards, and the slot-number wrap within 7 slots.
