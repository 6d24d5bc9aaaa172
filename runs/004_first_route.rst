Run 6: first routed pass
========================

The placed database of run 5, with the clk_fast and clk_slow pins moved to
the free tracks right above the clock mux box, went through clock tree
synthesis, timing repair, global and detailed routing and the final stage,
with 8 threads. Timing below is the flow's own, with every mode at SS and
FF loaded together and extracted wires after routing. Of the sign-off
command, only the slack and clocks checks have run on this layout.

+------------------+--------+------------------------------------------+
| stage            | time   | result                                   |
+==================+========+==========================================+
| clock trees      | 29 s   | SLVT trees, macros on the register tree  |
+------------------+--------+------------------------------------------+
| repair after the | 172 s  | setup and hold over 3 modes x 2 corners  |
| tree             |        |                                          |
+------------------+--------+------------------------------------------+
| global route     | 145 s  | 270 tracks over the 25% reserve on 262   |
|                  |        | gcell edges, none over full capacity,    |
|                  |        | between the Gram row and solver pair     |
+------------------+--------+------------------------------------------+
| detailed route   | 133 s  | 0 violations, 0 antenna violations       |
+------------------+--------+------------------------------------------+
| final            | 75 s   | DEF, ODB, netlist; GDS by KLayout        |
+------------------+--------+------------------------------------------+

Clock measurement (own script, every mode, SS and FF, flops and macro
clock pins), after the tree's repair:

+----------+--------+-----------+--------+-------------------------+
| clock    | corner | insertion | skew   | limit                   |
+==========+========+===========+========+=========================+
| clk_core | SS     | 337 ps    | 27 ps  | 400 / 80                |
+----------+--------+-----------+--------+-------------------------+
| clk_core | FF     | 229 ps    | 34 ps  | 400 / 80                |
+----------+--------+-----------+--------+-------------------------+
| clk_up   | SS     | 210 ps    | 9 ps   | 350 / 80                |
+----------+--------+-----------+--------+-------------------------+
| clk_dn   | SS     | 202 ps    | 6 ps   | 350 / 80                |
+----------+--------+-----------+--------+-------------------------+
| hclk     | SS     | 155 ps    | 8 ps   | 350 / 80                |
+----------+--------+-----------+--------+-------------------------+

``clk_core_out`` leaves its pin 13 ps (SS) and 15 ps (FF) after the mean
arrival at the core's registers, against 80 ps. The figures are the same in
func_fast, func_slow and shift, because the tree is one.

Timing at the final stage (worst of the modes' scenes):

+-----------+--------------+--------------+--------------+
| mode      | setup, SS    | setup, FF    | hold, SS/FF  |
+===========+==============+==============+==============+
| func_fast | +33.5 ps     | +293 ps      | +35.8/+15.1  |
+-----------+--------------+--------------+--------------+
| func_slow | +315 ps      | +800 ps      | +35.8/+15.1  |
+-----------+--------------+--------------+--------------+
| shift     | +3,553 ps    | +4,276 ps    | +35.8/+15.1  |
+-----------+--------------+--------------+--------------+

Design area 29,881 um2, 54% of the 240 x 232 um core.

On the final database with extracted wires the clock script gives
clk_core 293 ps and 26 ps of skew at SS (188 ps and 25 ps at FF), clk_up,
clk_dn and hclk at most 174 ps with at most 18 ps of skew, and clk_core_out
6 ps (SS) and 4 ps (FF) ahead of the mean arrival.

The sign-off command's slack and clocks checks (``--only slack,clocks`` on
``final.def``) pass: 72 of 72 and 42 of 42 items, setup +44.7 ps at SS, hold
+14.4 ps at FF and +22.8 ps at TT, clock slew 35 ps at TT, port skew 14 ps.
The run took 152 minutes with 2 jobs.

What was not run: the sign-off command's other checks (crossings,
gate-level runs, equivalence, electrical, routing, power, IR drop, DRC and
LVS). The repair reports 247 output ports without a buffer, which the
electrical check will judge. No metal fill has been added. The floorplan
check fails utilization on the final DEF (94%) because it counts filler
cells; it passes on the placed DEF.
