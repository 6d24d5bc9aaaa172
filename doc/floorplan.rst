Lyonnesse-DEQ floorplan
=======================

The block is a flat ASAP7 layout with 20 macros in two full-width rows and
a middle band. Eight Gram macros form the north row and the estimate and
weight stores the south row. The ninth Gram macro pairs with the solver's
register file north-east of the centre, and the alignment buffer takes the
east end of the middle band. The logic fills the bands between and around
the rows. This note derives every size of the plan, so that the outline can
be frozen at RTL freeze by changing two settings. The flow scripts are in
``flow/`` and take all sizes from ``flow/config.tcl``.

Macros
------

Every macro blocks M1 to M4 and has all its signal pins on its west edge
(M4) in its own orientation. Mirrored about the y axis (``MY``, DEF ``FN``)
the pins face east. We never mirror about the x axis, because that moves the
M4 pins off their tracks.

+------------------------+-------+-----------------+-------------+-------------+
| macro                  | count | size (um)       | area (um2)  | signal pins |
+========================+=======+=================+=============+=============+
| ``fakeram_256x64``     | 17    | 16.72 x 42.0    | 11,938      | 139         |
+------------------------+-------+-----------------+-------------+-------------+
| ``fakeram_256x128``    | 2     | 16.72 x 84.0    | 2,809       | 267         |
+------------------------+-------+-----------------+-------------+-------------+
| ``fakeregfile_128x64`` | 1     | 8.36 x 33.6     | 281         | 210         |
+------------------------+-------+-----------------+-------------+-------------+
| all                    | 20    |                 | 15,028      | 3,107       |
+------------------------+-------+-----------------+-------------+-------------+

Of these pins, 1,678 are data inputs (clocks aside), each of which needs
hold buffering at every corner.

The floorplan script finds them by master and instance path, never by name
lists or coordinates: ``u_gram_bank`` (9, sorted by index, the last one goes
to the middle band), ``u_core`` ``u_est_store`` and ``u_weight_store`` (4
each), ``u_align_buf`` (2) and ``u_solver`` (1). A count that differs stops
the flow.

Facing pairs
------------

Macros are placed in facing pairs: the west macro mirrored, so that its pins
face east, and the east macro unmirrored, with a pin channel of 10 um between
the pin edges. Pairs abut back to back, where there are no pins.

- Pair of 256x64: 2 x 16.72 + 10 = 43.44 um.
- Row of four pairs: 4 x 43.44 = 173.76 um.
- Register-file pair: 16.72 + 10 + 8.36 = 35.08 um.
- Alignment-buffer pair: 43.44 x 84.0 um.

Each channel opens north and south into the logic that uses the pins. A
channel carries up to 278 pins (two 256x64) on 42 um of M4, and routes
leave it on M3 and M5 or climb over the macros on M5 to M7.

Grid
----

Rows are 0.27 um high and sites 0.054 um wide. The M4 tracks have a pitch of
0.048 um, so a macro sits with its pins on track only if its y origin is a
multiple of 0.048 um from the die corner. Both hold on a grid of 2.16 um
(8 rows, 45 tracks). The core starts 2.16 um inside the die, and every macro
origin is a multiple of 2.16 um above it. The first macro of a row is on the
site grid, and its neighbours follow at exact macro widths, which keeps every
origin on the manufacturing grid (1 nm).

Widths
------

The core is 236.63 um wide (4,382 sites) and the die 240.95 um.

+--------------------------+-------------+---------------------------------+
| part, west to east       | width (um)  | holds                           |
+==========================+=============+=================================+
| west band                | 31.43       | head-side chain port FIFOs      |
+--------------------------+-------------+---------------------------------+
| macro rows               | 173.76      | four pairs each                 |
+--------------------------+-------------+---------------------------------+
| east band                | 31.44       | tail-side chain port FIFOs      |
+--------------------------+-------------+---------------------------------+

The rows are centred. In the middle band the register-file pair stands under
the third Gram pair with its channel in line with that pair's channel
(x = 118.31 to 153.39 um from the core's west edge), and the alignment buffer
under the fourth pair (x = 161.75 to 205.19 um). The chain adder has the
8.36 um between them and the area west of them, between the solver and the
alignment buffer.

Heights
-------

The core is 228.42 um high (846 rows) and the die 232.74 um. From south to
north:

+--------------------------+-------------+---------------------------------+
| part                     | height (um) | holds                           |
+==========================+=============+=================================+
| south band               | 8.64        | front end (west), output (east) |
+--------------------------+-------------+---------------------------------+
| store row                | 42.00       | estimates west, weights east    |
+--------------------------+-------------+---------------------------------+
| middle band              | 126.48      | MAC array, chain adder, solver, |
|                          |             | sequencer, two macro pairs      |
+--------------------------+-------------+---------------------------------+
| Gram row                 | 42.00       | Gram bank 0 to 7                |
+--------------------------+-------------+---------------------------------+
| north band               | 9.30        | AHB registers, clock and test   |
|                          |             | ports                           |
+--------------------------+-------------+---------------------------------+

The Gram row is put at the highest multiple of 2.16 um that leaves at least
the 8.64 um north band, which rounds the band up to 9.30 um. The alignment
buffer (84 um) is centred in the middle band on the 2.16 um grid, which
leaves 20.64 um below it and 21.84 um above it for wires along the rows. The
register-file pair hangs 16.32 um below the Gram row (16 um asked, rounded
to the grid), with the register file's top 1.92 um below the Gram macro's.

That gap is the only way out west for the wires of the Gram pair above it,
because the pair's channel continues into the solver pair's channel below.
The gap therefore holds no cells: a soft blockage covers it over both pairs'
width and reaches 8.64 um further west, where the wires turn into it. With
logic in it, the Gram bank's write-data selects, the chain adder and the
solver's load unit, which serve all nine Gram macros, gathered there, and
global routing overflowed its reserve by 537 to 596 tracks in runs 13 to 15
(the record of runs 14 to 18 has the steps). Kept for wires, the gap
leaves 103 tracks over the reserve at the first global route in run 17, and
70 in the final layout (run 23, 67 after the repair on global routes;
runs 24 and 25, the release, built the same layout),
mostly on M6 over the ninth Gram macro. Turning the solver pair (runs 20
and 21) moved the overflow without removing it. The congestion map shows the
overflow over the cell density (``make layout-congestion-map``):

.. image:: images/lyonnesse_deq_congestion.png
   :width: 360
   :alt: global-route overflow, in red, over the cell density, with the
         macros in blue; run 23

The image above is run 23's; run 13's, before the change, is
``images/lyonnesse_deq_congestion_run13.png``.

Outline
-------

The specification sizes the core at RTL freeze so that routed cells (clock,
repair and hold buffers included), taps and macros fill 56% of it, with an
aspect ratio of 1.3 at most:

    core area = (macros + cells after routing + taps) / 0.56

Run 7, the first full pass with port buffers, routed 29,937 um2 of cells,
taps and macros (filler and decap cells aside) in a trial outline of
235.0 x 227.0 um, which it filled to 56.1%. Run 9 then added the grid's M2
rails and denser M5 straps, which took routing space and brought more
repair buffers: 30,098 um2 in 235.8 x 227.6 um, again 56.1%. We therefore
size the core from run 9's routed area at 56% (53,746 um2) and keep 0.5%
for the repair that every new placement moves, which gives 236.6 x 228.4
um at the same proportions. The flow rounds them to whole sites and rows.
The outline was frozen at RTL freeze with these figures:

+--------------------------+------------------+---------------------+
| item                     | width x height   | area (um2)          |
|                          | (um)             |                     |
+==========================+==================+=====================+
| core                     | 236.63 x 228.42  | 54,051              |
+--------------------------+------------------+---------------------+
| die (core and 2.16 um    | 240.95 x 232.74  | 56,078              |
| margins)                 |                  |                     |
+--------------------------+------------------+---------------------+

The aspect ratio is 1.04. The routed layout of run 10 in this outline
fills 55.5% of the core (29,985 um2). The row width (173.76 um) and the
stack height (about 185 um) are the lower bounds of the outline.

Halos and blockages
-------------------

+-----------------------------+-----------+-----------------------------------+
| item                        | size (um) | purpose                           |
+=============================+===========+===================================+
| row halo, vertical edges    | 2.16      | rows end at the pin keep-out      |
+-----------------------------+-----------+-----------------------------------+
| row halo, horizontal edges  | 0.54      | two rows clear of the macro edge  |
+-----------------------------+-----------+-----------------------------------+
| hard blockage at pin edges  | 2.16      | free access to the M4 pins        |
+-----------------------------+-----------+-----------------------------------+
| soft blockage in a channel  | 5.68      | the rest of the channel, and      |
|                             |           | 4.32 beyond each end (the mouths) |
+-----------------------------+-----------+-----------------------------------+

The soft blockage keeps the placer's logic out of the channels and their
mouths, so that the pins can escape, and leaves the rows there to the repair
and hold buffers that the macro inputs need (about 50 ps each, at every
corner). Taps and end caps are placed every 25 um and at both ends of every
row piece, channel rows included.

Pins
----

+-------------+--------+-------+----------------------------------------------+
| edge        | layer  | pins  | ports                                        |
+=============+========+=======+==============================================+
| west        | M4     | 280   | ``up_*``, ``clk_up``, ``rst_up_n``           |
+-------------+--------+-------+----------------------------------------------+
| east        | M4     | 280   | ``dn_*``, ``clk_dn``, ``rst_dn_n``           |
+-------------+--------+-------+----------------------------------------------+
| south, west | M5     | 107   | ``fe_*``                                     |
| half        |        |       |                                              |
+-------------+--------+-------+----------------------------------------------+
| south, east | M5     | 75    | ``eq_*``                                     |
| half        |        |       |                                              |
+-------------+--------+-------+----------------------------------------------+
| north       | M5     | 133   | ``ahb_*``, ``hclk``, ``rst_ahb_n``,          |
|             |        |       | ``clk_fast``, ``clk_slow``,                  |
|             |        |       | ``clk_core_out``, ``rst_core_n``, test ports |
+-------------+--------+-------+----------------------------------------------+
| supply      | M9     |       | ``VDD``, ``VSS`` along the M9 straps         |
+-------------+--------+-------+----------------------------------------------+

Each group is spread evenly over its stretch of edge, 4 um clear of the
corners, on the nearest free track. At the floorplan the pins go in name
order. After the first placement they are ordered by the mean position of
the cells that each pin connects, so that the spacing stays even and the
order follows the logic.

Power grid
----------

+--------+----------------------------+-----------+---------+-----------------+
| layer  | shape                      | width (um)| pitch   | joins           |
+========+============================+===========+=========+=================+
| M1     | rails on the rows          | 0.018     | 0.27    | M2              |
+--------+----------------------------+-----------+---------+-----------------+
| M2     | rails over the M1 rails    | 0.018     | 0.27    | M1, M5          |
+--------+----------------------------+-----------+---------+-----------------+
| M5     | straps over the core       | 0.12      | 5.4     | M2, M8          |
+--------+----------------------------+-----------+---------+-----------------+
| M5     | straps over each macro     | 0.12      | 2.16    | macro M4 pins,  |
|        |                            |           |         | M6, M8          |
+--------+----------------------------+-----------+---------+-----------------+
| M6     | straps over each macro     | 0.288     | 4.32    | M5, M9          |
+--------+----------------------------+-----------+---------+-----------------+
| M8     | mesh over the block        | 0.504     | 8.64    | M5, M9          |
+--------+----------------------------+-----------+---------+-----------------+
| M9     | mesh over the block, pins  | 0.504     | 8.64    | M8, M6          |
+--------+----------------------------+-----------+---------+-----------------+

Pitches count one VDD and one VSS strap. We add narrow M5 straps over the
core, which the specification's grid does not list. The M8 straps run the
full width, so a via stack from the rails straight to M9 would short every
rail that lies under an M8 strap of the other net. The rails therefore
climb to M5, and M5 to M8.

The first grid had M1 rails alone, core straps at 10.8 um and 1.6 um mesh
straps. Its static drop reached 3.3% (run 8, 2.4% on VSS): a 0.018 um M1
rail has about 70 ohm/um, and rail pieces beside the macro pairs reached a
strap only through long runs of it. M2 rails over the M1 rails and core
straps at 5.4 um brought the drop to 0.94% on VDD and 1.11% on VSS (run 9,
83.6 mW at TT on the workload). The via stacks from the M5 straps to M8,
and from the macro M6 straps to M9, take the width of the upper strap for
their M6 and M7 pads, and the kit's deck allows at most 0.64 um there, at
an odd multiple of the 0.072 um M7 width. The mesh straps are therefore
0.504 um wide. V6 cuts stand 0.08 um apart (0.078 um gave 0.044 um of
spacing against 0.045 um), and V8 cuts 0.114 um. A grid-only layout with
these settings shows none of the deck's rules that stock blocks pass. The
kit gives M8 and M9 no resistance, so the flow sets the extraction rules'
values (8.4e-3 and 8.9e-3) for its own timing.

Clock mux
---------

After the first placement the clock mux's cells are fenced into an 8.64 um
box at the centroid of the clk_core registers. Where the box would touch a
macro or its keep-out it steps south of it, and it never enters the north
band. The timing-driven placement keeps them in the box.

Scan
----

Every ``DFFHQN`` flop outside the clock mux is rebuilt after the floorplan as
the ``SDFH`` flop of the same drive and threshold voltage, under its old name,
with SE on ``scan_en``. Flops with an asynchronous reset have no scan twin in
the kit and stay out of the chains. ``SDFH`` has only QN, so each stage
inverts: a pattern shifted through a chain of n flops comes out inverted
when n is odd.

After the first placement the scan flops are grouped by clock (clk_core,
clk_up, clk_dn, hclk). Each clock gets one chain, and the rest are handed out
one at a time to the clock whose longest chain is longest, which makes the
block's longest chain as short as it can be. Within a clock the flops are
walked in a serpentine over 10.8 um strips and the walk is cut into chains
whose lengths differ by one at most. A chain that would end on a flop whose
D comes from another clock's register (a synchronizer's first stage) swaps
its last two flops. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.
The last flop reaches the port through an AND gate with ``scan_en`` and a
port buffer, so that in the functional modes the port stays low and does
not carry a register of one clock to a port timed on another. The order is
written to ``build/layout/scan_chains.txt``.

Flow
----

+--------------------+-----------------------------------------------------+
| stage              | steps                                               |
+====================+=====================================================+
| 1_floorplan        | netlist, constraints and check_setup, outline,      |
|                    | macro rows, halos and blockages, pins               |
+--------------------+-----------------------------------------------------+
| 2_grid             | taps and end caps, supply connections, power grid,  |
|                    | supply and grid checks                              |
+--------------------+-----------------------------------------------------+
| 3_scan_swap        | scan flops                                          |
+--------------------+-----------------------------------------------------+
| 4_place_initial    | first global placement, pins by logic, clock mux    |
|                    | fence                                               |
+--------------------+-----------------------------------------------------+
| 5_scan_stitch      | 16 chains                                           |
+--------------------+-----------------------------------------------------+
| 6_place_timing     | timing-driven global placement, port buffers,       |
|                    | electrical and setup repair, detailed placement,    |
|                    | placement and grid checks, reports, outputs         |
+--------------------+-----------------------------------------------------+

Each stage writes its database and a DEF into ``build/layout/``. The last
writes ``lyonnesse_deq_placed.def`` for the early sign-off run and
``lyonnesse_deq_placed.v`` for the equivalence check. The flow runs with 8
threads. It stops on a constraint query that matches nothing, on any fault
that check_setup reports (an unconstrained endpoint, a missing port delay, an
unclocked register), on a macro outside the core, off the row grid, in
another orientation or overlapping another, on an unconnected supply pin, on
a break in the power grid, and on a failed check_placement. ``make layout``
runs it, ``make layout-check`` runs the floorplan check below and
``make layout-picture`` draws the placed block.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed DEF with the kit's LEF and
the flow's settings, and fails on any of these:

+--------------------------+---------------------------------------------------+
| rule                     | holds when                                        |
+==========================+===================================================+
| utilization              | cells, taps and macros (filler and decap cells    |
|                          | aside) fill at most 56% of the core, the aspect   |
|                          | ratio is 1.3 at most, and at most 28% of the      |
|                          | standard cells are SLVT                           |
+--------------------------+---------------------------------------------------+
| keep-outs                | every instance is placed, no cell lies in a macro |
|                          | halo or a hard blockage, every pin edge has its   |
|                          | hard keep-out                                     |
+--------------------------+---------------------------------------------------+
| pins                     | each port on its edge (and half) as in the table  |
|                          | above, on M4 or M5, supply pins on M9             |
+--------------------------+---------------------------------------------------+
| macros                   | counts per group, orientation N or FN, every pin  |
|                          | edge faces a partner's across a clear 10 um       |
|                          | channel, the rows, halves and middle band as      |
|                          | above                                             |
+--------------------------+---------------------------------------------------+
| clock mux                | its cells within one fence box, at most 30 um     |
|                          | from the clk_core centroid, outside the north band|
+--------------------------+---------------------------------------------------+
| scan                     | 16 chains from ``scan_in[i]`` to ``scan_out[i]``, |
|                          | every scan flop in one, one clock a chain, lengths|
|                          | within one a clock and the longest as short as it |
|                          | can be, no mux flop, no synchronizer at an end    |
+--------------------------+---------------------------------------------------+
| routing layers           | signal wires and pins on M1 to M7                 |
+--------------------------+---------------------------------------------------+

It traces clocks back from each clock pin through buffers, inverters and
clock gates to a port or the clock mux, and chains through buffers that
placement adds. A file that it cannot read fails it.

First runs
----------

Until the synthesized netlist existed, the flow ran on a stand-in netlist
with the top level's ports, the 20 macros under their instance paths and
28,600 cells. The first synthesized netlist (87,843 cells, 19,081 registers,
12,300 um2 of cells) ran through as well, with the reset and forwarded-clock
port delays that the constraints still lack added in a scratch file.

+---------------------------+-------------+-------------------+
| stage (seconds, 8 threads)| stand-in    | first netlist     |
+===========================+=============+===================+
| 1_floorplan               | 2.1         | 4.8               |
+---------------------------+-------------+-------------------+
| 2_grid                    | 2.4         | 2.8               |
+---------------------------+-------------+-------------------+
| 3_scan_swap               | 1.4         | 1.9               |
+---------------------------+-------------+-------------------+
| 4_place_initial           | 4.2         | 8.2               |
+---------------------------+-------------+-------------------+
| 5_scan_stitch             | 2.2         | 3.0               |
+---------------------------+-------------+-------------------+
| 6_place_timing            | 15.6        | 33.7              |
+---------------------------+-------------+-------------------+
| utilization after         | 50.3%       | 72.9%             |
| placement                 |             |                   |
+---------------------------+-------------+-------------------+
| scan flops, chains        | 8,222, 16   | 18,729, 16        |
+---------------------------+-------------+-------------------+
| longest chain             | 576         | 1,261 (clk_up,    |
|                           |             | clk_dn)           |
+---------------------------+-------------+-------------------+
| clk_core worst setup slack|             | -10.7 ps          |
| (ideal clocks)            |             |                   |
+---------------------------+-------------+-------------------+

The first netlist has twice the cell area that the outline allows for, and
fails the utilization rule at 72.9%. The check passes every other rule on
both netlists. Either the logic shrinks towards the estimate or the outline
grows. With the 14,400 um2 of cells placed (scan flops and placement repair
included), about 1,000 um2 of hold buffers, the taps and the macros, 56%
needs about 54,000 um2 (235 x 230 um), which the rows and stack above fit
with wider bands.

The chain ports' flops (1,261 a port) each take a whole chain, because a
chain keeps to one clock, so they set the longest chain. The 342 flops with
an asynchronous reset (the AHB registers among them) have no scan twin and
stay out of the chains.

Clock trees
-----------

The clock trees are built after placement, each from its own source:
clk_core from the output of the mux's OR cell, and every other clock from
its port. The modes declare clk_core as a clock generated on that output
from clk_fast or clk_slow. Built from those constraints, the tree would
start at the clk_fast port, treat the mux as a clock gate and delay the
mux's own flops by about 300 ps to balance them against the core. The tree
stage therefore declares the main mode's clocks again, with their periods,
in a mode of its own in which clk_core starts at the mux output. The modes'
constraints are read in the next stage, once the trees stand.

+---------------------------+-----------------------------------------------+
| setting                   | value                                         |
+===========================+===============================================+
| buffers                   | BUFx12, BUFx16f and BUFx24 in SLVT, BUFx24 at |
|                           | the roots                                     |
+---------------------------+-----------------------------------------------+
| leaf cluster              | 40 registers                                  |
+---------------------------+-----------------------------------------------+
| slew at the registers     | 60 ps at SS                                   |
+---------------------------+-----------------------------------------------+
| skew of the tree alone    | 40 ps, before routing                         |
+---------------------------+-----------------------------------------------+
| clock wire estimate       | M5                                            |
+---------------------------+-----------------------------------------------+

The macros' clock pins and the solver's registers sit behind clock gates,
whose clock pins are sinks of the clk_core tree. The tree balances the
branches behind the gates against the rest, so the macro clock pins need no
treatment of their own, and their arrivals fall inside the registers'
spread.

clk_fast and clk_slow drive the mux alone. Placed in the order of their
logic with the other north pins, they ended up to 185 um from the mux box,
and reaching its clock gates took 115 ps of the insertion budget at SS.
Once the mux is fenced, both pins move to the free tracks of the north edge
right above the box, where that way takes about 80 ps.

Forwarded clock
~~~~~~~~~~~~~~~

The tree leaves ``clk_core_out`` on the root net of clk_core, where it
would lead the core's registers by about 190 ps. The tree stage takes the
port off that net, which also spares the whole tree the root wire to the
north edge (about 25 ps), and gives the port a BUFx12 SLVT buffer of its
own. That buffer is fed from a net of the tree. The nets that arrive up to
120 ps before the registers' mean are tried, the nearest to the port first
and the buffer beside each net's driver, and the one that brings the port's
edge closest to the mean is kept. The port carries the 5 fF load of the
constraints.

After the tree
~~~~~~~~~~~~~~

The next stage reads every mode's constraints with the trees built, so that
the port budgets count from the registers' mean arrival. It then repairs
slew and load, setup with a margin of 10 ps and hold with a margin of
15 ps, in all six scenes (three modes at SS and FF). Routing takes about
10 ps of hold at FF from what the estimates showed. Padding every end by
that before routing cost 7,600 more hold buffers in a trial, so after the
detailed route the ends under 10 ps on extracted wires are mended and
routed again instead.

Clock measurement
~~~~~~~~~~~~~~~~~

``scripts/clock_report.tcl`` measures the trees on a saved database in
every mode at SS and FF. For each clock it takes the arrival of the rising
edge at every flop and macro clock pin, midway between the early and the
late arrival under the constraints' derates, counted from the clock's port
(through the mux for clk_core). Insertion is the latest arrival, and skew
is the latest less the earliest. The offset of ``clk_core_out`` is its
arrival at the port less the mean over clk_core's flops. The limits are
these:

+---------------------------+----------------+----------------+
| item                      | insertion (ps) | skew (ps)      |
+===========================+================+================+
| clk_core                  | 400            | 80             |
+---------------------------+----------------+----------------+
| clk_up, clk_dn, hclk      | 350            | 80             |
+---------------------------+----------------+----------------+
| ``clk_core_out`` offset   | 80             |                |
+---------------------------+----------------+----------------+

The script fails on any limit missed, on a clock that is missing or reaches
no sink, on a sink without an arrival, and on sinks that hang on the
clock's source net, which means the clock has no tree. ``make
layout-clocks`` runs it on the database after the tree's repair with
placement estimates, ``make layout-clocks-final`` on the final database
with extracted wires, and ``make layout-clocks-fails`` shows it rejecting
the placed database and a clk_core insertion limit of 250 ps.

+--------------------------+--------+-----------------------+-----------------------+
| clock                    | corner | after the tree, run 6 | routed, extracted,    |
|                          |        | (insertion, skew, ps) | run 10                |
+==========================+========+=======================+=======================+
| clk_core                 | SS     | 336.5, 26.9           | 299.9, 30.1           |
+--------------------------+--------+-----------------------+-----------------------+
| clk_core                 | FF     | 229.3, 34.3           | 195.1, 24.3           |
+--------------------------+--------+-----------------------+-----------------------+
| clk_up                   | SS     | 210.0, 8.5            | 226.7, 20.0           |
+--------------------------+--------+-----------------------+-----------------------+
| clk_dn                   | SS     | 202.0, 5.7            | 164.5, 11.7           |
+--------------------------+--------+-----------------------+-----------------------+
| hclk                     | SS     | 154.6, 7.9            | 125.6, 6.5            |
+--------------------------+--------+-----------------------+-----------------------+
| ``clk_core_out`` offset  | SS     | +12.9                 | -4.3                  |
+--------------------------+--------+-----------------------+-----------------------+
| ``clk_core_out`` offset  | FF     | +14.6                 | -1.3                  |
+--------------------------+--------+-----------------------+-----------------------+

The figures are those of func_fast. The other modes share the tree below
the mux; the mux's own path differs by mode, which moves clk_core by up to
1 ps (func_slow reads 299.0 ps at SS in run 10).

Routing
-------

Signals route on M2 to M7, and the tree's nets above the leaves on M4 to
M7. Global routing keeps 25% of every layer's capacity back, and the
routability-driven placement of stage 6 is given the same adjustment, so
that it makes room for wires against the capacity that routing will use.
Setup and hold
are judged and repaired on the global routes before the detailed route is
paid for. The detailed route is limited to 90 minutes of wall time. The
kit's technology LEF states no antenna rules, so the antenna check finds
nothing, and the kit has no diode cell. Filler and decap cells of all
three threshold voltages fill the rows, each beside its own implant, and
the router checks every rule again with them in place. No metal fill is
added, because the kit's KLayout deck has no density rule.

KLayout merges the kit's cell layouts into the final DEF (``make
layout-gds``). The macros have no layout in the kit and stay empty cells.
Any other cell without a layout stops the merge.

+--------------------+-----------------------------------------------------+
| stage              | steps                                               |
+====================+=====================================================+
| 7_cts              | clock trees in the tree mode, buffers for small     |
|                    | trees, the ``clk_core_out`` buffer                  |
+--------------------+-----------------------------------------------------+
| 8_cts_repair       | constraints with the tree, slew, setup and hold     |
|                    | repair in six scenes                                |
+--------------------+-----------------------------------------------------+
| 9_global_route     | global route, repair on global routes               |
+--------------------+-----------------------------------------------------+
| 10_detail_route    | detailed route, hold repair on extracted wires,     |
|                    | antenna check                                       |
+--------------------+-----------------------------------------------------+
| 11_final           | fill, router and grid checks, ``final.odb``,        |
|                    | ``final.def`` and the netlist, timing on extracted  |
|                    | wires                                               |
+--------------------+-----------------------------------------------------+

The first full pass with 8 threads, on the netlist of the first
synthesis:

+---------------------------+----------------------------------------------+
| item                      | result                                       |
+===========================+==============================================+
| stage times (s)           | 29, 172, 145, 133 and 75 for stages 7 to 11  |
+---------------------------+----------------------------------------------+
| clock buffers             | 570                                          |
+---------------------------+----------------------------------------------+
| hold buffers              | 3,611                                        |
+---------------------------+----------------------------------------------+
| global route              | 270 tracks over the kept-back capacity on    |
|                           | 262 edges, none over the full capacity       |
+---------------------------+----------------------------------------------+
| detailed route            | 0 violations, 963 mm of wire                 |
+---------------------------+----------------------------------------------+
| cells                     | 99,266 (SLVT 4.8%), 54% of the core with     |
|                           | taps and macros                              |
+---------------------------+----------------------------------------------+
| worst setup, SS, extracted| +33.5 ps (func_fast)                         |
+---------------------------+----------------------------------------------+
| worst hold, FF, extracted | +15.1 ps                                     |
+---------------------------+----------------------------------------------+
| sign-off slack and clocks | pass: setup +44.7 ps, hold +14.4 ps, clock   |
|                           | slew 35 ps at TT, port skew 14 ps            |
+---------------------------+----------------------------------------------+

The pass in the frozen outline (run 10), with buffers at every data port,
the gated scan outputs and the final grid:

+---------------------------+----------------------------------------------+
| item                      | result                                       |
+===========================+==============================================+
| stage times (s)           | 41, 261, 233, 182 and 102 for stages 7 to 11 |
+---------------------------+----------------------------------------------+
| clock buffers             | 566                                          |
+---------------------------+----------------------------------------------+
| hold buffers              | 2,889                                        |
+---------------------------+----------------------------------------------+
| port buffers              | 437 inputs, 388 outputs, 16 scan outputs     |
+---------------------------+----------------------------------------------+
| global route              | 525 tracks over the kept-back capacity on    |
|                           | 510 edges, none over the full capacity       |
+---------------------------+----------------------------------------------+
| detailed route            | 0 violations, 968 mm of wire                 |
+---------------------------+----------------------------------------------+
| cells                     | 99,590 (SLVT 7.0%), 55.5% of the core with   |
|                           | taps and macros                              |
+---------------------------+----------------------------------------------+
| worst setup, SS, extracted| +22.5 ps (func_fast), +462 ps (func_slow),   |
|                           | +3,501 ps (shift)                            |
+---------------------------+----------------------------------------------+
| worst hold, FF, extracted | +12.1 ps                                     |
+---------------------------+----------------------------------------------+

Hand-off views
--------------

``make views`` writes the views for chip integration into
``build/layout/views/`` from the final database: a timing view (Liberty)
for each mode at SS and FF, each in a session of its own with only that
corner's libraries loaded, because with both loaded the fast view takes
the slow corner's clock-to-output and hides hold misses at the top. The
constraints are read without the port driver, which a timing model would
count into every arc. The SS session of each mode writes the mode's SDC as
the timer read it, and the first session also writes the abstract (LEF),
the netlist and the parasitics (SPEF, the kit's one set of extraction
rules). The GDS is copied beside them.
