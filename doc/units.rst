Lyonnesse-DEQ unit interfaces
=============================

The top level ``lyonnesse_deq`` connects the units below. This note gives the
meaning and timing of the signals between them; the port lists are in the
RTL. All signals are in clk_core unless a clock is named. Every stream uses
``valid`` and ``ready`` with AXI4-Stream rules: an offered beat is held,
unchanged, until it moves.

+-------------------+-------------------------------------------------------+
| module            | contents                                              |
+===================+=======================================================+
| deq_core          | ``deq_fe_in``, ``deq_seq``, ``deq_mac_array`` (with   |
|                   | ``deq_cmac``), ``deq_est_store``, ``deq_weight_store``|
+-------------------+-------------------------------------------------------+
| deq_gram_bank     | 9 ``deq_sram_256x64`` and their arbiter               |
+-------------------+-------------------------------------------------------+
| deq_align_buf     | 2 ``deq_sram_256x128`` and the tone counts            |
+-------------------+-------------------------------------------------------+
| deq_chain_adder   | Gram and data adds, inverse return, exponent table    |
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

Configuration
-------------

``cfg`` (type ``cfg_t``) is the committed configuration in clk_core, from
``deq_regs``. It changes only while ``core_idle`` is high, and after a core
reset it is reloaded from the committed copy in the registers; until then it
holds ``CFG_RESET``.

Gram bank clients
-----------------

Each of the three clients (MAC array, chain adder, solver) has one request
per macro: ``req[b]``, ``we[b]``, ``addr[b]``, ``wdata[b]``. The bank grants
each macro to one client a cycle, by fixed priority (MAC array, chain adder,
solver), and raises ``gnt[b]`` in the same cycle, combinationally. A client
holds a refused request until it is granted. For a granted read, ``rvalid[b]``
and ``rdata[b]`` come exactly 3 cycles after the grant. The bank registers
the granted request before the macro, so a client's request path ends at a
register.

Core to chain adder
-------------------

- ``partial_*``: the MAC array's data partial of one tone, 256 bits, beat 0
  (layers 0 to 3) in [127:0] and beat 1 in [255:128], into the alignment
  buffer. ``partial_ready`` is low while 256 tones are pending.
- ``local_*``: the alignment buffer's oldest pending tone, same layout,
  prefetched into a register so that ``local_valid`` is high as soon as a tone
  is pending and the read has returned.
- ``gram_groups_done``: how many local Gram groups of the current slot are
  complete in the Gram bank (0 to 64). Cleared when the next slot's first
  estimate beat is taken.
- ``inverse_groups_done`` (chain adder to core): how many groups of the
  current slot have their inverse in the Gram bank (returned at head and
  middle, solved at tail and single). The core starts the filter step when it
  equals ``cfg.groups``. Cleared when the chain adder starts the next slot's
  Gram step.
- ``chain_slot_done``: a one-cycle pulse when the chain adder has sent the
  last data tone of a slot. ``chain_idle`` is high while the chain adder has
  no slot in progress.
- ``gram_clk_en``: the Gram bank's clock enable, high in the pilot and filter
  steps, and whenever a Gram or inverse packet is in progress at the chain
  adder.

Chain adder to solver
---------------------

- ``solver_slot_start``: one-cycle pulse when the chain adder starts a slot's
  Gram step.
- ``sum_groups_done``: at tail and single, how many groups of the current
  slot hold the chain sum in the Gram bank.
- ``solve_groups_done``: how many groups the solver has written back.
- ``inverse_*``: the solver's inverse packets (9 beats a group, formats of
  the specification), offered only at the tail; the chain adder passes them to
  ``up_tx``.
- ``exponent_we``, ``exponent_group``, ``exponent_value``: the solver writes
  each group's exponent into the chain adder's exponent table, which the tail
  uses for ``eq_tuser``.

Chain ports
-----------

``core_rx_*`` and ``core_tx_*`` are the core sides of the receive and
transmit FIFOs, with the chain formats. ``core_tx_ready`` is low while the
core side is in reset, while the link is in reset, and while the link side
completes an aborted packet. ``link_reset_event`` is a one-cycle pulse in
clk_core when the link reset has been seen there. The registers receive it,
with the other event pulses of the core, through ``deq_cfg_sync``.

Equalized output
----------------

``deq_eq_out`` takes one tone a handshake: 256 bits in the alignment layout
and ``in_user`` (the group exponent in [6:0], the error mark in [7]). It sends
four beats, layers 2b and 2b+1 in beat b.
