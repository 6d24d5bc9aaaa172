Runs 9 and 10: power grid and the final outline
================================================

The first full sign-off run failed ``ir`` and ``drc`` on the grid (see the
record of that run). Run 9 took the grid below through the whole flow in
run 8's outline:

- M2 rails over the M1 rails, joined to them and to the M5 straps;
- core M5 straps at a pitch of 5.4 um instead of 10.8 um;
- M8 and M9 mesh straps 0.576 um wide instead of 1.6 um;
- V6 cuts at a pitch of 0.08 um instead of 0.078 um.

A grid-only layout (floorplan and grid stages, merged to GDS) checked by
the sign-off command's drc alone showed the M6.W.2, M7.W.2, V6.S.1-2-3 and
V7.M7.EN.1 markers gone, and 289 new M7.W.3 markers: "M7 horizontal width
may not be an even integer multiple of its minimum width". The M7 pads
under the 0.576 um M9 straps are 8 times the 0.072 um width. With 0.504 um
straps (7 times) a second grid-only check showed no rule that stock blocks
pass. Its only other item was the missing standard cells, which a grid-only
layout lacks by design.

Run 9 filled 56.1% of the core, above the specification's 56%, because the
denser grid takes routing space and the repair placed 83 um2 more buffers
than run 8. Run 10 therefore took the final outline (run 9's routed area at
56% with 0.5% kept, 236.6 x 228.4 um) and the 0.504 um mesh.

+------------------------------+----------------+----------------+
| item                         | run 9          | run 10         |
+==============================+================+================+
| core (um)                    | 235.87 x 227.61| 236.63 x 228.42|
+------------------------------+----------------+----------------+
| mesh straps                  | 0.576 um       | 0.504 um       |
+------------------------------+----------------+----------------+
| routed area, utilization     | 30,098 um2,    | 29,985 um2,    |
|                              | 56.1% (fails)  | 55.5%          |
+------------------------------+----------------+----------------+
| SLVT share                   | 7.6%           | 7.0%           |
+------------------------------+----------------+----------------+
| func_fast setup, SS          | +29.6 ps       | +22.5 ps       |
+------------------------------+----------------+----------------+
| hold, FF                     | +14.0 ps       | +12.1 ps       |
+------------------------------+----------------+----------------+
| global route over the 25%    | 534 tracks     | 525 tracks     |
| reserve                      |                |                |
+------------------------------+----------------+----------------+
| router markers after fill    | 0              | 0              |
+------------------------------+----------------+----------------+
| IR drop (power and ir only)  | VDD 0.94%,     | full run       |
|                              | VSS 1.11%      |                |
+------------------------------+----------------+----------------+

The global route ends with more tracks over the kept-back capacity than
before (525 against 374), none over the full capacity, and the detailed
route closes them with no violation. The grid's M2 rails and the extra M5
straps are where that capacity went.
