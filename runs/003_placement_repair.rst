Run 3 to 5: timing repair at placement
======================================

These runs placed the run 1 netlist in the 240 x 232 um core with 8
threads. Timing is against ideal clocks with placement parasitics, at SS,
with the uncertainties and derates of the constraints and the scan flops
already swapped in.

Run 3: no repair
----------------

The timing-driven placement alone left -133 ps (TNS -451 ps) in func_fast.
The worst path was a FIFO crossing bounded at one core period::

    u_up_port.u_rx_fifo.memory[2][49]/QN (SDFHx1)   362 ps
    u_up_port._4346_/Y (OA332x1)                    543 ps
    ...
    u_up_port.core_rx_data[49]/D                  1108 ps   slack -133

The flop drove an unbuffered, high-fanout net. We added ``repair_design``
after global placement.

Run 4: electrical repair
------------------------

WNS moved to -65 ps. The worst paths now started at the ``rst_core_n`` pin
and reached data registers through the reset synchronizer's test-mode
select, which synthesis had merged into other logic (an OA222), so case
analysis on ``test_mode`` no longer blocked the pin in the functional
modes. The select is now an instantiated AO22 and inverter in the reset
synchronizer wrapper. With that the worst path was a configuration bit
into the chain adder's output register (-65 ps), a real single-cycle path
with long wires.

Run 5: setup repair
-------------------

``repair_timing -setup`` against ideal clocks after ``repair_design``
closed it:

+-----------+-------------+-------+-----------+----------------+
| mode      | worst setup | TNS   | worst hold| endpoints      |
+===========+=============+=======+===========+================+
| func_fast | +35 ps      | 0     | +15 ps    | all            |
+-----------+-------------+-------+-----------+----------------+
| func_slow | +598 ps     | 0     | +15 ps    | all            |
+-----------+-------------+-------+-----------+----------------+
| shift     | +3,667 ps   | 0     | +16 ps    | see below      |
+-----------+-------------+-------+-----------+----------------+

Design area 29,619 um2, 53% of the core. Stage times with 8 threads:
floorplan 4 s, grid 3 s, scan swap 2 s, first placement 7 s, scan stitch
4 s, timing-driven placement with repair 39 s.

Not checked here: in shift the placer's timer passes no clock through a
clock gate whose test enable is held at 1, so about 3,200 registers behind
gates are untimed in this report (the sign-off command times them); hold
at FF; clock trees. These belong to the first full pass.
