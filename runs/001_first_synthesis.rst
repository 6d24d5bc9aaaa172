Run 1: first synthesis
======================

The first synthesis of the full RTL ran at the ASAP7 SS corner with LVT,
RVT and SLVT cells, 8 threads, against the func_fast constraints, with
``MAC_COLUMNS`` at 4. The sign-off command counts 86,738 logic cells
(``logic_cells``, buffers and ties aside) and 86,980 synthesized cells in
all, against about 50,000 in the plan. The unit counts below come from the
synthesis step of the flow (``make synth``, cells per unit report), on the
RTL of the commit that adds this record.

+--------------------------+--------+-----------+
| unit                     | cells  | registers |
+==========================+========+===========+
| u_core.u_mac_array       | 27,989 | 5,645     |
+--------------------------+--------+-----------+
| u_core.u_fe_in           | 798    | 241       |
+--------------------------+--------+-----------+
| u_core.u_est_store       | 204    | 192       |
+--------------------------+--------+-----------+
| u_core.u_weight_store    | 205    | 192       |
+--------------------------+--------+-----------+
| u_core.u_seq             | 76     | 18        |
+--------------------------+--------+-----------+
| u_core, between units    | 666    | 0         |
+--------------------------+--------+-----------+
| u_solver                 | 17,982 | 2,848     |
+--------------------------+--------+-----------+
| u_chain_adder            | 9,198  | 1,934     |
+--------------------------+--------+-----------+
| u_up_port                | 8,614  | 2,558     |
+--------------------------+--------+-----------+
| u_dn_port                | 8,602  | 2,558     |
+--------------------------+--------+-----------+
| u_gram_bank              | 5,935  | 1,323     |
+--------------------------+--------+-----------+
| u_align_buf              | 1,728  | 800       |
+--------------------------+--------+-----------+
| u_regs                   | 1,265  | 415       |
+--------------------------+--------+-----------+
| u_eq_out                 | 581    | 150       |
+--------------------------+--------+-----------+
| u_clk_mux                | 196    | 70        |
+--------------------------+--------+-----------+
| u_core_rst_sync          | 6      | 2         |
+--------------------------+--------+-----------+
| top level, outside units | 2,693  | 0         |
+--------------------------+--------+-----------+
| total                    | 86,738 | 18,946    |
+--------------------------+--------+-----------+

The very first netlist, before the solver's multiplier was reworked,
counted 87,633 cells with a solver of 19,171; its worst slack before any
repair was -104 ps, on the solver's multipliers and the MAC columns'
product stage.

Choice of MAC_COLUMNS
---------------------

One column costs about 3,400 cells here, so 3 columns would come nearest
50,000 (about 83,300), but a tone would then take 12 cycles, which misses
the requirement of one tone every 8 core cycles and the bench goal of 8.0.
Five and six columns add cells and give no faster tone. We keep
``MAC_COLUMNS`` at 4.

Why the block is large
----------------------

- The MAC array keeps the estimates or weights of the current and the next
  group and the inverse of a group in registers, about 2,400 flops, and its
  operand selects and the write path to the nine Gram macros add about
  7,000 multiplexers. Each column is about 3,400 cells against a plan of
  2,500.
- The solver works with 32-bit components, an 18-bit complex multiplier,
  an inverse square root and 51-bit alignment shifters.
- Each chain port holds two FIFOs of 8 words of 137 bits in flops.
- An ASAP7 register costs about three cells (the flop, an inverter after
  its QN output and a hold multiplexer).

Two attempts to shrink the MAC array (a three-multiplier column with a
carry-save accumulator, and fewer operand rows) came out larger and were
not kept. The solver's three-multiplier product and split stages saved 7%.

What was not run: timing of the netlist with wires; that is in the
placement records.
