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
