Lyonnesse-DEQ integration notes
===============================

Lyonnesse-DEQ is a flat ASAP7 hard block of 240.95 x 232.74 um with 20 SRAM
macros inside. It takes five clocks and four resets, forwards its core
clock to the front end and the output sink, and has 875 signal pins on its
edges and its supply pins on M9. These notes give what the top needs to
place, connect, time and test it. Ports, formats and registers are
specified in the interface specification, and the behaviour behind them in
the specification.

The block is signed off: ``make signoff`` ended SIGNOFF PASS on the layout
and views of these notes. Unless a figure says otherwise it comes from run 25, the
routed layout that ``make signoff`` built from a clean checkout of commit
``23d22b1``, and its hand-off views. Figures that rest on the macros'
typical-only timing or power views are marked as estimates.

Ports and budgets
-----------------

The block's constraints give every data port a budget against one clock,
counted from that clock's mean arrival at the block's registers. An input
budget is the latest time after that edge at which the top may present
the input. An output budget is the time that the top keeps for itself
after the port, before the next edge. Every minimum is 0: an input may change
at the reference edge itself, and an output may change right after it. The constraints assume a ``BUFx4_ASAP7_75t_R``
driving every input and 5 fF on every output. The block's timing views
leave the driver out.

Budgets in ps, with the core period of each mode (1,000, 2,034.5 and
10,000 ps):

+-------------------+--------------------------------+-----------+------------+-----------+-----------+--------+
| interface         | ports                          | clock     | budget     | func_fast | func_slow | shift  |
+===================+================================+===========+============+===========+===========+========+
| front-end input   | ``fe_tdata``, ``fe_tuser``,    | clk_core  | 40% of the | 400       | 813.8     | 4,000  |
|                   | ``fe_tlast``, ``fe_tvalid``    |           | core       |           |           |        |
|                   | in, ``fe_tready`` out          |           | period     |           |           |        |
+-------------------+--------------------------------+-----------+------------+-----------+-----------+--------+
| equalized output  | ``eq_tdata``, ``eq_tuser``,    | clk_core  | 45%        | 450       | 915.5     | 4,500  |
|                   | ``eq_tlast``, ``eq_tvalid``    |           |            |           |           |        |
|                   | out, ``eq_tready`` in          |           |            |           |           |        |
+-------------------+--------------------------------+-----------+------------+-----------+-----------+--------+
| head-side chain   | ``up_*``, in and out           | clk_up    | 1,150 ps   | 1,150     | 1,150     | 1,150  |
+-------------------+--------------------------------+-----------+------------+-----------+-----------+--------+
| tail-side chain   | ``dn_*``, in and out           | clk_dn    | 1,150 ps   | 1,150     | 1,150     | 1,150  |
+-------------------+--------------------------------+-----------+------------+-----------+-----------+--------+
| AHB-Lite inputs   | ``ahb_*`` in, ``rst_ahb_n``    | hclk      | 2,000 ps   | 2,000     | 2,000     | 2,000  |
+-------------------+--------------------------------+-----------+------------+-----------+-----------+--------+
| AHB-Lite outputs  | ``ahb_hreadyout``,             | hclk      | 2,200 ps   | 2,200     | 2,200     | 2,200  |
|                   | ``ahb_hresp``, ``ahb_hrdata``  |           |            |           |           |        |
+-------------------+--------------------------------+-----------+------------+-----------+-----------+--------+
| scan, chains 0 to | ``scan_in``, ``scan_out`` 0 to | clk_core  | 40%        | 400       | 813.8     | 4,000  |
| 12                | 12                             |           |            |           |           |        |
+-------------------+--------------------------------+-----------+------------+-----------+-----------+--------+
| scan, chains 13,  | ``scan_in``, ``scan_out`` 13,  | clk_up,   | 40% of the | 1,024,    | 1,024,    | 4,000  |
| 14, 15            | 14, 15                         | clk_dn,   | chain's    | 1,024,    | 1,024,    |        |
|                   |                                | hclk      | clock      | 1,600     | 1,600     |        |
+-------------------+--------------------------------+-----------+------------+-----------+-----------+--------+

The other inputs have no budget:

+------------------------------+-----------------------------------------------------+
| port                         | constraint                                          |
+==============================+=====================================================+
| clk_fast, clk_slow, clk_up,  | clocks (next section)                               |
| clk_dn, hclk                 |                                                     |
+------------------------------+-----------------------------------------------------+
| rst_core_n, rst_up_n,        | asynchronous, with the wire to every register       |
| rst_dn_n                     | bounded to 1,000 ps (func_fast), 2,034.5 ps         |
|                              | (func_slow) and 5,000 ps (shift), no hold check     |
+------------------------------+-----------------------------------------------------+
| test_mode, scan_en           | constants by case analysis (0 in func_fast and      |
|                              | func_slow, 1 in shift), timed in no mode            |
+------------------------------+-----------------------------------------------------+

``clk_core_out`` is the forwarded clock and has no output delay. The
``fe_`` and ``eq_`` budgets include the top's own clock tree below
``clk_core_out``: the front end and the sink launch and capture that much
later than the port's edge.

Clocks
------

The sources are asynchronous to one another, and in every mode each
crossing inside the block is bounded by a maximum delay with no hold check. The constraints
declare these clocks in each mode (periods in ps):

+---------------+---------------------------+-----------+-----------+----------+------------------+
| clock         | source                    | func_fast | func_slow | shift    | setup            |
|               |                           |           |           |          | uncertainty (ps) |
+===============+===========================+===========+===========+==========+==================+
| clk_fast      | port                      | 1,000     | 1,000     | 10,000   | 30 (shift 300)   |
+---------------+---------------------------+-----------+-----------+----------+------------------+
| clk_slow      | port                      | 2,034.5   | 2,034.5   | 10,000   | 61.1 (300)       |
+---------------+---------------------------+-----------+-----------+----------+------------------+
| clk_core      | output of the mux's OR    | from      | from      | from     | as its source    |
|               | cell                      | clk_fast  | clk_slow  | clk_slow |                  |
+---------------+---------------------------+-----------+-----------+----------+------------------+
| clk_core_out  | port, from clk_core       | as        | as        | as       | as clk_core      |
|               |                           | clk_core  | clk_core  | clk_core |                  |
+---------------+---------------------------+-----------+-----------+----------+------------------+
| clk_up,       | ports                     | 2,560     | 2,560     | 10,000   | 76.8 (300)       |
| clk_dn        |                           |           |           |          |                  |
+---------------+---------------------------+-----------+-----------+----------+------------------+
| hclk          | port                      | 4,000     | 4,000     | 10,000   | 120 (300)        |
+---------------+---------------------------+-----------+-----------+----------+------------------+

clk_core and clk_core_out are generated clocks of divide ratio 1.
The hold uncertainty is 8 ps on every clock. Cells are derated by 0.95 and
1.05, the macros by 0.90 and 1.10. In shift the tester drives every clock
port at 10 ns.

The trees start at the clock pins, and clk_core at the mux output. The
clock script measured them on the extracted layout (insertion from the pin,
through the mux for clk_core, and skew, in ps):

+-------------------+--------------------+--------------------+--------------------+
| clock             | target             | SS                 | FF                 |
+===================+====================+====================+====================+
| clk_core          | 400, 80            | 298.5, 32.4        | 199.8, 34.2        |
+-------------------+--------------------+--------------------+--------------------+
| clk_up            | 350, 80            | 200.8, 8.1         | 130.0, 6.0         |
+-------------------+--------------------+--------------------+--------------------+
| clk_dn            | 350, 80            | 123.1, 5.9         | 80.5, 4.5          |
+-------------------+--------------------+--------------------+--------------------+
| hclk              | 350, 80            | 118.5, 4.7         | 76.6, 5.0          |
+-------------------+--------------------+--------------------+--------------------+

The figures are those of func_fast. Through the mux's slow side
(func_slow and shift) clk_core's latest arrival and skew differ by at most
0.2 ps; the other clocks do not differ. The clk_core figures include the 20 macro clock pins, whose loads
come from the typical-only views.

Forwarded clock
~~~~~~~~~~~~~~~

``clk_core_out`` is clk_core after the mux, driven by a BUFx12 SLVT buffer
of its own that is fed from a net of the clk_core tree. The net is chosen
so that the port's edge lies close to the mean arrival at the core's
registers, which is where the ``fe_`` and ``eq_`` budgets count from. The
specification allows 80 ps between the two. Run 25 puts the port's edge
5.6 ps before the mean arrival of clk_core at its flops at SS (271.3 ps
against 276.9 ps from the clk_fast pin) and 5.0 ps before it at FF, in
every mode. The top can therefore take the edge at ``clk_core_out`` as the
reference of the ``fe_`` and ``eq_`` budgets. The port's load is 5 fF in
the constraints, so the top should buffer it next to the pin.

Resets
------

Every reset is active low and asserts asynchronously. What each one clears
is specified in the specification's section "Resets".

+------------+-----------------------------------------+----------------------------------+
| reset      | release                                 | clock that must run to release   |
+============+=========================================+==================================+
| rst_core_n | through synchronizers in clk_core and,  | clk_slow, from which clk_core    |
|            | for the mux, in clk_fast, clk_slow and  | runs during the reset, and hclk  |
|            | hclk                                    | and clk_fast for the mux's sides |
+------------+-----------------------------------------+----------------------------------+
| rst_up_n,  | through a synchronizer in the link      | clk_up or clk_dn                 |
| rst_dn_n   | clock                                   |                                  |
+------------+-----------------------------------------+----------------------------------+
| rst_ahb_n  | used directly, released by the fabric   | hclk                             |
|            | on an hclk edge within the AHB input    |                                  |
|            | budget                                  |                                  |
+------------+-----------------------------------------+----------------------------------+

A link port that a node never uses (the head's ``up_`` port, the tail's
``dn_`` port, both at a single node) may stay unclocked with its reset
held low. In shift, ``test_mode`` bypasses every synchronizer and each
domain follows its reset pin.

A core reset of release 1.1 may be of any width. In release 1.0
``rst_core_n`` must stay low for at least three clk_slow cycles (6.1 ns),
since a shorter reset on clk_fast leaves both gates of the clock mux open
(specification, section Known limits).

No order of release is required, because each reset alone is specified.
The order changes only what software sees. After power-up,
``EVENTS.CORE_RESET`` is set only if the core reset outlasts the AHB reset
by a few hclk cycles, and in release 1.0 a core reset between an AHB reset
and the next COMMIT loads the reset configuration. The transmit FIFOs are cleared only
by their link resets, so both link resets must be applied at power-up.

The testbench powers up in this order, with every clock running:

1. All four resets asserted together for 20 hclk cycles.
2. ``rst_ahb_n`` released just after an hclk edge.
3. ``rst_core_n`` and the link resets of the running ports released up to
   10 ns later. A port whose clock is stopped keeps its reset.
4. Once COMMIT reads 0, after the core's reload at the end of its reset,
   the configuration written (ROLE to SHIFTS, and WAIT_LIMIT in release 1.1),
   then COMMIT, which reads 0 again once the core has taken it. With both
   core clocks running, STATUS settles at 0x3C.
5. The front end is started. In release 1.1 the core runs with the undefined
   power-up content of the committed copy until that COMMIT, so the front
   end must not send before it.

Modes
-----

+-----------+-----------+---------+-----------------+------------------------------------------+
| mode      | test_mode | scan_en | clk_core source | entry                                    |
+===========+===========+=========+=================+==========================================+
| func_slow | 0         | 0       | clk_slow        | after rst_core_n, with CLK_SWITCH at 0   |
+-----------+-----------+---------+-----------------+------------------------------------------+
| func_fast | 0         | 0       | clk_fast        | a switch request from func_slow (Clock   |
|           |           |         |                 | switching below)                         |
+-----------+-----------+---------+-----------------+------------------------------------------+
| shift     | 1         | 1       | clk_slow,       | both pins high, every clock port at      |
|           |           |         | forced          | 10 ns, then a reset pulse                |
+-----------+-----------+---------+-----------------+------------------------------------------+

``test_mode`` closes the mux's fast gate, makes the slow side refuse
every switch request and bypasses the reset synchronizers. ``scan_en`` is
the SE pin of every scan flop, opens every clock gate (the macros' among
them) and lets each chain's last flop through the AND gate in front of its
``scan_out`` port. In the functional modes the ``scan_out`` ports stay
low.

To enter shift, the tester raises ``test_mode`` and ``scan_en``, runs every
clock port at 10 ns, asserts the resets for 8 cycles and releases them, so
that the mux opens its slow gate. This is the sequence of the scan shift
check, which shifted 96 bits through all 16 chains of run 25's routed
netlist as expected.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and keeps to one clock.
Every SDFH flop inverts, so a chain's output is inverted when its number
of flops and inverters is odd. The verification plan gives the parity of
each chain. The flow writes the order to ``scan_chains.txt`` in the layout
folder. The chains are stitched clock by clock in a fixed order, which the
constraints list so that each chain's ports are timed against its clock,
and the flow stops if the two differ. In run 25:

+--------+----------+-----------------+
| chains | clock    | flops a chain   |
+========+==========+=================+
| 0-9    | clk_core | 1,230           |
+--------+----------+-----------------+
| 10-12  | clk_core | 1,229           |
+--------+----------+-----------------+
| 13     | clk_up   | 1,261           |
+--------+----------+-----------------+
| 14     | clk_dn   | 1,261           |
+--------+----------+-----------------+
| 15     | hclk     | 85              |
+--------+----------+-----------------+

A load takes 1,261 shift cycles, 12.6 us at 10 ns. The flops with an
asynchronous reset, the AHB registers among them, have no scan twin in the
kit and stay out of the chains, as do the mux's own flops. No mode's
constraints describe capture (``test_mode`` high and ``scan_en`` low).

Scan enable
-----------

``scan_en`` is a constant in every mode, so the timing of the modes says
nothing about how long a change of it takes. We measure its buffer tree on
the routed layout without clocks or case analysis instead.
``make scan-enable-report`` runs ``scripts/scan_enable_report.tcl`` on a
final database (``SCAN_ENABLE_DB``, by default the one in the layout
folder). The script walks the port's net through every buffer and inverter
to the loads, extracts the parasitics with the kit's rules, and reports
the early and late arrival and the slew at every load at SS and FF. The
port is driven by the constraints' BUFx4, the derates are those of the
constraints, and times count from the edge at the pin. The script fails on
a database it cannot read, a port that is missing or drives no load, a
tree net without parasitics, a missing group of loads, loads of any other
kind, a count of scan-out gates other than 16, and an arrival, slew or
path that it cannot parse.
``make scan-enable-report-fails`` shows it failing on a missing database,
on a port name that the layout lacks (``scan_enable``), on a port without
loads (``ahb_hprot[0]``) and on ``test_mode``, whose loads are no scan
pins.

The repairs built a tree of 1,234 buffers and inverters, with up to 21 of
them between the port and a load. Run 25, measured by ``make signoff``
(times in ps):

+--------+-----------------------+--------+----------+---------+------------+
| corner | loads                 | count  | earliest | latest  | worst slew |
+========+=======================+========+==========+=========+============+
| SS     | scan flop SE          | 18,594 | 44.3     | 1,831.3 | 245.1      |
+--------+-----------------------+--------+----------+---------+------------+
| SS     | clock gate SE         | 20     | 213.7    | 1,814.7 | 151.5      |
+--------+-----------------------+--------+----------+---------+------------+
| SS     | scan-out gate input   | 16     | 299.0    | 1,782.1 | 222.8      |
+--------+-----------------------+--------+----------+---------+------------+
| SS     | ``scan_out`` port     | 16     | 425.1    | 1,990.8 | 47.1       |
+--------+-----------------------+--------+----------+---------+------------+
| FF     | scan flop SE          | 18,594 | 22.0     | 898.4   | 129.1      |
+--------+-----------------------+--------+----------+---------+------------+
| FF     | clock gate SE         | 20     | 112.2    | 884.1   | 82.7       |
+--------+-----------------------+--------+----------+---------+------------+
| FF     | scan-out gate input   | 16     | 153.7    | 865.3   | 115.3      |
+--------+-----------------------+--------+----------+---------+------------+
| FF     | ``scan_out`` port     | 16     | 214.6    | 967.1   | 20.1       |
+--------+-----------------------+--------+----------+---------+------------+

The latest load is an SE pin of the AHB registers' held configuration
(``u_regs.cfg_hold``) at SS and of the MAC array at FF. The tree holds no
macro, so these figures do not rest on the typical-only views. Its worst
slew, 245 ps at SS, is within the Liberty's 320 ps. scan_en is constant in
every mode, so the timer gives the tree no slew while the case analysis
stands, and run 19's tree reached 599 ps behind small inverters that no
repair had seen. The flow now lifts the case analysis on scan_en for one
electrical repair at global route and one on extracted wires, and the
sign-off command's electrical check, which reads these pins, passes.

A change of ``scan_en`` must therefore reach every load at least the SE
setup time before the next rising edge arrives there, which takes up to
1.83 ns at SS. Nor may it come so soon after an edge that it overtakes
that edge on its way to a flop: the nearest load sees the change after
44 ps at SS and 22 ps at FF, while clk_core reaches its flops up to
300 ps (SS) and 200 ps (FF) after its pin. A change in the middle of the
10 ns shift period meets both, with more than 3 ns to spare before the
next edge less the SE setup time. The ``scan_out`` ports show the
chains' last flops within 1.99 ns of a rising ``scan_en``. ``test_mode``,
the other constant, reached its 27 loads within 573.5 ps at SS on run 13
(the ``test_mode`` case of ``make scan-enable-report-fails``), which was
not measured again.

Clock switching
---------------

Software switches clk_core between its sources through the CLK_SWITCH
register, at a slot boundary with the chain idle:

1. Wait for ``STATUS.CORE_IDLE``, which is set between slots while the
   chain adder is idle. Check that the target's presence flag
   (``STATUS.FAST_PRESENT`` or ``SLOW_PRESENT``) is set and that
   ``STATUS.SWITCH_BUSY`` is clear.
2. Write the target to ``CLK_SWITCH[0]`` (1 fast, 0 slow).
3. Poll STATUS until ``SWITCH_BUSY`` clears, then read EVENTS.
   ``SWITCH_DONE`` means that ``STATUS.CLK_SOURCE`` now shows the target.
   ``SWITCH_REFUSED`` means that the mux stayed on its source, because the
   core was not idle, the target was absent, ``test_mode`` was high, a
   switch was still in progress or the core was in reset. Clear the event
   by writing 1 to it and try again at the next slot boundary.

The testbench switches this way in the gap between two slots, and offers
the next slot's streams only once ``STATUS.CLK_SOURCE`` shows the new
source.

A write that names the running source completes at once with
``SWITCH_DONE`` and makes no request. The running side decides in its own
clock, so a stopped source cannot be left by a switch, only by
``rst_core_n``. The specification bounds a switch at 6 cycles of clk_slow,
from the hclk edge that writes CLK_SWITCH to the first clk_core edge from
the new source, with no clk_core phase under 500 ps. The measured results
on the RTL and the netlists are in the document "Clock switching test
results".

Power
-----

The block has no ring. Its supply pins are the full-length M9 straps of
the grid, 27 for each net, vertical over the core (y from 2.151 to
230.589 um). Coordinates are from the die's lower left corner:

+-----+-------+--------+----------------------+-----------+------------+
| net | layer | straps | first centre, x (um) | pitch (um)| width (um) |
+=====+=======+========+======================+===========+============+
| VSS | M9    | 27     | 6.48                 | 8.64      | 0.504      |
+-----+-------+--------+----------------------+-----------+------------+
| VDD | M9    | 27     | 10.80                | 8.64      | 0.504      |
+-----+-------+--------+----------------------+-----------+------------+

VDD and VSS straps alternate every 4.32 um. The top lands its grid on
these straps and on nothing below M9. The grid below them, as
``flow/2_grid.tcl`` builds it from ``flow/config.tcl``:

+--------+----------------------+------------+------------+-------------+
| layer  | shape                | width (um) | pitch (um) | offset (um) |
+========+======================+============+============+=============+
| M1, M2 | rails on every row   | 0.018      | 0.27       |             |
+--------+----------------------+------------+------------+-------------+
| M5     | straps over the core | 0.12       | 5.4        | 2.7         |
+--------+----------------------+------------+------------+-------------+
| M5     | straps over macros   | 0.12       | 2.16       | 1.08        |
+--------+----------------------+------------+------------+-------------+
| M6     | straps over macros   | 0.288      | 4.32       | 2.16        |
+--------+----------------------+------------+------------+-------------+
| M8     | horizontal mesh      | 0.504      | 8.64       | 4.32        |
+--------+----------------------+------------+------------+-------------+
| M9     | vertical mesh, pins  | 0.504      | 8.64       | 4.32        |
+--------+----------------------+------------+------------+-------------+

Offsets count from the core's lower left corner, 2.16 um inside the die.
The rails climb to M5 and M5 to M8, never straight to M9, and the macros
connect on their M4 pins. The floorplan document derives these sizes. Run
25's static drop on the workload at TT is 0.79% on VDD and 0.75% on VSS,
at 83.3 mW (estimates, because the macros' power is the specification's
assumed figure on typical views). The top's drop adds to the block's.

Layers
------

+--------+---------------------------------------------------------------+
| layer  | used by the block                                             |
+========+===============================================================+
| M1     | cell pins, supply rails                                       |
+--------+---------------------------------------------------------------+
| M2     | signal routing, supply rails over the M1 rails                |
+--------+---------------------------------------------------------------+
| M3     | signal routing                                                |
+--------+---------------------------------------------------------------+
| M4     | signal routing, clock nets above the leaves, west and east    |
|        | pins (560), macro pins                                        |
+--------+---------------------------------------------------------------+
| M5     | signal routing, clock nets, supply straps, north and south    |
|        | pins (315)                                                    |
+--------+---------------------------------------------------------------+
| M6, M7 | signal routing, clock nets, and on M6 supply straps over the  |
|        | macros                                                        |
+--------+---------------------------------------------------------------+
| M8     | supply mesh                                                   |
+--------+---------------------------------------------------------------+
| M9     | supply mesh and supply pins                                   |
+--------+---------------------------------------------------------------+

Signals route on M2 to M7, and the macros block M1 to M4 over their
area. The abstract (LEF) of run 25's views blocks M1 to M9 over the whole
outline, so the top routes around the block and reaches the signal pins at
the edges: ``up_*``, ``clk_up`` and ``rst_up_n`` on the west edge
(M4), ``dn_*``, ``clk_dn`` and ``rst_dn_n`` on the east edge (M4), ``fe_*``
on the west half and ``eq_*`` on the east half of the south edge (M5), and
the AHB, clock, reset and test ports on the north edge (M5). The pins sit
4 um clear of the corners, in the order of the logic behind them.

Macros
------

The 20 macros (17 ``fakeram_256x64``, 2 ``fakeram_256x128`` and one
``fakeregfile_128x64``) have only the kit's typical timing view, which the
slow and fast scenes share, and no layout: the GDS holds them as empty
cells, and the chip's final GDS needs their real layouts. The constraints
derate them by 10% instead of 5%. The kit's Verilog models serve the two
RAM types, and the register file's model is the testbench's
(``tb/fakeregfile_128x64.sv``). These figures rest on the typical views
and are estimates:

- Setup and hold of every path to or from a macro, and so the block's
  worst slacks. The sign-off command marks such paths as estimates.
- The macros' power, taken from the specification (1.2 mW per 256x64,
  2.0 mW per 256x128, 1.0 mW for the register file), and with it the
  power on the workload and the static IR drop.
- The load of the macro clock pins in the clk_core figures.

Hand-off views
--------------

``make views`` writes these into ``views/`` of the layout folder
(``build/layout`` by default), from the final database. Each session
extracts the wires for its timer as the final stage does, times each input
of a gate on its own as the sign-off command does, and fails if its view
misses hold. No TT view is written. The timing views carry no power, and
the block's power at TT is the sign-off figure of the section on power; a
top that times at TT can read the routed netlist with the SPEF.

+-----------------------------------------+----------------------------------------------+
| file                                    | contents                                     |
+=========================================+==============================================+
| ``lyonnesse_deq_MODE_ss.lib``,          | timing view (Liberty) of each mode           |
| ``lyonnesse_deq_MODE_ff.lib``           | (func_fast, func_slow, shift) at each        |
|                                         | corner, each written in a session of its own |
|                                         | without the port driver                      |
+-----------------------------------------+----------------------------------------------+
| ``lyonnesse_deq_MODE_ss.slack``,        | worst setup and hold slack of the session,   |
| ``lyonnesse_deq_MODE_ff.slack``         | and the worst hold from the inputs and to    |
|                                         | the outputs at 0 ns of external delay        |
+-----------------------------------------+----------------------------------------------+
| ``lyonnesse_deq_MODE.sdc``              | each mode's constraints as the timer read    |
|                                         | them                                         |
+-----------------------------------------+----------------------------------------------+
| ``lyonnesse_deq_ss.spef``,              | parasitics of each corner's session (the     |
| ``lyonnesse_deq_ff.spef``               | kit's one set of rules)                      |
+-----------------------------------------+----------------------------------------------+
| ``lyonnesse_deq.lef``                   | abstract                                     |
+-----------------------------------------+----------------------------------------------+
| ``lyonnesse_deq.v``                     | routed netlist without taps and fill         |
+-----------------------------------------+----------------------------------------------+
| ``lyonnesse_deq.gds``                   | layout, the macros as empty cells            |
+-----------------------------------------+----------------------------------------------+
| ``MANIFEST.txt``                        | size and SHA-256 of every view, headed by    |
|                                         | the commit and layout that made them. Every  |
|                                         | view but the GDS names them in its first line|
+-----------------------------------------+----------------------------------------------+

Run 25's view sessions, which leave the port driver out, meet hold at
every input and output at 0 ns of external delay (times in ps; the
inputs' and outputs' figures are the worst hold from an input and to an
output):

+-----------+--------+---------+------+---------------------------+----------------------------+
| mode      | corner | setup   | hold | inputs                    | outputs                    |
+===========+========+=========+======+===========================+============================+
| func_fast | SS     | 28.7    | 34.0 | 48.1 (``ahb_hwdata[29]``) | 124.9 (``ahb_hrdata[8]``)  |
+-----------+--------+---------+------+---------------------------+----------------------------+
| func_fast | FF     | 315.5   | 10.5 | 10.5 (``fe_tdata[5]``)    | 54.5 (``dn_tx_tdata[57]``) |
+-----------+--------+---------+------+---------------------------+----------------------------+
| func_slow | SS     | 567.1   | 34.0 | 48.1 (``ahb_hwdata[29]``) | 124.9 (``ahb_hrdata[8]``)  |
+-----------+--------+---------+------+---------------------------+----------------------------+
| func_slow | FF     | 800.0   | 10.1 | 10.1 (``fe_tdata[5]``)    | 54.5 (``dn_tx_tdata[57]``) |
+-----------+--------+---------+------+---------------------------+----------------------------+
| shift     | SS     | 3,400.2 | 34.0 | 48.1 (``ahb_hwdata[29]``) | 124.9 (``ahb_hrdata[8]``)  |
+-----------+--------+---------+------+---------------------------+----------------------------+
| shift     | FF     | 4,187.3 | 10.2 | 10.2 (``fe_tdata[5]``)    | 54.5 (``dn_tx_tdata[57]``) |
+-----------+--------+---------+------+---------------------------+----------------------------+

``make views-check`` checks the views against the routed DEF and against
flat timing: the LEF's size and pins against the DEF, every Liberty's
ports and arcs (setup and hold on each synchronous input against its
clock, clock to output on each output, no arc between the asynchronous
clocks), the stamps against the manifest, and a small top that
instantiates the block from its LEF and Liberty, with the constraints'
driver and load, whose port slacks it compares with a flat session of the
routed netlist per mode and corner, within 10 ps. On run 25's views every
part passes, and the largest difference is 5.8 ps at SS
(``up_tx_tuser[7]`` setup) and 5.2 ps at FF (``up_tx_tlast`` setup), the
model the more pessimistic. The views are timed input by input, as the
sign-off command times the block. The flat session holds SE at 0 on clock
gates whose SE the shift mode holds at 1, because the timer passes no
clock edge through them otherwise; their clock arcs do not depend on SE.
The timing model leaves out exceptions with ``-through`` or ``-to``, which
changed no port's slack beyond these figures.
``make views-check-fails`` shows it failing on an abstract without a pin,
a Liberty without a setup arc, a folder without views, SDC views that loop
or stop after their clocks, a port table that stops early and a flat
session whose budgets differ from the SDC view's.

The switching test results are the document "Clock switching test
results".

Release 1.1
-----------

Release 1.1 is an ECO of this block on release 1.0's routed database (run
46, README section Release 1.1, which gives its sign-off state). Its views
come from ``make eco-views`` into ``build/eco/layout/views/``, in the same
set and form as release 1.0's and stamped with commit, layout and run; the
view check passes on them. Pins, outline, pin order and the macros' places
are those of release 1.0, so a top floorplanned with release 1.0's LEF
takes release 1.1's without change, but its timing views, netlist, SPEF and
GDS differ. For integration it changes the following, and nothing at the
pins:

- The front end must drive the slot number on ``fe_tuser[5:2]`` of the
  slot-mark beat: a running slot count modulo 16, one more for every slot. A
  number out of sequence raises FRAMING and, in a chain, marks every beat of
  that slot, so a tied value marks every slot.
- Every node of a chain must be of the same release. Software can read the
  ID register (0x4C44_5111 in release 1.1).
- ``WAIT_LIMIT`` (0x030) sets the wait for a neighbour, 2^n clk_core cycles
  (reset 21, 2.1 ms in fast mode). A node that reaches it sends the rest of
  its slot marked and sets ``EVENTS.WAIT_LIMIT``. Keep n so that the wait
  stays over one slot in the slower mode of the chain.
- ``EVENTS.GROUP_INCOMPLETE`` tells that a group's sum or inverse missed a
  contribution; its tones carry the error mark (``eq_tuser[7]`` at the
  tail).
- A core reset reloads the last committed configuration whatever the AHB
  reset does around it, and the front end takes no slot mark before that
  reload. After power-up the copy is undefined until the first COMMIT.
- The front end takes no slot mark while a committed copy waits for the
  core, so a COMMIT written to every node during one slot applies from the
  next slot in each of them.
- The ECO's 253 new flops without an asynchronous reset are scan flops in
  the chains of their clocks, each between two flops of release 1.0, so
  the scan ports, chain clocks and chain ends stay. The clk_core chains
  (0 to 12) hold 1,248 or 1,249 flops and the hclk chain 90. The clk_up
  and clk_dn chains keep 1,261, so a load still takes 1,261 shift cycles.
  The flow writes the order to ``scan_chains.txt`` in the ECO's layout
  folder.

Open items
----------

The README's status lists these as open:

- Global routing ends 67 tracks over the 25% of capacity that it keeps
  back (70 at the first route), none over the full capacity, and the
  detailed route closes them. The block leaves less room than planned for
  routing ECOs near the ninth Gram macro and the solver pair.
- With the routed netlist's SDF delays, clk_core's shortest phase is
  495 ps at SS and FF and clk_core_out's 489 and 490 ps, against 500 ps, also away
  from any switch: the clock path stretches one phase of a 50% source. A top
  that needs 500 ps at its own flops must budget that distortion with its
  own tree's.
- The slack, power and IR figures that rest on the macros are estimates.
  The DRC deck ran on the windows that the sign-off command samples, not on
  the whole die.
- ``eq_tlast``, ``eq_tuser``, ``up_tx_tlast``, ``up_tx_tuser``,
  ``dn_tx_tlast`` and ``dn_tx_tuser`` are X from reset until the first
  beat, so the receivers must read them only with ``tvalid``.
- Four mutants survive the sign-off mutant check of run 25; the verification plan
  gives the reason for each.
- The functional limits of the specification's section Known limits: in
  release 1.0 a Gram packet cut at the tail, an upstream core reset during
  the Gram step, a core reset shorter than three clk_slow cycles on
  clk_fast, and a selected clock that stops. Release 1.1 removes the first
  three.
