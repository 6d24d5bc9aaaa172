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
