Run 2: first placement
======================

The netlist of run 1 was placed in the planned outline of 205 x 198 um
(about 40,600 um2 of core), from the floorplan document's estimate of
5,500 to 7,000 um2 of cells. Placement reached 72.9% utilization against
the 56% of the specification, and the floorplan check failed on that rule
alone. The worst clk_core setup slack against ideal clocks was -10.7 ps
and hold -31 ps, before any repair.

The netlist is about 1.7 times the planned size, so the cells alone take
about 14,500 um2 after placement. We set the core to 240 x 232 um (55,680
um2, aspect 1.03) for the trial placements. The outline is frozen only at
RTL freeze, from the routed area of the first full pass.

Two flow faults showed up with the larger core:

- The solver's register file, 8.36 um wide, fell between two M9 straps of
  one net, and the grid check failed (PSM-0069, VSS and then VDD cut off).
  The macro grid now also connects its M5 straps to the M8 mesh, which
  crosses every macro, and the mesh pitch is 8.64 um.
- check_setup named the three asynchronous resets (no input delay) and the
  forwarded clock ``clk_core_out`` (no output delay). Giving the resets an
  input delay made the reset pins' asynchronous paths to the chain ports'
  ``tready`` count against the ports' 1.15 ns budget (-473 ps), so the
  resets stay without input delay, bounded by set_max_delay alone, and the
  flow's check accepts exactly these four port names. The forwarded clock's
  alignment to the core's mean clock arrival is a clock-tree measurement.
