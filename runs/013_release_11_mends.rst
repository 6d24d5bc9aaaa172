Runs 45 to 45c: release 1.1's mends in the layout
=================================================

Three behaviours of release 1.1's RTL were mended in ``eco/rtl.patch``: the
front end now holds the next slot mark while a committed copy waits, every
core reset reloads the committed copy whatever the AHB reset does around it,
and ``dn_rx`` framing breaks raise FRAMING when the beat is consumed, in every
step. The mends change three register inputs (``u_core.u_fe_in.ready``,
``u_regs.u_cfg_sync.request``, ``u_chain_adder.framing_event``) and remove
two registers (``u_regs.hold_ahb``, ``u_regs.hold_core``). These runs carry
them into the layout.

Runs 45a to 45c: the mended patch as one ECO
--------------------------------------------

Run 45a is ``make eco-layout`` with the mended patch on release 1.0's
database, as runs 40 to 44 built the first patch, at 4 threads (commit
``7927ced``). Synthesis of the mended copy gives 87,744 cells (88,146 for the
first patch), and the change list has 2,871 changed endpoints, 12,588 cells
and 270 registers to add (12,801 and 272 for the first patch). Placement
took 247 s. The route stage did not close:

::

    congested box (66.8, 60.0) - (198.2, 180.0) um: 43908 nets with a pin in it, 26765 wires taken out
    detailed route round 1: 450 violations      (52 iterations, 3,189 s)
    routing 304 nets again
    detailed route round 2: 4620 violations
    routing 1352 nets again
    detailed route round 3: 431 violations
    Error: 15_eco_route.tcl, 224 detailed route left 431 violations

The router placed the violations of round 1 in one spot, "more nets than
tracks" from (96.5, 137.6) to (99.8, 143.8) um, with OA332 and OA222 cells
under them. In the placed DEF, the box from x 95 to 101 um and y 136 to 145 um
holds 89 new OA332x1 and 27 new OA222x2 cells, the Gram bank's write
multiplexers that the change list builds again, and 16 and 7 of the release's,
next to the ninth Gram macro's write port (macro at y 121 um, the solver's
register file at y 127 um). The 10 x 10 um bins there hold 340 to 420 new
cells each, the most of the core. Setup at global route was +18.4 ps at SS
(func_fast), so timing was not the problem.

Runs 45b and 45c repeated stages 14 and 15 on run 45a's netlist stage with
more room for the new cells when they are legalized:

+-----+------------------------------------+-----------------------------------+
| run | padding of the new cells           | detailed route, first round       |
+=====+====================================+===================================+
| 45b | two sites on either side, all      | 4,185 violations after 6          |
|     |                                    | iterations, "the count no longer  |
|     |                                    | falls"                            |
+-----+------------------------------------+-----------------------------------+
| 45c | three sites for the 2,291 cells    | 1,260 violations and slowly       |
|     | with seven signal pins or more,    | falling when it was stopped       |
|     | one for the rest                   |                                   |
+-----+------------------------------------+-----------------------------------+

Neither is better than run 45a at the same point of its route, so the
padding of run 34 stays. The first patch's placement, which runs 40, 41 and
44 built the same each time, routes in one call.

Run 45: the mends as a second ECO
---------------------------------

The mends change only the three endpoints above, so they are laid out as a
second ECO on the first patch's routed layout: ``make eco-layout-first``
builds that layout from ``eco/rtl_base.patch`` (the patch of commit
``28a00b5``) as runs 40 to 44 did, and ``make eco-layout-mend`` runs the same
stages on it with the mended netlist, the first patch's synthesized netlist
as the old one, and the prefix ``eco2_`` for new cells and nets. Stage 13
needed one change: the two removed registers set each other through one gate,
which still drove the second when the first one's output was traced, so the
data logic of every removed register now goes before their outputs
(commit ``81d8f9f``).

The first ECO came out as before: its change list is run 40's (2,871
endpoints, 12,801 cells, box (61.1, 57.1) - (206.8, 180.0) um with 31,023
wires taken out) and the detailed route closed in its first call. The
second ECO's change list and route (stages run outside make at commit
``81d8f9f`` on a copy of the first layout, then by make):

::

    changed         3 endpoints
    proofs          16845 pairs: 16845 proved equal, 0 refuted, 0 undecided; 262 pairs: 261 proved equal, 1 refuted, 0 undecided
    cells to add    16 (24 nets of the new netlist found in the database, 19 of them by a proof)
    registers removed 2, 0 of them taken out of their chains
    cells swept 24
    global route: 145 changed nets, 45 wires taken out
    congested box (89.0, 115.8) - (100.8, 127.0) um: 1076 nets with a pin in it, 1068 wires taken out
    detailed route round 1: 0 violations
    antenna violations: 0
    13_eco_netlist 2.67 s   14_eco_place 186.05 s   15_eco_route 513.23 s   16_eco_repair 149.94 s   17_eco_final 109.66 s

The flow's own timing after stage 16 (ps):

+-----------+----------+----------+---------+---------+
| mode      | setup SS | setup FF | hold SS | hold FF |
+===========+==========+==========+=========+=========+
| func_fast | +28.8    | +277.2   | +34.1   | +12.6   |
+-----------+----------+----------+---------+---------+
| func_slow | +510.7   | +770.4   | +34.1   | +12.6   |
+-----------+----------+----------+---------+---------+
| shift     | +3,347.9 | +4,160.0 | +34.1   | +12.6   |
+-----------+----------+----------+---------+---------+

The floorplan check on this layout passes every rule but utilization, 56.4%
(30,480 um2, run 44 30,467 um2), with 6.3% SLVT cells. The frozen exceptions
of both ECOs are those of the first, less the two removed registers: 12,187
removed cells and 270 added registers (``scripts/eco_frozen.py`` now keeps
only removed cells that release 1.0's layout holds, since the second ECO
also removes cells that the first one's repairs added).

Run 45's sign-off
~~~~~~~~~~~~~~~~~

``make eco-signoff SIGNOFF_JOBS=8`` at commit ``3ad5783``, in a clone whose
release 1.0 layout and sign-off (SIGNOFF PASS, 29 checks) ran at ``28a00b5``,
took 84 minutes. The make-built final DEF is byte for byte the one of the
stages run outside make, and ``make eco-frozen-current`` found the committed
list current. Own checks: floorplan rules pass but utilization (56.4%);
clk_core 305.1/70.2 ps at SS and 204.0/58.0 ps at FF, clk_up 204.1/11.6 ps,
clk_core_out -6.3 and -5.4 ps; scan shift 16 of 16; four-state reset 16 of
16; scan_en slew 283.1 ps at SS; views within 5.6 ps of flat timing.

::

    PASS  frozen       7 of 7 items passed
    PASS  slack        72 of 72 items passed
    PASS  bench        19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        7 of 8 items passed
            fail nets_rerouted: 54339 (at most 26000)
    FAIL  record       18 of 19 items passed
            fail excepted_endpoints: 20510, recorded as 20512 (within 0.02)
    SIGNOFF FAIL lyonnesse_deq_eco (not signed off): 28 passed; failed: record; open: goals

The record's miss is the two removed registers; worst setup +36.7 ps and hold
+12.9 ps, power 83.8 mW at TT. Not run on this layout: the switching results
and the picture.
