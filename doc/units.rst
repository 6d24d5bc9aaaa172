Lyonnesse-DEQ unit interfaces
=============================

The top level ``lyonnesse_deq`` connects the units below. This note gives the
meaning and timing of the signals between them. The port lists are in the
RTL. All signals are in clk_core unless a clock is named, and every unit in
clk_core resets synchronously from ``core_rst_n``, the core reset released
through ``deq_rst_sync``. Every stream uses ``valid`` and ``ready`` with
AXI4-Stream rules, so an offered beat is held, unchanged, until it moves.

+-------------------+-------------------------------------------------------+
| module            | contents                                              |
+===================+=======================================================+
| deq_core          | ``deq_fe_in``, ``deq_seq``, ``deq_mac_array`` (with   |
|                   | ``deq_cmac``), ``deq_est_store``, ``deq_weight_store``|
+-------------------+-------------------------------------------------------+
| deq_gram_bank     | 9 ``deq_sram_256x64`` and their arbiters              |
+-------------------+-------------------------------------------------------+
| deq_align_buf     | 2 ``deq_sram_256x128`` and the tone counts            |
+-------------------+-------------------------------------------------------+
| deq_chain_adder   | Gram and data adds, inverse return, exponent table,   |
|                   | two ``deq_chain_frame`` checks                        |
+-------------------+-------------------------------------------------------+
| deq_eq_out        | four beats a tone, skid buffer                        |
+-------------------+-------------------------------------------------------+
| deq_solver        | regularized Cholesky and inverse, ``deq_rf_128x64``   |
+-------------------+-------------------------------------------------------+
| deq_chain_port    | receive and transmit ``deq_async_fifo``               |
+-------------------+-------------------------------------------------------+
| deq_regs          | AHB-Lite slave, ``deq_cfg_sync``                      |
+-------------------+-------------------------------------------------------+
| deq_clk_mux       | glitch-free mux, switch control, clock presence       |
+-------------------+-------------------------------------------------------+

Configuration and status
------------------------

``cfg`` (type ``cfg_t``) is the committed configuration in clk_core, from
``deq_cfg_sync`` in ``deq_regs``. It changes only while ``core_idle`` is
high. A core reset sets it to ``CFG_RESET`` until the reload from the
registers arrives. In release 1.1 ``cfg_pending`` is high from the core reset
until that reload, and while a committed copy waits for the core, and the
front-end input holds the next slot mark meanwhile.

+--------------------+------------------+-----------------------------------+
| signal             | from             | meaning                           |
+====================+==================+===================================+
| ``phase``          | ``deq_seq``      | slot phase, ``phase_t``           |
+--------------------+------------------+-----------------------------------+
| ``core_idle``      | ``deq_seq``      | idle phase and ``chain_idle``,    |
|                    |                  | registered                        |
+--------------------+------------------+-----------------------------------+
| ``fe_resync``      | ``deq_fe_in``    | front end dropping beats until    |
|                    |                  | the slot mark                     |
+--------------------+------------------+-----------------------------------+
| ``slot_done``      | ``deq_seq``      | pulse, ``chain_slot_done``        |
|                    |                  | registered once more              |
+--------------------+------------------+-----------------------------------+
| ``framing_event``  | front end, chain | pulse, OR of the two units'       |
|                    | adder            | events                            |
+--------------------+------------------+-----------------------------------+
| ``pivot_event``    | ``deq_solver``   | pulse, a group had a clamped      |
|                    |                  | pivot                             |
+--------------------+------------------+-----------------------------------+
| ``tone_missing_``  | chain adder      | pulse, a tone was sent with the   |
| ``event``          |                  | error mark on either beat         |
+--------------------+------------------+-----------------------------------+
| ``up_link_reset``, | chain ports      | pulse, ``link_reset_event`` of    |
| ``dn_link_reset``  |                  | the port                          |
+--------------------+------------------+-----------------------------------+

``deq_cfg_sync`` copies the status levels to hclk as one word with a toggle
handshake, counts ``slot_done`` into SLOTS, and passes each event pulse by a
four-phase handshake. Pulses that arrive while one is in flight are merged.

Clock mux and registers
-----------------------

+--------------------+-------------+----------------------------------------+
| signal             | clock       | meaning                                |
+====================+=============+========================================+
| ``switch_toggle``  | hclk        | toggles once a request; reset only by  |
|                    |             | the core reset seen in hclk            |
+--------------------+-------------+----------------------------------------+
| ``switch_target``  | hclk        | source of the last request, used only  |
|                    |             | by an assertion in the mux             |
+--------------------+-------------+----------------------------------------+
| ``core_idle``      | clk_core    | synchronized on each side of the mux   |
+--------------------+-------------+----------------------------------------+
| ``clk_source``     | hclk        | accepted source (0 slow, 1 fast)       |
+--------------------+-------------+----------------------------------------+
| ``switch_busy``    | hclk        | a toggle has not yet been answered     |
+--------------------+-------------+----------------------------------------+
| ``fast_present``,  | hclk        | presence flags, from flops             |
| ``slow_present``   |             |                                        |
+--------------------+-------------+----------------------------------------+
| ``switch_done``,   | hclk        | one-cycle answers, raised only while   |
| ``switch_refused`` |             | the mux is busy                        |
+--------------------+-------------+----------------------------------------+

A request reaches the mux only when it names the other source, because the
registers answer a request for the running source themselves.

Gram bank clients
-----------------

Each of the three clients (MAC array, chain adder, solver) has one request
per macro: ``req[b]``, ``we[b]``, ``addr[b]``, ``wdata[b]``. The bank grants
each macro to one client a cycle, by fixed priority (MAC array, chain adder,
solver), and raises ``gnt[b]`` in the same cycle, combinationally. A client
holds a refused request unchanged until it is granted. The bank registers the
granted request before the macro, so a client's request path ends at a
register. For a granted read, ``rvalid[b]`` comes exactly 3 cycles after the
grant. Every client sees the same ``rdata[b]``, valid only with its own
``rvalid[b]``.

``gram_clk_en`` comes from the sequencer. It is high in the pilot and filter
phases, registered from the next phase. Each macro's clock runs while it is
high or while the macro's request register holds a granted access.

Core, alignment buffer and chain adder
--------------------------------------

+--------------------------+---------------+---------------------------------+
| signal                   | direction     | meaning                         |
+==========================+===============+=================================+
| ``partial_*``            | MAC array to  | data partial of one tone, 256   |
|                          | alignment     | bits, beat 0 (layers 0 to 3) in |
|                          | buffer        | [127:0], beat 1 in [255:128]    |
+--------------------------+---------------+---------------------------------+
| ``local_*``              | alignment     | the oldest pending tone, same   |
|                          | buffer to     | layout                          |
|                          | chain adder   |                                 |
+--------------------------+---------------+---------------------------------+
| ``gram_groups_done``     | core to chain | local Gram groups of the slot   |
|                          | adder         | written in the Gram bank (0 to  |
|                          |               | 64)                             |
+--------------------------+---------------+---------------------------------+
| ``inverse_groups_done``  | chain adder   | groups of the slot with their   |
|                          | to core       | inverse in the Gram bank        |
+--------------------------+---------------+---------------------------------+
| ``chain_slot_done``      | chain adder   | one-cycle pulse at the end of   |
|                          | to core       | the slot's data                 |
+--------------------------+---------------+---------------------------------+
| ``chain_idle``           | chain adder   | no slot in progress             |
|                          | to core       |                                 |
+--------------------------+---------------+---------------------------------+

- ``partial_ready`` is low while 256 tones are pending in the alignment
  buffer.
- The alignment buffer reads or holds at most one tone at a time.
  ``local_valid`` rises 4 cycles after the previous tone was taken, when
  another tone is pending. A write wins over a read in the same cycle, and the
  read follows in the next. The chain adder takes a tone (``local_ready``)
  when it sends the tone's beat 1.
- ``gram_groups_done`` counts a group when its last Gram writes are granted,
  and is cleared when the next slot's first estimate beat is taken.
- At a head or middle node ``inverse_groups_done`` counts a returned group
  when the writes of its beat 8 are granted. At a tail or single node it is
  ``solve_groups_done`` one cycle late, forced to 0 in the cycle the chain
  adder starts a slot and in the cycle after.
- ``chain_slot_done`` pulses one cycle after the slot's last beat is loaded
  into the output register (``dn_tx`` or the equalized output).

Chain adder and solver
----------------------

+--------------------------+---------------------------------------------------+
| signal                   | meaning                                           |
+==========================+===================================================+
| ``solver_slot_start``    | one-cycle pulse, one cycle after the chain adder  |
|                          | starts a slot                                     |
+--------------------------+---------------------------------------------------+
| ``sum_groups_done``      | groups of the slot that hold the chain sum (tail) |
|                          | or are complete (single)                          |
+--------------------------+---------------------------------------------------+
| ``solve_groups_done``    | groups the solver has written back                |
+--------------------------+---------------------------------------------------+
| ``inverse_*``            | the solver's inverse packets, 9 beats a group in  |
|                          | the chain format                                  |
+--------------------------+---------------------------------------------------+
| ``exponent_we``,         | one-cycle write of a group's exponent into the    |
| ``exponent_group``,      | chain adder's exponent table, which gives the     |
| ``exponent_value``       | tail's ``eq_tuser`` exponent                      |
+--------------------------+---------------------------------------------------+

At the tail ``sum_groups_done`` counts a group when its last write-backs are
granted. The chain adder passes the inverse packets to ``up_tx`` at the tail
and takes them without sending at a single node.

Chain ports
-----------

``core_rx_*`` and ``core_tx_*`` are the core sides of the receive and
transmit FIFOs, with the chain formats. ``core_rx_*`` leave the receive
output register, and ``core_rx_valid`` is low while the core or the link is
in reset. ``core_tx_ready`` is low while the core is in reset, while the link
is in reset, and until the link side has completed a packet cut by a core
reset and its acknowledge has dropped. ``link_reset_event`` is a one-cycle
pulse in clk_core when the link reset has been seen there.

Equalized output
----------------

``deq_eq_out`` takes one tone a handshake: 256 bits in the alignment layout
and ``in_user`` (the group exponent in [6:0], the error mark in [7]). It takes
the tone (``in_ready``) when the tone's fourth beat enters its output stage,
and sends layers 2b and 2b+1 in beat b.
