Runs 19 and 22 to 25: the release sign-off runs
===============================================

Run 19: make signoff on commit 8223754
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``8223754`` with ``build/`` linked to an empty folder. The flow rebuilt
everything in 17 minutes, to the same figures as the last layout of the
closure work (setup +28.7 ps at SS in func_fast, hold +10.3 ps at FF, 70
tracks over the reserve at the first global route). The own checks passed:
floorplan, pin, port buffer and scan rules, 55.6% utilization, 4.6% SLVT;
clock insertion and skew in every mode and corner (clk_core 297.3 and
33.0 ps at SS), clk_core_out 5.5 ps from the mean arrival; the scan shift
through 16 chains of the routed netlist; the four-state reset check. The
scan-enable report measured 599.2 ps of slew at scan flop SE pins at SS.

The sign-off command (6 jobs) failed one check and passed the 20 that had
ended when the run was stopped, 2 hours and 11 minutes after the start:

::

    FAIL  electrical   13 of 19 items passed, 3764 s
            fail slew/func_fast/SS: 58 pins over; worst rebuffer1368/A 0.5702 ns
            (at most 0.32), u_align_buf.g_beat[1].u_store.rdata[19]$_DFF_P_/SE
            0.5702 ns (at most 0.32)
            fail slew/func_fast/TT: 9 pins over; worst rebuffer1368/A 0.3644 ns
            (at most 0.32), ...
            (the same in func_slow and shift)
    PASS  slack        72 of 72 items passed, 3794 s
    PASS  gatesim      24 of 24 items passed, 5757 s

The other passed checks were lock, design, size, placement, structure,
equiv, lvs, grid, coverage, crossings, rtl, parasitics, power, corners,
macros, ir, routing and bench. DRC, mutants and the checks after them had
not ended.

Cause. Every pin over the limit is on scan_en's buffer tree: SE pins of
scan flops in the alignment buffer, the head-side port, the MAC array, the
front end, the estimate store and the solver, and the inputs of the tree's
own repeaters. The worst net is driven by ``rebuffer1452``, an INVxp33,
which drives 8 loads over 26.7 um of wire. scan_en is a constant by case
analysis in every mode, so the flow's timer gives the tree no slew at all,
and no repair after the tree's first buffering sees it. With the case analysis lifted, the flow's timer read
599.1 ps on that net on extracted wires, the figure of the scan-enable
report. The electrical check of the closure work's last layout (run 17)
had passed all 19 items and named none of these pins; the installed
command, version 1.6d, reads them. Listed until then as the pending row
``scan_enable_slew``, the slew is now a failure of a sign-off check, and
the flow must mend it.

Run 22: the scan_en tree repaired, stages 9 to 11 on run 19's tree
-------------------------------------------------------------------

The flow now lifts the case analysis on scan_en in every mode for one
electrical repair at global route (``repair_design`` aimed 20% under the
limit), and for one more round on extracted wires after the detailed route
that repairs limits only, and sets it again from each mode's constraints
afterwards. Stages 9 to 11 ran on run 19's tree database
(``8_cts_repair``). At global route the repair found 10 slew violations on
the tree, resized 10 cells and added 7 buffers. With the case analysis
lifted, the final database has no pin over the limit; the net of
``rebuffer1452`` reads 153.3 ps at SS on extracted wires, against 599.1 ps
in run 19. The round on extracted wires found nothing left to do. The
flow's final timing: setup +28.5 ps at SS in func_fast, hold +14.5 ps at FF
(run 19: +28.7 and +10.3 ps). The sign-off command's electrical and slack checks on this layout passed (19 of 19 and 72 of 72 items; setup +36.5 ps and hold +12.2 ps, sign-off figures).

Run 23: make signoff on commit 4e0363f
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``4e0363f`` with ``build/`` linked to an empty folder. The layout came out
identical to run 22's (setup +28.5 ps at SS in func_fast, hold +14.5 ps at
FF; 70 tracks over the reserve at the first global route, 67 after the
repair). The own checks passed: floorplan, pin, port buffer and scan rules,
55.6% utilization of 30,060 um2, aspect ratio 1.04, 4.6% SLVT of 100,648
cells, every port buffer within 4.0 um of its pin; clock insertion and skew
in every mode and corner; the scan shift through 16 chains of the routed
netlist; the four-state reset check. The scan-enable report measured
245.1 ps of slew at SS.

The machine was shut down about 1 hour 50 minutes after the start, while
the sign-off command was still running, and its report was lost. By then
the command had passed lock, design, size, placement, structure, crossings,
lvs, equiv, grid, parasitics, electrical (19 of 19), slack (72 of 72),
corners, coverage, bench (19 of 19) and power. DRC, gatesim, mutants, ir,
routing, rtl, macros, clocks, sdc and goals had not ended, so run 23 gives
no verdict and its figures are not recorded.

Run 24: make signoff on commit de8d01c
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran again in a clean clone of
commit ``de8d01c``, whose design files are those of ``4e0363f``, with
``build/`` linked to an empty folder. The routed DEF and netlist came out
byte for byte as in run 23, and the own checks gave the same figures. The
sign-off command ended SIGNOFF PASS, 2 hours 47 minutes after it
started (3 hours for the whole target, with run 25 beside it for the last
two):

::

    PASS  electrical   19 of 19 items passed, 2993 s
    PASS  slack        72 of 72 items passed, 3019 s
    PASS  drc          3 of 3 items passed, 6157 s
            note: the deck ran on 120 of the die's 600 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 6369 s
    PASS  sdc          33 of 33 items passed, 10006 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS lyonnesse_deq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +36.5 ps at SS in func_fast, hold +12.2 ps at FF, static drop
0.79% on VDD, 83.3 mW at TT on the workload, 27 of 30 mutants caught.

The view check, run by hand on run 24's views (``make -j2 views-check``),
passed its file part and failed its timing part as in run 23:

::

    func_fast_ss: port slacks, model against flat within 10 ps  FAIL  9 of 1636 checks beyond; largest -30.9 ps at fe_tlast hold
    func_fast_ff: port slacks, model against flat within 10 ps  FAIL  1 of 1636 checks beyond; largest -17.3 ps at fe_tlast hold
    shift_ss: port slacks, model against flat within 10 ps      FAIL  17 of 1700 checks beyond; largest -30.9 ps at fe_tlast hold

Cause. ``fe_tlast`` reaches one register, the front end's
``framing_event``, through an OA331 whose inputs A1 and B1 sit on one net.
The layout timer, which writes the views, takes two inputs of a gate on one
net as switching together by default, and times that gate's falling output
at 48.0 ps at SS, where the flat session, like the sign-off command, times
each arc alone and reads 75.8 ps. The hold arc of ``fe_tlast`` in the view
is therefore 28 ps longer than flat timing, and the same pattern (OA332
gates in the register file) explains the other functional ports. In shift,
the flat session left four solver scan ports untimed, because the timer
passes no clock edge through a clock gate whose SE the mode holds at 1,
while the model times them.

Fix. The view sessions turn the joint switching off, and the view check's
flat session holds SE at 0 on such clock gates (their clock arcs do not
depend on SE). The flow's own stages keep the default, which makes their
hold figures slightly pessimistic against sign-off on such gates. ``make
signoff`` now runs the view check too.

+-----------------------------+----------------------------+--------------------------+
| view check, worst port      | run 24 (views as before)   | run 25                   |
+=============================+============================+==========================+
| func_fast SS                | 9 of 1,636 beyond, -30.9   | 0 beyond, -5.8           |
|                             | (fe_tlast hold)            | (up_tx_tuser[7] setup)   |
+-----------------------------+----------------------------+--------------------------+
| func_fast FF                | 1 beyond, -17.3            | 0 beyond, -5.2           |
|                             | (fe_tlast hold)            | (up_tx_tlast setup)      |
+-----------------------------+----------------------------+--------------------------+
| shift SS                    | 17 of 1,700 beyond, -30.9  | 0 beyond, -5.8           |
+-----------------------------+----------------------------+--------------------------+
| view session hold at FF,    | +9.9 (func_slow)           | +10.1 (func_slow)        |
| worst input (fe_tdata[5])   |                            |                          |
+-----------------------------+----------------------------+--------------------------+

Run 25: make signoff on commit 23d22b1
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``23d22b1`` with ``build/`` linked to an empty folder, beside run 24's
sign-off for its first two hours. The routed DEF and netlist are byte for
byte those of runs 23 and 24, and the own checks gave the same figures.
The views, now timed input by input, passed the view check in every mode
and corner (largest difference 5.8 ps at SS and 5.2 ps at FF, 0 of 1,636
port checks beyond 10 ps in each functional mode and 0 of 1,700 in shift).
The sign-off command ended SIGNOFF PASS 2 hours 45 minutes after it
started, 3 hours 18 minutes after the start of the target:

::

    PASS  electrical   19 of 19 items passed, 2902 s
    PASS  slack        72 of 72 items passed, 2924 s
    PASS  drc          3 of 3 items passed, 7330 s
            note: the deck ran on 120 of the die's 600 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 7521 s
            note: survivor 22 (all): rtl/deq_icg.sv:9: u_core.u_seq.weight_clk_en stuck at 1 at pin ENA of
            u_core.u_weight_store.g_macro[3].u_sram.u_icg.u_cell
    PASS  sdc          33 of 33 items passed, 9945 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS lyonnesse_deq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing, IR, power, coverage and size figure equals run 24's. The
mutant check caught 26 of 30 (86.7%) against run 24's 27 of 30: it kept
mutant 22, a weight macro's clock gate held open, which run 24's check had
set aside by its rule for a RAM's idle pins, and that mutant survived (the
verification plan lists it). ``runs/signoff.csv`` holds this run's figures,
which equal run 24's.

+---------------------------------+---------------+---------------+
| figure                          | run 24        | run 25        |
+=================================+===============+===============+
| setup, func_fast SS (ps)        | +36.5         | +36.5         |
+---------------------------------+---------------+---------------+
| hold, FF (ps)                   | +12.2         | +12.2         |
+---------------------------------+---------------+---------------+
| mutants caught                  | 27 of 30      | 26 of 30      |
+---------------------------------+---------------+---------------+
| view check, port checks beyond  | 9 of 1,636    | 0             |
| 10 ps (func_fast SS)            |               |               |
+---------------------------------+---------------+---------------+
| sign-off verdict                | PASS          | PASS          |
+---------------------------------+---------------+---------------+

Not run on this layout: the switching runs (run 24's netlists are the same
files, byte for byte) and the congestion map (the layout is run 23's).
