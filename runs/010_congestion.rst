Runs 14 to 18: global-route overflow under the Gram row
=======================================================

Global routing keeps 25% of every layer's capacity back for the detailed
router and for later ECOs. Runs 10 to 13 ended global routing 478 to 580
tracks over that reserve, none over the full capacity, and the detailed
route closed them. We drew the overflow over the cell density
(``make layout-congestion-map``, committed as the run 13 and final
pictures in ``doc/images``) and looked for the cause before changing
anything.

Run 13's overflow lay in one spot: 0.4% of the die, x 120 to 140 um and
y 160 to 180 um, horizontal, on M6 (325 tracks), M4 (178) and M2 (62). That
is the 12 um gap between the Gram row and the solver pair (the ninth Gram
macro and the solver's register file) that hangs under the Gram row's third
pair, and the ninth Gram macro's west edge. Of the 1,800 nets in the
overflowing gcells, 1,637 connect no macro pin. Their cells belong to the
Gram bank's write-data selects (4,248 pins), the chain adder (2,748) and the
solver's load unit (1,111), whose common centre lies in that gap, because
they serve all nine Gram macros. The upper pair's channel, with two macros'
pins, can only lead its wires out west through the same gap, since the
solver pair's channel continues below it.

+-----+-----------------------------------------------+-----------+--------+----------------------+
| run | change                                        | tracks    | M6 / M4| worst spot           |
|     |                                               | over      |        |                      |
+=====+===============================================+===========+========+======================+
| 13  | (before)                                      | 565       | 325/178| gap, x 122 y 173     |
+-----+-----------------------------------------------+-----------+--------+----------------------+
| 14  | gap 16 um, port buffers at their pins         | 596       | 335/181| gap, x 132 y 171     |
+-----+-----------------------------------------------+-----------+--------+----------------------+
| 15  | gap 10 um; the placer aims at the reserve     | 537       |        | gap, x 125 y 174     |
+-----+-----------------------------------------------+-----------+--------+----------------------+
| 16  | gap 16 um and kept for wires (soft blockage   | 156       | 107/38 | x 99 y 133           |
|     | over both pairs' width)                       |           |        |                      |
+-----+-----------------------------------------------+-----------+--------+----------------------+
| 17  | and the gap's west mouth kept clear           | 103       | 78/19  | x 99 y 129           |
+-----+-----------------------------------------------+-----------+--------+----------------------+
| 18  | and a strip along the ninth Gram macro's west | 124       |        | x 95 y 132           |
|     | edge kept clear (not kept)                    |           |        |                      |
+-----+-----------------------------------------------+-----------+--------+----------------------+

The tracks column is the first global route, before the repair on global
routes; after it run 17 ends 93 tracks over. Widening the gap alone
(run 14) changed nothing, because the placer filled the wider gap with more
of the same logic. Giving the routability-driven placer the same layer
adjustment as global routing (run 15, kept) lowered the overflow by 5%: its
routes had been judged against the full capacity, where the hot spot was
only 7% over. Keeping the gap free of cells (run 16) let its M2, M4 and M6
tracks carry the upper pair's wires, and keeping the gap's west mouth clear
(run 17) the turn into it. A strip kept clear along the ninth Gram macro's
west edge (run 18) did not help (124 tracks), and was dropped.

Run 17's remainder lies along the ninth Gram macro's west edge and over the
macro, 78 of 103 tracks on M6. Over a macro only M6 runs horizontally (the
macros block M1 to M4), and the macro grid's M6 straps take about a tenth of
it. These are wires from the logic west of the macro to its channel. We did
not try a solver pair with its pins facing outward, which would remove that
crossing, because it changes the pin-channel scheme of the floorplan; it is
listed as open. None of this is a reason to think the reserve is wrong for
this stack: the block uses 26% of the total capacity, and the overflow is
local.

Timing and area stayed: run 16 routed to +32.9 ps of setup at SS and
+11.1 ps of hold at FF, 55.5% utilization and no router violations; run 15
+34.0 ps and +11.8 ps.

Runs 20 and 21: the solver pair turned
--------------------------------------

Two more floorplans of the solver pair, each taken to global routing and
not further, from the flow of run 19 (global routing 70 tracks over the
reserve at the first route and 66 after the repair on global routes, and
+21.3 ps of setup at SS and +15.0 ps of hold at FF there). The same flow at
three threads instead of eight gave a congestion report identical to run
19's, so the thread count does not move these figures.

The map of run 19 places the remainder: of its 66 tracks, all horizontal,
17 lie over the ninth Gram macro, 3 at its west edge, 18 in the gap under
the Gram row, 22 in the logic west of the pair and 6 elsewhere. The macro's
logic (203 cells) lies west of it, 158 cells between x 100 and 120 um, so
each of its 139 wires crosses the macro's 16.7 um to reach its pins on the
east edge. The register file's logic, the solver, lies further west still.
Of the 56 nets in the overflowing edges over the macro, 51 cross it from
west to east: 29 to the pair's pins, and 27 between the chain adder's and
the Gram bank's logic on its two sides.

+-----+-----------------------------------------------+-------------+--------------+--------------------------+
| run | solver pair                                   | tracks, GR  | tracks after | floorplan check          |
|     |                                               |             | GR repair    |                          |
+=====+===============================================+=============+==============+==========================+
| 19  | Gram macro west, pins east; register file     | 70          | 66           | pass                     |
|     | east, pins west (released)                    |             |              |                          |
+-----+-----------------------------------------------+-------------+--------------+--------------------------+
| 20  | register file west, Gram macro east, so that  | 72          | 62           | pass                     |
|     | the Gram macro's pins face the channel from   |             |              |                          |
|     | the east (not kept)                           |             |              |                          |
+-----+-----------------------------------------------+-------------+--------------+--------------------------+
| 21  | back to back, each macro's pins facing out of | 142         | 112          | fails "macro pins face a |
|     | the pair, half a channel on each outer edge   |             |              | channel" for these two   |
|     | (not kept)                                    |             |              | macros                   |
+-----+-----------------------------------------------+-------------+--------------+--------------------------+

Run 20 shortened the crossing: wires now cross the register file's 8.4 um
instead of the Gram macro's 16.7 um, and the overflow over the pair fell
from 20 to 14 tracks and in the gap from 18 to 7. But the register file's
own 209 wires still leave westward, and the cluster of Gram bank logic west
of the pair grew from 22 to 32 tracks; 323 of the 372 nets there cross
nothing, so that part is cell density. Its setup at global route rose to
+64.4 ps after repair, on a MAC array path that has nothing to do with the
pair, so we read that as placement variation. Run 21 put a solid block of
25 um across the traffic: 49 of the 67 nets in the cells over the pair cross
all of it, and new overflow appeared at the alignment buffer's south-west
corner.

Whichever way the pair is turned, a few hundred horizontal wires between
the logic on its two sides must cross one of its macros on M6 or use the
gap. What would address that is a pair, or its channel, at the west edge
of the logic that talks to it, which moves the solver pair out of the
place that the floorplan gives it (north-east of the centre, by the data
flow to the Gram row). That was not tried. The overflow stays open at run
19's figures, with the reserve unchanged.
