First full sign-off run (layout of run 6)
=========================================

The sign-off command ran in full, with 6 cores, on the routed DEF and GDS
of run 6 (240 x 232 um core) and the synthesized netlist of run 1. It took
about 75 minutes. Checks that passed: lock, size, placement, grid, design,
equiv, lvs, bench, coverage, parasitics, slack (72 items, every mode at SS,
TT and FF), corners, macros, routing, rtl, power and mutants.

+-------------+----------------------------------------------------------+
| check       | report lines                                             |
+=============+==========================================================+
| structure   | 14 unread inputs not listed: ahb_hburst[0], ahb_hburst[1]|
|             | ... (fe_tuser[7:2], ahb_htrans[0], ahb_hburst, ahb_hprot)|
+-------------+----------------------------------------------------------+
| crossings   | u_up_port.tx_tuser[5] (clk_up) to scan_out[15]           |
|             | (clk_fast); rd_gray[2] reaches scan_out[13], which is no |
|             | flip-flop; scan_out[14] takes u_regs.cfg_hold with no    |
|             | select                                                   |
+-------------+----------------------------------------------------------+
| electrical  | 50 ports meet logic with no buffer or pad between:       |
|             | ahb_haddr[0] ...                                         |
+-------------+----------------------------------------------------------+
| gatesim     | 0 of 24: "AHB-Lite rules at 0.768 ns: ERROR response     |
|             | outside a data phase"; "clk_core_out at 1.174 ns: low    |
|             | phase of 0.077 ns"                                       |
+-------------+----------------------------------------------------------+
| ir          | drop/VDD 20.98% (147 mV at u_solver.u_store.u_macro);    |
|             | drop/VSS 3.32% (23.2 mV at a cell east of the register   |
|             | file)                                                    |
+-------------+----------------------------------------------------------+
| drc         | M6.W.2 249, M7.W.2 30, V6.S.1-2-3 328, V7.M7.EN.1 41,    |
|             | V1.S.3 27, on 120 of 600 windows                         |
+-------------+----------------------------------------------------------+

Causes and fixes
----------------

- Unread inputs. The specification ignores ``fe_tuser[7:2]``, and the AHB
  slave ignores HBURST, HPROT and HTRANS[0]. They are listed under
  ``[[allow]]`` with that reason.
- Crossings. In the functional modes each ``scan_out`` carried its chain's
  last register, of whatever clock, to a port timed on clk_core. Each scan
  output now leaves through an AND gate with ``scan_en`` and a buffer, so
  it is constant under the functional modes' case analysis.
- Electrical. No port had a buffer of its own. Stage 6 now buffers every
  data port (437 inputs, 388 outputs) and takes the buffer off the clock
  ports again.
- Gate-level runs. All failures lay before the reset had acted: the bench
  judged HRESP at the first hclk edge, before ``rst_ahb_n`` fell, and
  judged clk_core_out while the core reset drove the mux out of a random
  state. The AHB rules now start at the first hclk edge in reset and the
  clock monitor is armed when the first core reset ends. A second run then
  stopped on the register file model's collision check from the all-ones
  start, where both enables start high; that check now starts at the first
  edge with both ports idle.
- IR drop. The drop analysis puts a macro's whole current on one node of
  one supply pin shape. The register file's node lay 2 um along a 0.096 um
  M4 pin from the nearest strap, which alone gives about 60 mV, and the
  current then ran 4 um along a 0.12 um M5 strap to the M8 mesh. The VSS
  figure comes from rail pieces beside the register file that reach an M5
  strap only through long 0.018 um M1 rails (about 70 ohm/um). The grid
  now doubles the rails on M2 and halves the core M5 strap pitch to 5.4 um.
- DRC. The via stacks from the M5 straps to the 1.6 um M8 straps, and from
  the macro M6 straps to the 1.6 um M9 straps, left M6 and M7 landing pads
  1.5 um wide, above the deck's 0.64 um. The M8 and M9 straps are now
  0.576 um wide. The V6 cuts stood 0.078 um apart (0.044 um spacing against
  0.045 um); they now stand 0.08 um apart. V1.S.3 markers lie on signal
  vias that the router placed, and stay open.
