Runs 7 and 8: port buffers and the frozen outline
=================================================

Run 7 took the synthesized netlist of run 1 to GDS in a first trial of the
frozen outline (core 235.0 x 227.0 um, 29,881 um2 of run 6's routed area at
56%), with a buffer at every output port. Its routed area grew to 29,937
um2, which filled 56.1% of the core. The input port buffers that the
electrical check also asks for were still missing.

Run 8 added a buffer at every data input, gated each ``scan_out`` with
``scan_en`` (see the record of the first sign-off run), and sized the core
from run 7's routed area plus the input buffers (about 44 um2): 29,981 um2
at 56%, rounded up to 235.8 x 227.6 um.

+------------------------------+----------------+----------------+
| item                         | run 7          | run 8          |
+==============================+================+================+
| core (um)                    | 235.01 x 227.07| 235.87 x 227.61|
+------------------------------+----------------+----------------+
| port buffers                 | 388 outputs    | 437 inputs,    |
|                              |                | 388 outputs    |
+------------------------------+----------------+----------------+
| routed area, utilization     | 29,937 um2,    | 30,015 um2,    |
|                              | 56.1%          | 55.9%          |
+------------------------------+----------------+----------------+
| func_fast setup, SS          | +74.2 ps       | +32.1 ps       |
+------------------------------+----------------+----------------+
| hold, FF                     | +12.6 ps       | +15.1 ps       |
+------------------------------+----------------+----------------+
| global route over the 25%    | 385 tracks     | 374 tracks     |
| reserve                      |                |                |
+------------------------------+----------------+----------------+
| router markers after fill    | 0              | 0              |
+------------------------------+----------------+----------------+
| clk_core insertion, skew, SS | not measured   | 305.3, 30.4 ps |
+------------------------------+----------------+----------------+
| IR drop (sign-off, power and | not run        | VDD 3.34%,     |
| ir only)                     |                | VSS 2.39%      |
+------------------------------+----------------+----------------+

Timing, in the flow's report of the final stage, is worst over the three
modes at each corner. The slack of run 7 and run 8 differs by the new
placement, not by a trend: the worst path of both is in the MAC array.

The first try of run 7 stopped in stage 6: ``buffer_ports -outputs`` had
also buffered ``clk_core_out``, which the clock tree stage taps from the
tree. The stage now takes the buffer off each clock port again and stops
if one is left.

Run 8 passed the floorplan check on the routed DEF, the clock script in
every mode and corner (clk_core 305 ps and 30 ps at SS, ``clk_core_out``
7.7 ps before the mean), and the gate-level runs on its netlist (24 of 24,
with the testbench and model fixes). Its IR drop showed that the register
file's 147 mV of run 6 came from where the drop analysis placed the macro's
current, not from the grid: in run 8 the register file sits 0.14 um from a
strap, and the worst drops are now in cell rails (23.3 mV on VDD at a cell
next to the alignment buffer).
