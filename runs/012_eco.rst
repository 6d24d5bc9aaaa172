Runs 26 to 44: the release 1.1 ECO
==================================

The ECO carries release 1.1's RTL into release 1.0's routed database (run 25's
layout, rebuilt by ``make layout-gds``). Synthesis of the patched copy gives
a new netlist. The change list compares it with release 1.0's synthesized
netlist endpoint by endpoint: each register input, macro input, clock-gate
enable and output port is hashed over its fan-in cone down to register
outputs, ports and macro outputs, keyed by name. Synthesis redraws the gate
mapping of unchanged logic too, so endpoints whose hash differs are
simulated on 4,096 drawn patterns, and from run 33 on every pair that
simulation finds equal is also proved equal by SAT (ABC on an and-inverter
graph of both cones); a pair that is not proved counts as changed. Up to run
32 equal simulation was taken as equal logic, which was wrong (run 32). The
cones of the changed endpoints are then built into the database with new
names, reusing a routed net only where it has the same structure or (from
run 33 on) is proved equal, the cells left without a load are swept, and the
new registers are clocked from the nearest leaf of their clock. Stages 13 to
17 place, route, repair and fill, and the GDS is merged as the release's is.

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

Run 32: the ECO routed, and its change list wrong
-------------------------------------------------

The committed stages at commit 40f8ed1, from a layout of release 1.0 built
anew by ``make layout-gds`` (6 minutes 39 seconds), at 8 threads: change list
40 s, stage 13 3 s, 14 108 s, 15 440 s, 16 74 s, 17 54 s, 12 minutes in all.
Placement and its repair gave the same 13,497 new cells and -14.0 ps at SS as
run 30. Stage 15 took the wires out of every signal net in the box from (64,
53) to (211, 181) um, repaired on global routes to -4.9 ps setup at SS and
+15.0 ps hold at FF, and the detailed route went from 18,177 violations to 0
in 8 iterations, with 0 antenna violations. On extracted wires (stage 16):

::

    scene            setup ps    setup TNS    hold ps     hold TNS
    func_fast_ss         21.4          0.0       34.1          0.0
    func_fast_ff        283.4          0.0       12.7          0.0
    func_slow_ss        533.0          0.0       34.1          0.0
    func_slow_ff        783.5          0.0       12.7          0.0
    shift_ss           3345.6          0.0       34.1          0.0
    shift_ff           4153.8          0.0       12.7          0.0

and the repair on extracted wires found nothing to mend. The project's own
checks on this layout: clock insertion and skew pass in every mode and
corner (clk_core 337 ps at most at SS, skew 67 ps), the four-state reset
check, the scan-enable report and the views and their check pass. The
floorplan check failed on three rules: utilization 56.5% against 56%, port
buffers (its name pattern did not know the ECO's ``eco_port_buffer_N``; the
check now does) and the scan shift, whose cell-model writer stopped on the
plain LVT and SLVT flops that the ECO adds (``output reg QN``; now read). The
scan shift then passed on all 16 chains. A trial of the repair with area
recovery (``repair_routed_timing -recover``) on the new cells gave back 0.1%
of the area and undid its own round, so the utilization miss stands: the ECO
adds 1,548 um2 of cells and removes 1,054 um2 (net +494 um2, of which 79 um2
are the new registers), and release 1.0 left 0.4 points (216 um2) below the
limit.

The sign-off command on this layout passed lock, placement, size, grid,
structure, design, crossings, frozen (7 of 7), lvs, coverage, macros,
electrical (19 of 19), parasitics, slack (72 of 72) and corners in its first
21 minutes. It was stopped before its equivalence and gate-level checks had
ended, because the switch runs had shown the routed netlist wrong: all 16
seeds passed on the patched RTL and on the ECO's synthesized netlist, and all
16 failed on the routed netlist at the first write of ``WAIT_LIMIT``
(``ERROR response to a write of 00000014 at 030``).

The cause is the change list. The AHB slave's error flag
(``u_regs.error_first``) decodes the highest mapped word, which release 1.1
moves from 0x02C to 0x030; the old and new cones differ only on that address
with a valid word transfer, which no drawn pattern hit, so simulation took
them as equal and the endpoint kept release 1.0's logic. The same held for
the reuse of routed nets by simulated value. A register-paired equivalence run
of the two synthesized netlists found 2,740 differing points and left 12,454
undecided in its 10 minutes, so it could not serve as the list. A SAT proof
of exactly the pairs that simulation found equal (ABC, sweeping then SAT on
one miter) decides them all in seconds: 246 of the 14,111 simulated-equal
endpoints and 996 of the 4,567 nets that the plan reused by value differ,
and none is left undecided. The change list now proves every such pair, and
``make eco-changes-rare`` (in CI) holds it to a case that differs on one
input value in 2^24, which the list without proof passed as unchanged.

Run 33: the proved change list, at the release's spreading density
------------------------------------------------------------------

The change list with proofs (commit 8d0b5d1) gave 2,871 changed endpoints,
12,801 cells to add (4,816 nets found in the database, 2,315 of them by a
proof) and 272 registers; stage 13 swept 12,186 cells and touched 21,876
nets. The ECO's goals were set from this list before the run (its
configuration gives the reasoning): at most 18,000 cells added and 12,900
removed, none moved, 26,000 nets rerouted.

Placement and its repair placed 14,867 new cells, with setup at +20.3 ps at
SS and hold at -63.5 ps at FF before the hold repair at global route. The
congested box was (66.8, 58.8) to (210.2, 181.1) um, 46,353 nets with a pin in
it and 28,707 wires taken out. After the repair on global routes, setup was
+4.1 ps at SS and hold +11.8 ps at FF. The detailed route did not converge:
18,246 violations at its start, 1,090 after 39 iterations of its first call
(DRT-9910), and about 1,070 well into the second call on the nets that they
named, when we stopped it. All of them lay in the same 40 x 40 um box as in
run 30, (80, 120) to (120, 160) um: 580 metal spacing, 320 shorts and 59
same-net, on M2 to M7. Release 1.0 fills that box to 59% (941 um2 of cells);
after this placement it held 985 um2 (62%): 575 um2 of old cells and 411 um2
of new ones, 3,501 cells. Run 32, whose list was smaller, had converged
there.

The spreading of the new cells aims at the release's density of 0.62,
which let them fill a box that the old cells already hold at 36% up to 62%.
Two trials from the same stage 13, at 4 threads, spread them at densities
of 0.55 and 0.50: the box held as much as before (993 um2), and their
detailed routes ended their first calls with 3,989 and 3,708 violations
and were near 200 in later calls when we stopped them, once run 34 had
closed.

Run 34: one free site beside each new cell
------------------------------------------

The same stage 13 as run 33, and in stage 14 each new cell keeps one free
site on either side when the new cells are legalized
(``set_placement_padding``), at the release's density of 0.62 and at 4
threads (commit 145f8d3; ``make eco-layout`` repeats it). The padding does
not empty the box (985 um2 of cells in it, as in run 33) but spaces the new
cells along their rows, which gives the router the room it lacked. Stage
times: 14 125 s, 15 311 s, 16 106 s, 17 66 s.

+-----------------------------------------+------------------------+
| figure                                  | run 34                 |
+=========================================+========================+
| new cells after placement and repair    | 14,885 (244 taken out) |
+-----------------------------------------+------------------------+
| setup on placement, after its repair    | +8.0 ps at SS          |
+-----------------------------------------+------------------------+
| nets to route                           | 23,710                 |
+-----------------------------------------+------------------------+
| congested box, nets and wires taken out | (61.1, 58.3) to (212.5,|
|                                         | 181.1) um: 50,620 nets,|
|                                         | 31,896 wires           |
+-----------------------------------------+------------------------+
| global route over the reserve, after    | 2,052 tracks on 1,867  |
| the box's reroute (run 33: 2,571)       | gcell edges, none over |
|                                         | full capacity          |
+-----------------------------------------+------------------------+
| setup and hold at global route, after   | +15.2 ps at SS, +15.0  |
| its repair                              | ps at FF               |
+-----------------------------------------+------------------------+
| detailed route                          | 17,076 violations at   |
|                                         | the start, 0 after 12  |
|                                         | iterations of its first|
|                                         | call; 0 antenna        |
+-----------------------------------------+------------------------+

On extracted wires after the repair stage:

::

    scene            setup ps    setup TNS    hold ps     hold TNS
    func_fast_ss         19.4          0.0       31.0          0.0
    func_fast_ff        283.0          0.0       14.0          0.0
    func_slow_ss        533.2          0.0       30.5          0.0
    func_slow_ff        782.2          0.0       14.0          0.0
    shift_ss           3313.7          0.0       30.6          0.0
    shift_ff           4142.6          0.0       14.0          0.0

A second build of the ECO from the committed files into another folder
(``make eco-layout ECO_LAYOUT_DIR=build/eco/repro``, from the change list
on) gave the same change list, scan chain record and DEF of every stage,
and the same final DEF and netlist, line for line apart from their headers.

The project's own checks on run 34's layout: clock insertion and skew pass
in every mode and corner (clk_core at most 340.7 ps and 70.2 ps of skew at
SS, 228.6 and 60.7 ps at FF; clk_core_out 6.7 ps before the mean core
arrival), the scan shift (16 chains; the stage's scan chain record had not
been carried into the trial folder and was copied from stage 13's output),
the four-state reset check on the patched RTL, the scan-enable tree (270 ps
of slew at SS against 320), the port buffers, and the views and their check
(worst 5.8 ps between the views and flat timing). The floorplan check fails
utilization only: 56.4% against 56%.

The sign-off command on run 34 (``make eco-signoff``, 41 minutes at 8 jobs)
ended SIGNOFF FAIL with 26 checks passed, among them frozen (7 of 7),
equiv, rtl, gatesim (24 of 24) and slack (72 of 72: setup +30.7 ps, hold
+12.1 ps), and three failed:

::

    FAIL  clocks   slew/func_fast/TT: 155.67 ps (at most 60),
                   u_chain_adder.solver_group[3]$_SDFFE_PP0P_/CLK; 252 of 19217 pins over
    FAIL  mutants  all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  goals    nets_rerouted: 53958 (at most 26000)

The clock slew comes from the new registers' clock pins: stage 13 hooks each
to the leaf of the nearest old register of its unit at its start place, and
placement then moved new cells up to 203 um, so some leaf wires ran far.
Stage 14 now gives each new register, after placement, the leaf of the same
root and phase whose buffer is nearest (run 35). The goal and the mutant
score stand in ``signoff/pending`` with their causes.

Run 35: new registers on the nearest leaf
-----------------------------------------

The same change list and stage 13 as runs 33 and 34; stage 14 now moves each
new register, after placement, to the clock leaf of its root and phase whose
buffer is nearest to it, at most four new registers a leaf: 258 of the 272
moved, the farthest leaf buffer 63.1 um from its register (commit f078ebf;
stage times 14 136 s, 15 350 s, 16 95 s, 17 68 s). The congested box was
(65.7, 58.3) to (210.8, 180.6) um, 47,633 nets and 29,704 wires taken out;
setup at global route after its repair +18.3 ps at SS and hold +14.9 ps at
FF; the detailed route closed in its first call, with 0 antenna violations.
On extracted wires after the repair stage: setup +29.0 ps at SS (func_fast),
+546.7 ps (func_slow) and +3,370.0 ps (shift), hold +34.1 ps at SS and
+10.9 ps at FF in every mode.

The project's own checks (``make eco-signoff``): clock insertion and skew
pass in every mode and corner (clk_core at most 304.7 ps with 73.0 ps of
skew at SS, 203.2 and 61.1 ps at FF; clk_up, clk_dn and hclk at most 204.9
ps and 11.9 ps; clk_core_out 6.1 ps before the mean core arrival at SS and
5.3 ps at FF), the scan shift through 16 chains, the four-state reset check
on the patched RTL (16 of 16 control outputs known), the scan-enable tree
(260 ps of slew at SS against 320), the views and their check (0 of 1,644
port checks a functional mode and corner beyond 10 ps, worst 5.8 ps). The
floorplan check passes every rule but utilization: 56.3% against 56%
(30,445 um2), with 6.1% SLVT cells.

The sign-off command (41 minutes at 8 jobs) ended SIGNOFF OPEN: 27 checks
passed and two failed that stand in ``signoff/pending``, the goal of nets
rerouted (52,782 against 26,000) and the mutant score (25 of 30, 83.3%,
against 85%); antenna, rebuilt, levels, faults and record had nothing to
judge (record wrote the ECO's first figures). The frozen check passed every
kept item with 16,091 cells added, 12,187 removed, none resized or moved.
The clock slew at TT is 52.4 ps (limit 60; release 1.0 47.1 ps).
Equivalence with the resynthesized patched RTL (equiv) and with the patched
sources (rtl) passed, and every bench run passed on the synthesized and
routed netlists from three random starts and from all ones (gatesim, 24 of
24), ``cuts`` and ``chain_resets`` among them.

Worst paths, from the sign-off command's slack check, against release 1.0's
run of the same day on run 25's layout:

::

    release 1.0, setup func_fast SS  +36.5 ps  u_core.u_mac_array.g_column[2].u_cmac.b_im[1] to product_ri[19]
    release 1.1, setup func_fast SS  +36.7 ps  the same path
    release 1.0, hold FF             +12.2 ps  u_gram_bank.g_bank[0].write_data[31] to the Gram macro's wd_in[31]
    release 1.1, hold FF             +11.9 ps  ahb_hwdata[25] to u_regs.fields[38]

+-------------------------------+-------------------+-------------------+
| figure (sign-off command      | release 1.0       | release 1.1 ECO   |
| unless named)                 | (run 25's layout) | (run 35)          |
+===============================+===================+===================+
| setup SS: func_fast,          | +36.5, +585.4,    | +36.7, +567.2,    |
| func_slow, shift (ps)         | +3,406.5          | +3,396.5          |
+-------------------------------+-------------------+-------------------+
| setup FF: func_fast,          | +319.8, +806.7,   | +298.0, +799.2,   |
| func_slow, shift (ps)         | +4,187.9          | +4,180.4          |
+-------------------------------+-------------------+-------------------+
| hold SS, TT, FF, every mode   | +33.7, +22.5,     | +33.7, +22.5,     |
| (ps)                          | +12.2             | +11.9             |
+-------------------------------+-------------------+-------------------+
| clock slew at TT (ps)         | 47.1              | 52.4              |
+-------------------------------+-------------------+-------------------+
| cell area (um2), synthesized  | 14,769.9, 86,980  | 15,154.7, 88,126  |
| cells                         |                   |                   |
+-------------------------------+-------------------+-------------------+
| utilization (floorplan check) | 55.6%             | 56.3%             |
+-------------------------------+-------------------+-------------------+
| wire length (um)              | 1,024,510         | 1,121,382         |
+-------------------------------+-------------------+-------------------+
| power at TT on the workload   | 83.3 mW           | 84.0 mW           |
| (estimate)                    |                   |                   |
+-------------------------------+-------------------+-------------------+
| clk_core insertion and skew   | 298.5, 32.4 ps    | 304.7, 73.0 ps    |
| at SS (clock script)          |                   |                   |
+-------------------------------+-------------------+-------------------+
| mutants caught (all, control) | 27 of 30, 20 of   | 25 of 30, 19 of   |
|                               | 20                | 20                |
+-------------------------------+-------------------+-------------------+
| verdict                       | SIGNOFF PASS      | SIGNOFF OPEN      |
+-------------------------------+-------------------+-------------------+

Release 1.0's figures in the table are from the sign-off command's run of
this session on the layout that ``make layout-gds`` rebuilt (identical to run
25's figures and verdict); its clock-script figures are run 25's.

Runs 36 to 39: fewer nets routed again
--------------------------------------

Run 35 routes again every signal net with a pin in the box around all of the
incremental global route's overflow, 29,704 old wires beyond the 23,763
changed nets, so the frozen check counts 52,782 nets rerouted against the
goal of 26,000. The changed nets alone leave 2,237 nets of that goal for the
congestion. Four trials started from run 35's placed database (stage 14
unchanged) with a changed copy of stage 15 at 4 threads, to find a smaller
set of old wires that lets the detailed route converge. None of them was
committed.

- Run 36 took out only the changed nets' wires. The incremental global route
  left 3,412 tracks over the adjusted capacity (4,417 after the repair on
  global routes). The detailed route ended its first round at 4,195
  violations and was stopped in the second, at 4,434.
- Run 37 also took out no old wires, but ran the incremental global route
  twice more over the nets named on the overflowing gcell edges (5,063 and
  4,506 nets, all of them changed nets without wires). The overflow fell to
  1,606 tracks (3,960 after the repair). The detailed route rounds ended at
  3,040, 5,961 and 896 violations, taking the nets named in the violations
  out between rounds (1,287 and 2,002 nets), and the stage stopped after its
  third round.
- Run 38 routed again the nets with a pin in a box made of the 10 um tiles
  that hold at least 0.5% of the overflow, (80, 110) to (140, 170) um, 94% of
  it: 4,689 old wires. Its first round stood at 3,364 violations after 16
  iterations when it was stopped.
- Run 39 did the same with the tiles that hold at least 2%, (90, 120) to
  (130, 170) um: 2,643 old wires. Its rounds ended at 2,550 and stood at
  1,278 in the second when it was stopped.

Setup at global route after the repair was -3.7, +19.7, +19.0 and +5.8 ps
(func_fast, SS) in runs 36 to 39, against +18.3 ps in run 35.

Every violation left in run 36 lies in (80, 120) to (120, 160) um, the Gram
bank's write logic, and they are shorts and spacing faults on every layer
from M2 to M7 (954 shorts on M2, 883 on M6, 747 on M4), so tracks are short
there, not ways into pins. The old wires that crowd this box come from all
around it, and only the wide box of run 35 freed enough of them: its
detailed route closed in about five minutes. Run 35's stage stays as it
is, and the goal of nets rerouted stays open.

Run 40: the new registers in the scan chains
--------------------------------------------

Run 35 left the 272 new registers outside the scan chains. Stage 13 now adds
the 253 of them that have no asynchronous reset as scan flops, and stage 14
stitches each, after legalization, into a chain of its clock between the
nearest member and its successor, taking over that successor's scan input
and scan enable. The chains of a clock stay within one flop of each other.
The floorplan check gained a rule that fails any plain flop outside the
clock mux; on run 35's layout it fails 253. Run 40 is the layout that
``make signoff`` built from a clean clone at commit ``bdfebc8`` (flow as of
``9de0e65``), at 4 threads:

::

    scan stitch: 253 added flops in the chains, farthest 95.0 um from its place in the chain
    congested box (61.1, 57.1) - (206.8, 180.0) um: 49230 nets with a pin in it, 31023 wires taken out
    14_eco_place 103.20 s   15_eco_route 401.11 s   16_eco_repair 82.41 s   17_eco_final 48.94 s

The detailed route closed in its first call with no violation and no
antenna fault. The flow's own timing after the repair stage (ps):

+-----------+----------+----------+---------+---------+
| mode      | setup SS | setup FF | hold SS | hold FF |
+===========+==========+==========+=========+=========+
| func_fast | +28.7    | +288.4   | +34.1   | +13.7   |
+-----------+----------+----------+---------+---------+
| func_slow | +525.7   | +778.7   | +34.1   | +13.7   |
+-----------+----------+----------+---------+---------+
| shift     | +3,345.6 | +4,158.9 | +34.1   | +13.7   |
+-----------+----------+----------+---------+---------+

The project's own checks in the same call: the frozen list is current; the
scan shift passes through all 16 chains (clk_core 1,248 and 1,249 flops,
clk_up and clk_dn 1,261, hclk 90); clock insertion and skew pass in every
mode and corner (clk_core 305.1 ps and 70.8 ps at SS, 203.8 and 58.4 ps at
FF); the four-state reset check, the scan-enable tree and the views with
their check pass (worst 5.6 ps between the views and flat timing). The
floorplan check fails utilization only, 56.4% (30,467 um2) against 56%,
with 6.2% SLVT cells.

The sign-off command on the ECO's configuration ended SIGNOFF OPEN: 27
checks passed, among them frozen (7 of 7: 16,284 cells added, 12,187
removed, none moved or resized), slack (72 of 72), clocks (42 of 42, slew
50.7 ps at TT), gatesim (24 of 24), equiv and rtl; the goal of nets rerouted
(54,062 against 26,000) and the mutant score (25 of 30 with the bench of
that commit) stood in ``signoff/pending``. The same call signed off release
1.0 (SIGNOFF PASS, 28 checks, its figures as recorded).

With the bench of commit ``4578a84`` (the wait-limit run's two give-ups in
one AHB reset), the sign-off command's mutant check on the patched sources
catches 26 of 30 (86.7%) and 19 of 20 in control logic, so the mutant row
left ``signoff/pending``. The whole call of ``make signoff`` was not run
again with that bench; its bench, coverage, mutant and gate-level checks
were run alone on run 40's layout (``--only``, figures in the README).

+-------------------------------+-------------------+-------------------+
| figure (sign-off command)     | run 35            | run 40            |
+===============================+===================+===================+
| setup SS func_fast (ps)       | +36.7             | +36.7             |
+-------------------------------+-------------------+-------------------+
| hold FF (ps)                  | +11.9             | +12.8             |
+-------------------------------+-------------------+-------------------+
| cells added, removed          | 16,091, 12,187    | 16,284, 12,187    |
+-------------------------------+-------------------+-------------------+
| nets rerouted                 | 52,782            | 54,062            |
+-------------------------------+-------------------+-------------------+
| cell area (um2)               | 15,154.7          | 15,177.4          |
+-------------------------------+-------------------+-------------------+
| utilization (floorplan check) | 56.3%             | 56.4%             |
+-------------------------------+-------------------+-------------------+
| wire length (um)              | 1,121,382         | 1,127,792         |
+-------------------------------+-------------------+-------------------+
| clock slew at TT (ps)         | 52.4              | 50.7              |
+-------------------------------+-------------------+-------------------+
| power at TT (mW, estimate)    | 84.0              | 84.0              |
+-------------------------------+-------------------+-------------------+
| new registers in the chains   | 0 of 272          | 253 of 272 (the   |
|                               |                   | other 19 have an  |
|                               |                   | asynchronous      |
|                               |                   | reset, like       |
|                               |                   | release 1.0's     |
|                               |                   | flops outside the |
|                               |                   | chains)           |
+-------------------------------+-------------------+-------------------+

Run 41: make signoff again, with the bench of 4578a84
-----------------------------------------------------

One call of ``make signoff SIGNOFF_JOBS=8`` from a clean clone at commit
``f71c540`` (flow as in run 40, bench of ``4578a84``), in about 2 h 35 min on
15 cores, with other runs beside it for part of the time. Release 1.0 ended
SIGNOFF PASS again (28 checks, 53 min), with its recorded figures unchanged.
The ECO's stages gave the same layout as run 40 (16,284 cells added, 12,187
removed, 54,062 nets rerouted, 15,177.4 um2 of cells), and the project's own
checks gave run 40's figures: all pass but utilization, 56.4%. The sign-off
command on the ECO's configuration ended SIGNOFF OPEN with 28 checks passed
and only the goals open, on nets rerouted.

::

    PASS  frozen       7 of 7 items passed
    PASS  slack        72 of 72 items passed
    PASS  mutants      2 of 2 items passed     (26 of 30, 19 of 20 in control)
    OPEN  goals        7 of 8 items passed
            fail nets_rerouted: 54062 (at most 26000)
    SIGNOFF OPEN lyonnesse_deq_eco (not signed off): 28 passed; open: goals

+-----------+----------------+----------------+----------------+
| mode      | SS setup, hold | TT setup, hold | FF setup, hold |
+===========+================+================+================+
| func_fast | +36.7, +33.7   | +235.8, +22.5  | +313.1, +12.8  |
+-----------+----------------+----------------+----------------+
| func_slow | +548.2, +33.7  | +702.3, +22.5  | +787.9, +12.8  |
+-----------+----------------+----------------+----------------+
| shift     | +3,380.6,      | +3,889.8,      | +4,173.4,      |
|           | +33.7          | +22.5          | +12.8          |
+-----------+----------------+----------------+----------------+

The figures at SS, the hold figures and those of func_slow and shift equal
the ones recorded for run 40. For func_fast setup at TT and FF, run 40's
record gave +228.4 and +301.5 ps: those are the report's figures
(``setup_slack_func_fast_TT_ns``, ``..._FF_ns``), while the table gives the
slack check's items, +235.8 and +313.1 ps, and both stand in the same report
of run 44 as well. We did not find why the two differ. The bench's
slow-mode pass-through reads 27.93 ns (run 40 and release 1.0: 25.37 ns,
goal 32 ns) with the bench that reads ID before it configures the node; the
cause of the change was not traced. Power at TT on the workload is 83.9 mW.

Run 42: smaller cells for the utilization
-----------------------------------------

The ECO layout holds 30,467 um2 of cells, taps and macros in a core of
236.63 x 228.42 um, 56.4%; the limit of 56% allows 30,268 um2, and release
1.0 uses 30,060. By the layout's change against release 1.0's final DEF the
ECO adds 1,710 um2 and removes 1,303 um2. The netlist edit alone (stage 13)
adds 1,522 um2 of cells for the 1,303 that it sweeps, 219 um2 net, which
already exceeds release 1.0's headroom of 209 um2. Repair then adds 102 um2
on placement (1,388 buffers, 421 inverters) and 87 um2 on global routes
(1,055 buffers, 258 inverters). The stages added no cell after the detailed
route.

Three trials took stage 15 of run 41's flow (the placed database, the
incremental global route and the congested box unchanged) at 4 threads,
and stopped before the detailed route. The old cells that a resize there
would cost no rerouted net are those whose every signal net is taken out
anyway: 26,768 cells, registers, clock gates and taps left out.

+-------------------------------------+----------------+---------+------------+-----------+
| trial (after the repair on global   | cells resized  | old     | area       | setup SS  |
| routes, setup margin 20 ps)         | (up, down)     | cells   | (um2)      | func_fast |
+=====================================+================+=========+============+===========+
| before                              |                |         | 30,467.4   | +20.9 ps  |
+-------------------------------------+----------------+---------+------------+-----------+
| power recovery, old cells locked    | 693 (371, 322) | 0       | 30,466.3   | +20.9 ps  |
+-------------------------------------+----------------+---------+------------+-----------+
| slack spent on area in a sizing     | 1,716 (1,373,  | 0       | 30,481.6   | +20.9 ps  |
| round, old cells locked             | 343)           |         |            |           |
+-------------------------------------+----------------+---------+------------+-----------+
| the same with the 26,768 old cells  | 2,377 (1,890,  | 830     | 30,489.7   | +20.9 ps  |
| unlocked                            | 487)           | resized,|            |           |
|                                     |                | 372     |            |           |
|                                     |                | moved   |            |           |
+-------------------------------------+----------------+---------+------------+-----------+

The resizer does not resize a locked cell, and it spends the slack on power
and on the near misses rather than on area, so every trial grew the area.
Unlocked, it also moved 372 old cells, which the frozen placement forbids.

An upper bound shows that no downsizing reaches the limit. Release 1.0's
logic cells outside the clock trees cover 7,683 um2; with every one of them
at the smallest cell of its function and threshold voltage the area would
fall by 240 um2 at most (127 um2 in inverters, 84 um2 in buffers), against
the 199 um2 needed, and most of those sizes were set by the repairs for
slew and setup. The utilization stays open, and its cause is the patch's
netlist: its new logic is 17% larger than the logic it replaces. Nothing
of these trials was committed.

Run 43: more route rounds without the box
-----------------------------------------

Run 37 took out no old wires and stopped after three route rounds at 896
violations, falling. Run 43 repeated it on run 41's placed database with up
to eight rounds, each taking out the wires of the nets that the last round's
violations name, at 4 threads. Setup at global route after the repair was
+21.4 ps (func_fast, SS), hold +15.0 ps at FF.

::

    Incremental routing of 23246 nets left an overflow of 7780.
    detailed route round 1: 2555 violations     routing 1129 nets again
    detailed route round 2: 10070 violations    routing 2579 nets again
    detailed route round 3: 749 violations      routing 454 nets again
    detailed route round 4: 10823 violations    routing 2458 nets again
    detailed route round 5: 5119 violations     routing 1837 nets again

Each round that takes nets out leaves their routes to an incremental global
route that overflows again (4,807 to 6,502 tracks), and the next detailed
route starts far from clean, so the count swings instead of falling. We
stopped it in round 6 after 52 minutes. The box of run 35 stays.

Run 44: make signoff with the current bench
-------------------------------------------

One call of ``make signoff SIGNOFF_JOBS=8`` from a clean clone at commit
``188b627``, in about 2 h 30 min with other runs beside it. Its bench holds
the case ``lost_middle_inverse`` in ``cuts``, and the unit benches hold the
new store clock check and solver case (not run by the sign-off command).
Release 1.0 ended SIGNOFF PASS (28 checks) with its recorded figures. The
ECO layout is run 41's, its final DEF byte for byte, with every figure of the frozen check, the own
checks and the sign-off command (16,284 cells added, 12,187 removed, 54,062
nets rerouted, the slack table of run 41), and its own checks pass but
utilization (56.4%). The ECO's sign-off ended SIGNOFF OPEN with 28 checks
passed and only the goals open, on nets rerouted.

::

    PASS  mutants      2 of 2 items passed     (26 of 30, 20 of 20 in control)
    PASS  coverage     3 of 3 items passed     (98.5% lines, 96.9% branches)
    OPEN  goals        7 of 8 items passed
            fail nets_rerouted: 54062 (at most 26000)
    SIGNOFF OPEN lyonnesse_deq_eco (not signed off): 28 passed; open: goals

The survivors are the four of release 1.0: deq_mac_array.sv:671,
deq_rst_sync.sv:27, deq_solver.sv:233 and deq_icg.sv:9. ``runs/signoff.csv``
holds this call's figures.

+-----------------------------+-------------+-------------+
| figure (sign-off command)   | run 40      | run 44      |
+=============================+=============+=============+
| checks passed, verdict      | 27, OPEN    | 28, OPEN    |
|                             | (goals,     | (goals)     |
|                             | mutants)    |             |
+-----------------------------+-------------+-------------+
| mutants caught, all and     | 25 of 30,   | 26 of 30,   |
| control                     | 19 of 20    | 20 of 20    |
+-----------------------------+-------------+-------------+
| slow pass-through (ns)      | 25.37       | 27.93       |
+-----------------------------+-------------+-------------+
| power at TT (mW, estimate)  | 84.0        | 83.9        |
+-----------------------------+-------------+-------------+
| nets rerouted               | 54,062      | 54,062      |
+-----------------------------+-------------+-------------+
