Run 46: release 1.1's clock mux mend and its sign-off
=====================================================

After a core reset shorter than about two clk_slow cycles on clk_fast, both
gates of the clock mux opened and clk_core became clk_fast OR clk_slow. The
fast side's synchronizer of ``slow_on`` reset to 1, so the first clk_fast edge
after the reset cleared ``fast_yield`` as if the slow gate had been seen open,
while ``slow_on`` was still 0. The mend resets that synchronizer to 0 (commit
``6b6e595``). The bench test ``short_core_reset`` fails on the patched RTL
before the mend (7 to 9 of 16 pulses in each of 12 seeds, every pulse under
2.1 ns, the longest failing pulse 3.486 ns) and passes after it (verification
plan, section Release 1.1 bench).

Run 46a: the mend in the second ECO
-----------------------------------

The mend is part of ``eco/rtl.patch``, so the second ECO (the mends on the
first patch's routed layout) now carries it. ``make eco-layout-mend`` and
``make eco-signoff SIGNOFF_JOBS=8`` ran at commit ``6b6e595`` in the clone of
run 45, on the same first-ECO layout. The change list keeps both
synchronizer flops under their old names and changes their reset pins:

::

    changed         7 endpoints
      register     u_clk_mux.u_fast_handover_sync.first_stage$_DFF_PN1_/RESETN <- u_clk_mux._119_
      register     u_clk_mux.u_fast_handover_sync.first_stage$_DFF_PN1_/SETN <- eco2_net_6
      register     u_clk_mux.u_fast_handover_sync.q$_DFF_PN1_/RESETN <- u_clk_mux._119_
      register     u_clk_mux.u_fast_handover_sync.q$_DFF_PN1_/SETN <- eco2_net_6
    cells to add    17 (25 nets of the new netlist found in the database, 20 of them by a proof)
    registers removed 2, 0 of them taken out of their chains
    cells swept 24
    global route: 81 changed nets, 49 wires taken out
    congested box (89.6, 139.2) - (100.2, 149.8) um: 1336 nets with a pin in it, 1330 wires taken out
    detailed route round 1: 0 violations
    13_eco_netlist 5.31 s   14_eco_place 136.03 s   15_eco_route 1064.17 s   16_eco_repair 180.28 s   17_eco_final 117.39 s

The one new cell of the mend is a tie-high cell for the flops' SETN pins,
placed about 3 um from them, at (112.8, 120.2) um. The incremental global route
overflowed in another spot than in run 45 (box (89.0, 115.8) to (100.8,
127.0) um), by the same Gram bank write logic, and its detailed route took
18 minutes against 9 but closed in its first call. The frozen exceptions are
unchanged (12,187 removed cells, 270 added registers), and ``make
eco-frozen-current`` found the committed list current.

The flow's own timing after stage 16 (ps):

+-----------+----------+----------+---------+---------+
| mode      | setup SS | setup FF | hold SS | hold FF |
+===========+==========+==========+=========+=========+
| func_fast | +28.8    | +285.7   | +34.1   | +12.6   |
+-----------+----------+----------+---------+---------+
| func_slow | +522.4   | +776.8   | +34.1   | +12.6   |
+-----------+----------+----------+---------+---------+
| shift     | +3,347.6 | +4,159.7 | +34.1   | +12.6   |
+-----------+----------+----------+---------+---------+

Own checks: floorplan rules pass but utilization, 56.4% (30,490 um2), 6.3%
SLVT of 105,074 cells; clk_core 305.2/71.1 ps at SS and 203.8/58.6 ps at FF;
scan shift 16 of 16; four-state reset 16 of 16. The sign-off command ran on
the bench of that commit, without ``short_core_reset``:

::

    PASS  frozen       7 of 7 items passed
    PASS  slack        72 of 72 items passed, setup +36.7 ps, hold +12.7 ps
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed (90.0%, 100% in control logic)
    OPEN  goals        7 of 8 items passed
            fail nets_rerouted: 54480 (at most 26000)
    OPEN  record       18 of 19 items passed
            fail excepted_endpoints: 20510, recorded as 20512 (within 0.02)
    SIGNOFF OPEN lyonnesse_deq_eco (not signed off): 28 passed; open: goals, record

Run 46: make signoff from a clean clone
---------------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in one call from
a clean clone of commit ``1705f2a`` with an empty build folder (the bench
with ``short_core_reset``). The ECO's sign-off command ended 4 h 47 min after the start, and the switching runs and the picture followed. Release 1.0's part (synthesis,
stages 1 to 11, GDS, own checks, views and their check, sign-off command)
ended SIGNOFF PASS with 28 checks passed, and its recorded figures came out
as before. The ECO stages built both layouts at 4 threads, and the final
DEFs of the first and of the second ECO are byte for byte those of run 46a
(built at 4 and 8 threads), so the change list, route, flow timing and own
checks above stand for run 46 too. The own checks ran again on it with the
same results, and the scan_en slew is 293.2 ps at SS (run 45 283.1 ps).

The sign-off command on the ECO's configuration:

::

    PASS  frozen       7 of 7 items passed
    PASS  slack        72 of 72 items passed (setup +36.7 ps, hold +12.7 ps)
    PASS  bench        19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed (27 of 30, 20 of 20 in control logic)
    OPEN  goals        7 of 8 items passed
            fail nets_rerouted: 54480 (at most 26000)
    FAIL  record       0 of 1 items passed
            fail pending/excepted_endpoints: nothing fails under the pending row lyonnesse_deq_eco:record:excepted_endpoints: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lyonnesse_deq_eco (not signed off): 28 passed; failed: record; open: goals

The record's failure is our own: the pending row for run 45's record miss
stayed in the checkout while the run wrote the record again, and a pending
row with nothing under it fails. The row is removed, and the figures that
run 46 wrote are committed (excepted endpoints 20,510, synthesized cells
87,724, power 83.9 mW). No sign-off run has read the record since; the
next full run compares with it. Release 1.0's rows of the record came out
unchanged.


The switching results of release 1.1 (16 seeds on the RTL and both
netlists, 8 with SDF delays at SS and FF) pass without delays (4.20 clk_slow
cycles at most, every phase 500 ps, 15,744 beats, none lost). With delays
the switch time (at most 4.79 cycles) and the beats pass, and the shortest
clk_core_out phase is 487 ps at SS and 493 ps at FF, also away from any
switch, as before the mend (pending item of the switching phase with
delays). With delays the bench's own check that each clk_core_out edge falls
at the time of a source edge fails in every run, since the port lags its
source; the results document judges those runs on their switch records
alone, as its method says.

The switching results document and the picture committed with this record
were written by ``make eco-switching`` and ``make eco-picture`` at commit
``1705f2a`` in run 46a's clone, on the same routed netlist byte for byte and
with the parasitics of run 46a's sign-off, while run 46's own switching runs
were still going.
