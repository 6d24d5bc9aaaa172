Runs 26 to 32: the release 1.1 ECO
==================================

The ECO carries release 1.1's RTL into release 1.0's routed database (run 25's
layout, rebuilt byte for byte by ``make layout-gds``). Synthesis of the
patched copy gives a new netlist. The change list compares it with release
1.0's synthesized netlist endpoint by endpoint: each register input, macro
input, clock-gate enable and output port is hashed over its fan-in cone down
to register outputs, ports and macro outputs, keyed by name, and endpoints
whose hash differs are simulated on 4,096 drawn patterns, because synthesis
redraws the gate mapping of unchanged logic too (16,602 endpoints differ in
structure, 13,977 of them are equal in simulation). The cones of the changed
endpoints are then built into the database with new names, the cells left
without a load are swept, and the new registers are clocked from the nearest
leaf of their clock. Stages 13 to 17 place, route, repair and fill, and the
GDS is merged as the release's is.

Run 26: the stage on a test change
----------------------------------

A three-line change (one chain-adder register's next state, one register
added to the equalized output and one taken out) went through every stage at
3 threads. 3 endpoints changed, 14 gates and one register were added and 9
gates and one register swept. The sign-off command's frozen check, on a
configuration of its own with the removed cells and the added register as
exceptions, passed 7 of 7 items: 292 cells added (275 of them hold buffers
of the repair on extracted wires), 10 removed, none resized or moved, 647
nets rerouted. Its equivalence check passed 6 of 6. The first try had failed
equivalence, because the routed repair had rebuilt two nets under their old
names with other logic; the change list now simulates the routed netlist
itself.

Run 27: the release 1.1 patch, new cells at their start places
---------------------------------------------------------------

With an earlier version of the RTL patch, the change list held 2,620
changed endpoints, 10,898 gates and 245 registers to add, and 9,598 cells
to sweep (the chain adder, the Gram bank's write selects, which synthesis
merges with the adder's outputs, and parts of the MAC array's and the
solver's input logic). Each new cell started at the centroid of its placed
neighbours and was legalized with every old cell locked.

::

    [INFO GRT-0752] Incremental routing of 20321 nets left an overflow of 59388.
    [WARNING GRT-1288] Incremental routing left 25181 tracks of overflow ...
    up to 157% near (120.8, 144.8) um.
    detailed route: 69105, 55012, 54622, 45731, 40729, 35325, 39116 violations

We stopped the detailed route at its seventh pass. A full global route of the
same placement, every wire taken out, still left 8,513 tracks over the
reserve, 135% of capacity at (103.7, 134.5) um, against 70 tracks for
release 1.0. The cause is the placement: the new logic is larger than the
logic it replaces and its start places cluster at the Gram bank's and chain
adder's logic.

Run 28: new cells spread by global placement
--------------------------------------------

Stage 14 now spreads the new cells by global placement (routability driven,
from their start places, at the flow's density of 0.62) with every old cell
held in place. The incremental global route left 6,143 tracks before its
own reroute, and the detailed route ended with no violation after 34
minutes. Timing before the repair on extracted wires was far off:

::

    scene            setup ps    setup TNS    hold ps     hold TNS
    func_fast_ss      -3054.6   -4005111.4       23.9          0.0
    func_fast_ff      -1266.1    -803664.0      -20.7        -41.0

with 8,134 pins over their slew and capacitance limits. The new cones come
from synthesis without the buffers that the flow's repairs gave release
1.0, and the spreading carried some cells up to 216 um. The routed repair
reached -1,638 ps after 15 rounds and was stopped.

Run 29: repair before routing
-----------------------------

Stage 14 now repairs slew, capacitance and setup on placement estimates
after the spreading, as stages 6 and 8 do, with the old cells kept from
resizing. Setup at SS went from -2,541 ps to -71.5 ps (1,283 buffers added,
9,295 new cells resized). The global route then read -178.9 ps of setup and
-71.8 ps of hold at FF. Stage 15 now stops before the detailed route when
setup at global route is worse than -100 ps, which it did here; this
decided the next fix, a repair on global routes as stage 9 does. Runs 27 to
29 used an RTL patch older than the one committed; their figures judge the
stages, not the release.

Run 30: the committed patches
-----------------------------

The committed RTL patch gives 88,146 cells in synthesis (1.0: 87,000), 2,625
changed endpoints, 11,270 gates and 272 registers to add, 1 register and
9,630 cells to sweep, and 4 port buffers for ``fe_tuser[5:2]``, which
release 1.0 left unread. The targets in the ECO's configuration were set
from these counts and the trial runs' repairs before this run.

Stage 15 now also repairs on global routes before the detailed route, as
stage 9 does, with the old cells held and kept from resizing.

+-----------------------------------------+------------------------+
| figure, func_fast at SS unless named    | run 30                 |
+=========================================+========================+
| new cells after the repair on placement | 13,497                 |
+-----------------------------------------+------------------------+
| setup on placement, before its repair   | -3,845 ps              |
+-----------------------------------------+------------------------+
| setup on placement, after it            | -14.0 ps               |
+-----------------------------------------+------------------------+
| nets to route                           | 22,799                 |
+-----------------------------------------+------------------------+
| setup at global route, before its       | -140.4 ps (hold -36.1  |
| repair                                  | ps at FF)              |
+-----------------------------------------+------------------------+
| setup at global route, after it         | +3.3 ps (hold +14.9 ps |
|                                         | at FF)                 |
+-----------------------------------------+------------------------+
| detailed route                          | 3,180 violations after |
|                                         | 28 rounds (43 min)     |
+-----------------------------------------+------------------------+

Timing was met at global route in every mode and corner:

::

    scene            setup ps    setup TNS    hold ps     hold TNS
    func_fast_ss          3.3          0.0       32.8          0.0
    func_fast_ff        265.4          0.0       14.9          0.0
    func_slow_ss        525.7          0.0       32.8          0.0
    func_slow_ff        779.9          0.0       14.9          0.0
    shift_ss           3288.9          0.0       32.8          0.0
    shift_ff           4134.0          0.0       14.9          0.0

The detailed route did not converge. Its count fell from 7,279 to about
2,000 and stayed there, and it ended its first call with 3,180 violations:

::

    [WARNING DRT-9910] 3180 violations are left after 28 rounds; this call
    does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0. Cure: more
    room at the places above: a lower density or more padding, ...
    detailed route round 2: 9747 violations

Every violation lay in one box of 40 x 40 um, from (80, 120) to (120, 160)
um (1,062 metal spacing, 786 shorts, 97 same-net), the Gram bank's write
logic beside the chain adder, where release 1.0 already has its tightest
routing (pending row global_route_overflow). Rerouting the 1,284 nets that
the violations named made it worse, and we stopped the run in its third
round. A full global route of the same placement, every wire taken out,
leaves 426 tracks over the reserve (release 1.0: 70), 112% at the tightest
gcell and 1.3% of the die above capacity; spreading the new cells at a
density of 0.50 in place of 0.62 gave 362 tracks and the same 112%. So the
spread density alone does not open the box: the old cells and their wires
there are held, and the ECO puts about 1,900 more cells of logic and 2,200
repair buffers into it.

Not tried yet, and next: taking out the wires of every net that crosses the
congested box (found from the global route's congestion report), not only
of the changed nets, so that the detailed route can move old wires there
too; failing that, a full route of the signal nets on the held placement,
which keeps [frozen] placement and clock tree but reroutes every net. The
ECO's own checks, views and sign-off were not run on run 30, which has no
routed database.

Run 31: every net in the congested box routed again
----------------------------------------------------

Stage 15 now reads the incremental global route's congestion report, takes
the box around its overflowing gcells with a margin of 5 um (here from (64,
53) to (211, 181) um), and takes out the wires of every signal net with a
pin in it, old nets too, before the global route ends: 51,779 nets and
34,363 wires. Placement and the clock tree's wires stay as they are.

Its first try reached 0 violations in the detailed route in about 10
minutes, where run 30 had stalled at 3,180, with setup at global route of
-4.9 ps at SS after the repair. The stage then stopped on its own check
after the route, which counted the nets whose wires it had taken out as
destroyed; that check now holds every net of the block to be routed
(commit 40f8ed1). The stage's second try was still in its detailed route
when the machine was shut down, and its database was lost; run 32 repeats
it from the committed files.
