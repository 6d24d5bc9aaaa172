Runs 10 to 12: full sign-off runs in the frozen outline
========================================================

``make signoff`` ran on the layout of run 10 (commit ``0afec0b`` for the
flow, 8 cores for the sign-off command). The own checks passed: floorplan,
pin, scan, utilization (55.5%) and SLVT (7.0%) rules on the routed DEF,
clock insertion and skew in every mode and corner, the scan shift through
16 chains of the routed netlist, and the four-state reset check. The
sign-off command took 85 minutes and ended SIGNOFF FAIL with 26 checks
passed and two failed:

::

    FAIL  gatesim      23 of 24 items passed, 2926 s
            fail final/test=switch,seed=2: fails from seed2: BENCH FAIL: eq at
            0.991 ns: TVALID withdrawn before the handshake
    FAIL  electrical   18 of 19 items passed, 1584 s
            fail port_buffers: 2 ports meet logic with no buffer or pad
            between: ahb_hsize[0], fe_tuser[1]
    PASS  drc          3 of 3 items passed, 4394 s
            note: the deck ran on 120 of the die's 600 windows
    PASS  ir           2 of 2 items passed, 3454 s

+------------------------------+--------------------------------------+
| figure (sign-off, run 10)    | value                                |
+==============================+======================================+
| setup slack, func_fast SS    | +32.5 ps                             |
+------------------------------+--------------------------------------+
| hold slack, FF (all modes)   | +9.6 ps                              |
+------------------------------+--------------------------------------+
| setup slack, func_slow SS    | +473 ps                              |
+------------------------------+--------------------------------------+
| setup slack, shift SS        | +3,522 ps                            |
+------------------------------+--------------------------------------+
| power at TT, workload        | 83.3 mW (48.6 mW macros)             |
+------------------------------+--------------------------------------+
| static IR drop               | VDD 0.60%, VSS 0.88%                 |
+------------------------------+--------------------------------------+
| DRC, LVS, routing            | 0 markers outside the stock rules,   |
|                              | pass, 0 router violations            |
+------------------------------+--------------------------------------+
| mutants, coverage            | 26 of 30 and 20 of 20; 97.6% lines,  |
|                              | 95.8% branches                       |
+------------------------------+--------------------------------------+
| crossings                    | 9 of 9 items (4,708 crossings)       |
+------------------------------+--------------------------------------+

Causes and fixes:

- The gate-level failure lay before any reset: the stream sinks' rules
  were on whenever a port's reset was high, and the bench starts with the
  resets high for 1 ns. The rules now start once the first reset has been
  applied.
- buffer_ports had skipped ``ahb_hsize[0]`` and ``fe_tuser[1]``, and the
  setup repair's restructuring hangs new gates on port nets. Run 11 set the
  port buffers dont-touch, which left the same two ports unbuffered. Run 12
  gives every input that still meets logic a buffer after buffer_ports (14
  of them) and sets the port nets and their buffers dont-touch.

+------------------------------+----------------+----------------+
| flow figure                  | run 11         | run 12         |
+==============================+================+================+
| routed area, utilization     | 30,008 um2,    | 30,011 um2,    |
|                              | 55.5%          | 55.5%          |
+------------------------------+----------------+----------------+
| func_fast setup, SS          | +16.9 ps       | +12.8 ps       |
+------------------------------+----------------+----------------+
| hold, FF                     | +14.3 ps       | +11.2 ps       |
+------------------------------+----------------+----------------+
| global route over the 25%    | 580 tracks     | 478 tracks     |
| reserve                      |                |                |
+------------------------------+----------------+----------------+
| router markers after fill    | 0              | 0              |
+------------------------------+----------------+----------------+

``make signoff`` then ran again (commit ``8a92120`` at its start). Its
rebuild of the layout took the stage 6 change of commit ``b2248f3``, so it
judged run 12, which that commit builds. The own checks passed on run 12:
clock insertion and skew in every mode and corner (clk_core 297.9 ps and
28.6 ps at SS), the scan shift through 16 chains of the routed netlist,
and the reset check; the floorplan check, which ran ahead of the rebuild,
was repeated on run 12 and passed (55.5%, SLVT 7.3%). The sign-off command
ran with 6 cores:

::

    PASS  gatesim      24 of 24 items passed, 4045 s
    FAIL  electrical   16 of 19 items passed, 2286 s
            fail slew/func_fast/SS: 1 pins over; worst scan_out_buffer_2/Y
            0.3226 ns (at most 0.32)
    PASS  slack        72 of 72 items passed, 2296 s
    PASS  drc          3 of 3 items passed, 5460 s

Every check passed but electrical: lock, placement,
size, design, structure, grid, equiv, lvs, crossings, parasitics, slack,
corners, ir, coverage, rtl, routing, macros, bench, gatesim, drc and
mutants, then exceptions, constrained, clocks, sdc and goals. The run
took 134 minutes and ended SIGNOFF FAIL with 27 checks passed. Its main
figures: setup +25.6 ps (func_fast, SS), hold +10.8 ps (FF), static drop
VDD 0.75% and VSS 0.89%, 83.4 mW at TT, 4,708 crossings, 55.5%.

The port buffers now pass, and the kept buffer of ``scan_out[2]``, which
stood by the chain's last flop, drove the wire to the north edge with
322.6 ps of slew. Run 13 places each scan-out port buffer by its pin. The
sign-off command's electrical and slack checks on run 13 pass (19 of 19
and 72 of 72; setup +31.3 ps at SS, hold +12.5 ps at FF). The own checks
on run 13 pass (floorplan 55.6% and SLVT 7.7%; clk_core 325.1 ps and
42.5 ps at SS; scan shift 16 of 16). No full sign-off run has been made on
run 13.
