Lyonnesse-DEQ runs
==================

One row a run that decided something. Slacks are in ps at SS with the
uncertainties and 5% OCV of the constraints, against ideal clocks up to
placement. Area is the design area (cells and macros) reported by the
placer; utilization is that area over the core.

+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| run | stage reached        | mode        | WNS    | TNS   | hold   | overflow | DRC | area (um2)     | record                   |
+=====+======================+=============+========+=======+========+==========+=====+================+==========================+
| 1   | synthesis            | func_fast   | -105   | -26903| n/a    | n/a      | n/a | 27,332 (cells) | first synthesis          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 2   | placement, 205 x 198 | func_fast   | -11    | n/a   | -31    | n/a      | n/a | 72.9% util.    | first placement          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 3   | placement, 240 x 232 | func_fast   | -133   | -451  | +12    | n/a      | n/a | 29,565, 53%    | placement repair         |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 4   | placement, 240 x 232 | func_fast   | -65    | -68   | +16    | n/a      | n/a | 29,584, 53%    | placement repair         |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 5   | placement, 240 x 232 | func_fast   | 0      | 0     | +15    | n/a      | n/a | 29,619, 53%    | placement repair         |
|     |                      | func_slow   | 0      | 0     | +15    |          |     |                |                          |
|     |                      | shift       | 0      | 0     | +16    |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 6   | final (routed), 240  | func_fast   | +33.5  | 0     | +15.1  | 270      | 0   | 29,881, 54%    | first routed pass        |
|     | x 232                | func_slow   | +315   | 0     | +15.1  | tracks   |     |                |                          |
|     |                      | shift       | +3,553 | 0     | +15.1  | at GR    |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 7   | final (routed), 235  | func_fast   | +74.2  | 0     | +12.6  | 385      | 0   | 29,937, 56.1%  | outline and ports        |
|     | x 227, output        |             |        |       |        |          |     |                |                          |
|     | buffers              |             |        |       |        |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 8   | final (routed),      | func_fast   | +32.1  | 0     | +15.1  | 374      | 0   | 30,015, 55.9%  | outline and ports        |
|     | 235.8 x 227.6, all   | func_slow   | +570   | 0     | +15.1  |          |     |                |                          |
|     | port buffers         | shift       | +3,532 | 0     | +15.1  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 9   | final (routed),      | func_fast   | +29.6  | 0     | +14.0  | 534      | 0   | 30,098, 56.1%  | power grid               |
|     | 235.8 x 227.6, new   | func_slow   | +597   | 0     | +14.0  |          |     |                |                          |
|     | grid                 | shift       | +3,589 | 0     | +14.0  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 10  | final (routed),      | func_fast   | +22.5  | 0     | +12.1  | 525      | 0   | 29,985, 55.5%  | power grid; full         |
|     | 236.6 x 228.4,       | func_slow   | +462   | 0     | +12.1  |          |     |                | sign-off runs            |
|     | frozen outline       | shift       | +3,501 | 0     | +12.1  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 11  | final (routed),      | func_fast   | +16.9  | 0     | +14.3  | 580      | 0   | 30,008, 55.5%  | full sign-off runs       |
|     | port buffers kept    | func_slow   | +409   | 0     | +14.3  |          |     |                |                          |
|     |                      | shift       | +3,592 | 0     | +14.3  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 12  | final (routed), 14   | func_fast   | +12.8  | 0     | +11.2  | 478      | 0   | 30,011, 55.5%  | full sign-off runs       |
|     | more port buffers,   | func_slow   | +407   | 0     | +11.2  |          |     |                |                          |
|     | port nets kept       | shift       | +3,526 | 0     | +11.2  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 13  | final (routed),      | func_fast   | +21.5  | 0     | +12.6  | 565      | 0   | 30,050, 55.6%  | full sign-off runs       |
|     | scan-out buffers by  | func_slow   | +475   | 0     | +12.6  |          |     |                |                          |
|     | their pins           | shift       | +3,445 | 0     | +12.6  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 14  | global route         | func_fast   | +35.8  | 0     | +15.0  | 596      |     |                | congestion: a wider gap  |
|     | (stopped), gap 16    |             |        |       |        |          |     |                | alone does not help      |
|     | um, port buffers at  |             |        |       |        |          |     |                |                          |
|     | their pins           |             |        |       |        |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 15  | final (routed), gap  | func_fast   | +34.0  | 0     | +11.8  | 537      | 0   | 30,087, 55.7%  | placer aims at routing's |
|     | 10 um, placer given  | func_slow   | +502   | 0     | +11.8  |          |     |                | reserve (kept); port     |
|     | routing's reserve    | shift       | +3,514 | 0     | +11.8  |          |     |                | buffers within 3.9 um    |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 16  | final (routed), gap  | func_fast   | +32.9  | 0     | +11.1  | 156      | 0   | 30,017, 55.5%  | congestion: the gap kept |
|     | 16 um kept for wires | func_slow   | +525   | 0     | +11.1  |          |     |                | for wires                |
|     |                      | shift       | +3,279 | 0     | +11.1  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 17  | final (routed), and  | func_fast   | +29.7  | 0     | +10.5  | 103      | 0   | 29,982, 55.5%  | final layout settings;   |
|     | its west mouth clear | func_slow   | +404   | 0     | +10.5  |          |     |                | sign-off slack and       |
|     |                      | shift       | +3,389 | 0     | +10.5  |          |     |                | electrical pass          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 18  | global route, and a  | func_fast   | +23.2  | 0     | +15.0  | 124      |     |                | not kept                 |
|     | strip along the      |             |        |       |        |          |     |                |                          |
|     | ninth Gram macro     |             |        |       |        |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 19  | final (routed), run  | func_fast   | +28.7  | 0     | +10.3  | 70       | 0   | 30,045, 55.6%  | release sign-off runs:   |
|     | 17's settings, scan  | func_slow   | +571.5 | 0     | +10.3  |          |     |                | sign-off fails           |
|     | ports timed per chain| shift       | +3,411 | 0     | +10.3  |          |     |                | electrical on scan_en's  |
|     | clock                |             |        |       |        |          |     |                | tree slew                |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 20  | global route, solver | func_fast   | +64.4  | 0     | +15.0  | 72       |     |                | congestion: not kept     |
|     | pair turned          |             |        |       |        |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 21  | global route, solver | func_fast   | +18.7  | 0     | +15.0  | 142      |     |                | congestion: not kept     |
|     | pair back to back    |             |        |       |        |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 22  | final (routed),      | func_fast   | +28.5  | 0     | +14.5  | 70       | 0   |                | release sign-off runs:   |
|     | stages 9 to 11 on run| func_slow   | +568.6 | 0     | +14.5  |          |     |                | electrical and slack     |
|     | 19's tree, scan_en   | shift       | +3,393 | 0     | +14.5  |          |     |                | pass                     |
|     | tree repaired        |             |        |       |        |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 23  | final (routed), the  | func_fast   | +28.5  | 0     | +14.5  | 70       | 0   | 30,060, 55.6%  | release sign-off runs    |
|     | release              | func_slow   | +568.6 | 0     | +14.5  |          |     |                |                          |
|     |                      | shift       | +3,393 | 0     | +14.5  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 24  | final (routed),      | func_fast   | +28.5  | 0     | +14.5  | 70       | 0   | 30,060, 55.6%  | release sign-off runs    |
|     | make signoff at      | func_slow   | +568.6 | 0     | +14.5  |          |     |                |                          |
|     | de8d01c              | shift       | +3,393 | 0     | +14.5  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 25  | final (routed), the  | func_fast   | +28.5  | 0     | +14.5  | 70       | 0   | 30,060, 55.6%  | release sign-off runs    |
|     | release: make signoff| func_slow   | +568.6 | 0     | +14.5  |          |     |                |                          |
|     | at 23d22b1           | shift       | +3,393 | 0     | +14.5  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 26  | ECO stages on a test | func_fast   | +28.5  | 0     | +14.7  | n/a      | 0   | 292 cells      | release 1.1 ECO          |
|     | change of 3 lines    |             |        |       |        |          |     | added          |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 27  | ECO, detailed route  | n/a         | n/a    | n/a   | n/a    | 25,181   | n/a | 11,143 cells   | release 1.1 ECO          |
|     | stopped              |             |        |       |        | (incr.)  |     | added          |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 28  | ECO, routed, repair  | func_fast   | -1,638 | n/a   | n/a    | 6,143    | 0   | new cells      | release 1.1 ECO          |
|     | stopped              |             |        |       |        | (incr.)  |     | spread         |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 29  | ECO, global route,   | func_fast   | -178.9 | -10513| -71.8  | n/a      | n/a | repair on      | release 1.1 ECO          |
|     | stopped by the gate  |             |        |       |        |          |     | placement      |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 30  | ECO, committed       | func_fast   | +3.3   | 0     | +14.9  | 426      | 3180| 13,497 new     | release 1.1 ECO          |
|     | patches, detailed    |             | (GR)   |       | (GR)   | (full GR)|     | cells          |                          |
|     | route not converged  |             |        |       |        |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 31  | ECO, box rerouted,   | func_fast   | -4.9   | n/a   | n/a    | n/a      | 0   | 13,497 new     | release 1.1 ECO          |
|     | lost in a shutdown   |             | (GR)   |       |        |          |     | cells          |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 32  | ECO, routed; change  | func_fast   | +21.4  | 0     | +12.7  | n/a      | 0   | 30,554, 56.5%  | release 1.1 ECO          |
|     | list missed 246      | func_slow   | +533.0 | 0     | +12.7  |          |     |                |                          |
|     | endpoints            | shift       | +3,346 | 0     | +12.7  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 33  | ECO, proved change   | func_fast   | +4.1   | 0     | +11.8  | 2,571    | 1090| 14,867 new     | release 1.1 ECO          |
|     | list, detailed route |             | (GR)   |       | (GR)   | (incr.)  |     | cells          |                          |
|     | not converged        |             |        |       |        |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 34  | ECO, new cells       | func_fast   | +19.4  | 0     | +14.0  | 2,052    | 0   | 30,461, 56.4%  | release 1.1 ECO          |
|     | padded, routed       | func_slow   | +533.2 | 0     | +14.0  | (incr.)  |     |                |                          |
|     |                      | shift       | +3,314 | 0     | +14.0  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 35  | ECO, new registers   | func_fast   | +29.0  | 0     | +10.9  | 2,567    | 0   | 30,445, 56.3%  | release 1.1 ECO          |
|     | on nearest leaves,   | func_slow   | +546.7 | 0     | +10.9  | (incr.)  |     |                |                          |
|     | the release 1.1      | shift       | +3,370 | 0     | +10.9  |          |     |                |                          |
|     | layout               |             |        |       |        |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 36  | ECO route trial, no  | func_fast   | -3.7   | -3.7  | +15.0  | 4,417    | 4434| 23,763 nets    | release 1.1 ECO          |
|     | old wires taken out  |             | (GR)   |       | (GR)   | (incr.)  |     | taken out      |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 37  | ECO route trial,     | func_fast   | +19.7  | 0     | +14.9  | 3,960    | 896 | 23,763 nets    | release 1.1 ECO          |
|     | global route passes, |             | (GR)   |       | (GR)   | (incr.)  |     | and 3,289 in   |                          |
|     | three route rounds   |             |        |       |        |          |     | rounds         |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 38  | ECO route trial, box | func_fast   | +19.0  | 0     | +15.0  | 4,184    | 3364| 4,689 old      | release 1.1 ECO          |
|     | of 0.5% tiles        |             | (GR)   |       | (GR)   | (incr.)  |     | wires          |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 39  | ECO route trial, box | func_fast   | +5.8   | 0     | +15.0  | 3,974    | 1278| 2,643 old      | release 1.1 ECO          |
|     | of 2% tiles          |             | (GR)   |       | (GR)   | (incr.)  |     | wires          |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 40  | ECO, new registers   | func_fast   | +28.7  | 0     | +13.7  | 7,780    | 0   | 30,467, 56.4%  | release 1.1 ECO          |
|     | in the scan chains,  | func_slow   | +525.7 | 0     | +13.7  | (incr.)  |     |                |                          |
|     | the release 1.1      | shift       | +3,346 | 0     | +13.7  |          |     |                |                          |
|     | layout               |             |        |       |        |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 41  | ECO again in one     | func_fast   | +28.7  | 0     | +13.7  | 7,780    | 0   | 30,467, 56.4%  | release 1.1 ECO          |
|     | make signoff, bench  | func_slow   | +525.7 | 0     | +13.7  | (incr.)  |     |                |                          |
|     | of 4578a84           | shift       | +3,346 | 0     | +13.7  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 42  | ECO sizing trials at | func_fast   | +20.9  | 0     | +15.0  | n/a      | n/a | 30,466 to      | release 1.1 ECO          |
|     | global route, for    |             | (GR)   |       | (GR)   |          |     | 30,490, 56.4%  |                          |
|     | area                 |             |        |       |        |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 43  | ECO route trial, no  | func_fast   | +21.4  | 0     | +15.0  | 7,780    | 5119| 23,945 nets    | release 1.1 ECO          |
|     | old wires, eight     |             | (GR)   |       | (GR)   | (incr.)  |     | and 8,457 in   |                          |
|     | rounds (stopped in   |             |        |       |        |          |     | rounds         |                          |
|     | the sixth)           |             |        |       |        |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 44  | ECO again in one     | func_fast   | +28.7  | 0     | +13.7  | 7,780    | 0   | 30,467, 56.4%  | release 1.1 ECO          |
|     | make signoff, current| func_slow   | +525.7 | 0     | +13.7  | (incr.)  |     |                |                          |
|     | bench                | shift       | +3,346 | 0     | +13.7  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 45a | ECO, mended patch on | func_fast   | +18.4  | 0     | +14.9  | 7,189    | 431 | 12,588 new     | release 1.1 mends        |
|     | release 1.0, GR      |             |        |       |        |          |     | cells          |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 45b | ECO route trial,     | func_fast   | n/a    | n/a   | n/a    | 7,781    | 4185| 12,588 new     | release 1.1 mends        |
|     | padding 2            |             |        |       |        |          |     | cells          |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 45c | ECO route trial,     | func_fast   | +18.5  | 0     | +15.0  | 7,759    | 1260| 12,588 new     | release 1.1 mends        |
|     | padding 3, GR        |             |        |       |        |          |     | cells          |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 45  | two ECOs, the mends  | func_fast   | +28.8  | 0     | +12.6  | 1,616    | 0   | 30,480, 56.4%  | release 1.1 mends        |
|     | on run 40's layout   | func_slow   | +510.7 | 0     | +12.6  | (incr.)  |     |                |                          |
|     |                      | shift       | +3,348 | 0     | +12.6  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 46a | mux mend in the      | func_fast   | +28.8  | 0     | +12.6  | 3,410    | 0   | 30,490, 56.4%  | release 1.1 mux mend     |
|     | second ECO, in run   | func_slow   | +522.4 | 0     | +12.6  | (incr.)  |     |                |                          |
|     | 45's clone           | shift       | +3,348 | 0     | +12.6  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 46  | make signoff from a  | func_fast   | +28.8  | 0     | +12.6  | 3,410    | 0   | 30,490, 56.4%  | release 1.1 mux mend     |
|     | clean clone, both    | func_slow   | +522.4 | 0     | +12.6  | (incr.)  |     |                |                          |
|     | releases             | shift       | +3,348 | 0     | +12.6  |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+

Run 5's worst setup slacks are +35 ps (func_fast), +598 ps (func_slow) and
+3,667 ps (shift). From run 6 on, the slacks are the flow's own, on its
extracted wires: setup at SS, hold the worst of both corners (FF). The
overflow column counts global-route tracks over the 25% of capacity kept
back (from run 19 on, at the first global route); no run went over the
full capacity. Runs 20 and 21 stopped at global routing, where setup and
hold are the flow's figures after the repair on global routes. The DRC column is the router's
own check after fill. The sign-off command's findings on the layouts of
runs 6, 10, 12, 19, 22, 24 and 25 are in the records of the first sign-off
run, of the full sign-off runs and of the release sign-off runs. From run 7 on, utilization leaves filler and decap
cells out.

Runs 26 to 40 are the release 1.1 ECO on run 25's layout (record of the
release 1.1 ECO): their area column counts the ECO's new cells or gives
the floorplan check's cell area and utilization, the overflow of runs 27,
28 and 33 to 35 is that of the incremental global route (for runs 33 to 35
after the congested box is routed again; for runs 40, 41, 43 and 44 before it), and the figures marked GR are at
global route. Run 26 used a three-line test change; runs 27 to 29 an
earlier RTL patch than the one committed. Run 32's layout is routed but
wrong: its change list took 246 changed endpoints for unchanged. Runs 36
to 39 are trials of the ECO's route stage on run 35's placement, and run
43 on run 41's, none of them routed; their DRC column is the detailed
route's count when it ended or was stopped. Run 42's trials stopped before
the detailed route; its area column gives the range of their cell areas.

Runs 45a to 45c carry release 1.1's mended patch into release 1.0's
database as one ECO (record of release 1.1's mends): their overflow column is
the incremental global route's before the congested box, and their DRC
column the detailed route's count at its last round or when stopped; 45b's
global-route timing was not kept. Run 45 lays the mends out as a second ECO
on the first patch's layout, which the same call builds as run 40 did; its
overflow is that of the second ECO's incremental global route, and its
slacks are the flow's own after the repair stage. Runs 46a and 46 carry the
clock mux mend in the same second ECO (record of the clock mux mend), with
the columns as for run 45; run 46 is one call of ``make signoff`` and its
layout is run 46a's, byte for byte.

``runs/signoff.csv`` holds the main figures of the last full sign-off run,
written by the sign-off command itself (``make signoff
SIGNOFF_FLAGS=--record``); its ``record`` check compares later runs with it.
