Timing closure by scenario
==========================

Lyonnesse-DEQ closes three modes on one routed database: func_fast
(clk_core from clk_fast at 1.0 GHz), func_slow (clk_core from clk_slow at
491.52 MHz) and shift (every clock at 100 MHz, the mux forced to clk_slow).
Each mode is timed at SS, TT and FF, which gives nine scenarios. From the
clock tree on, the flow times and repairs six of them in one session
(every mode at SS and FF), and the sign-off command times all nine.

As in the scenario analysis of the "MCMM timing closure" article
(section 4.2), we looked at which scenarios limit timing on the routed
layout, and which can stay inactive during repair because their margin
absorbs what the repair of the others costs. The figures are those of
run 13. Its tables and path excerpts are in Timing by scenario, which
``make scenario-tables`` generates from nine timing sessions on the final
database and from the sign-off command's slack and electrical run on the
same layout. Worst slacks per scenario below are the sign-off run's, and
figures per path category are the sessions'.

Binding scenarios
-----------------

- func_fast at SS limits setup in every path category. The worst path is
  register to register in the solver's complex multiplier (31.3 ps at
  sign-off and 21.5 ps in the session, ``mul_p3[4]`` to ``re_pair[14]``).
  Input to register follows at 91.7 ps (``fe_tvalid``), then register to
  macro at 127.6 ps, register to output at 178.7 ps and macro to register
  at 598.2 ps.
- FF limits hold in every category except macro to register, with the same
  figures in all three modes. The worst hold path is the tail-side port
  input ``dn_rx_tdata[47]`` into its receive FIFO (12.5 ps at sign-off and
  12.7 ps in the session, clk_dn). Then come register to register at
  14.9 ps (a scan input in the solver), register to macro at 20.6 ps (Gram
  write data) and register to output at 43.1 ps.
- SS limits macro-to-register hold (132.0 ps) in every mode. The macros
  keep their typical view at every corner, so this figure is an estimate,
  and it is far from binding.

No scenario has a negative slack or TNS, and no path runs from an input
straight to an output or from one macro to another.

Scenarios that never bind
-------------------------

+------------------------+-------------+------------+----------------------------------------+
| scenarios              | setup (ps)  | hold (ps)  | reason                                 |
+========================+=============+============+========================================+
| every mode at TT       | 241.2 and   | 23.0       | every TT figure lies between the SS    |
|                        | more        |            | and the FF figure, in every category   |
+------------------------+-------------+------------+----------------------------------------+
| func_slow at SS, TT,   | 483.2 and   | same as    | the worst setup path is a clk_up path  |
| FF                     | more        | func_fast  | that func_fast at SS times with the    |
|                        |             |            | same slack                             |
+------------------------+-------------+------------+----------------------------------------+
| shift at SS, TT, FF    | 3472.1 and  | same as    | setup margin of several ns             |
|                        | more        | func_fast  |                                        |
+------------------------+-------------+------------+----------------------------------------+
| every mode at SS, hold |             | 36.0       | 23.5 ps above FF, except macro to      |
| only                   |             |            | register                               |
+------------------------+-------------+------------+----------------------------------------+
| every mode at FF,      | 298.8 and   |            | far from the SS figures                |
| setup only             | more        |            |                                        |
+------------------------+-------------+------------+----------------------------------------+

func_slow has the same logic as func_fast on a clock of 2.03 ns instead of
1.0 ns. Its worst setup path at SS is on the head-side link port
(``up_tx_tready`` to a transmit register, clk_up, 483.2 ps). That path does
not depend on the mode, and func_fast at SS reports it with the same slack.
The path groups whose timing differs between the two modes (clk_core,
clk_fast, clk_slow, the bounded crossings and the reset recovery) have
626.1 ps or more in func_slow at SS, and clk_core alone has 700.2 ps.

shift runs every clock at 10 ns. Its worst setup path is the head-side link
reset ``rst_up_n`` under its 5 ns bound (3472.1 ps), and clk_core has
4842.6 ps. Like the slow test modes of the article, it has margin to spare.
Its hold path groups have the same slack as the functional modes' at SS and
FF, except the removal checks at SS (59.3 ps in shift against 52.2 ps).

Scenarios for repair
--------------------

Two scenarios carry every limit on run 13: func_fast at SS for setup, and
one FF scenario for hold. The three FF scenarios report the same hold
paths with the same slack, so one of them is enough, for example func_fast
at FF.

The other scenarios can stay inactive during repair for these reasons:

- A setup repair at func_fast SS makes paths faster and can only cost hold.
  Hold at FF is active and lies below hold at SS in every category except
  macro to register, where SS has 132.0 ps.
- A hold repair at FF adds delay to short paths. The inactive scenarios
  have at least 483.2 ps of setup slack, against 31.3 ps in func_fast at
  SS. On a path that both modes time, func_fast has the shorter period or
  bound, so func_fast at SS fails first.
- TT lies between the two active corners in every category, so it can stay
  out of the flow's scenes, as it is today.

This is a reading of one layout. The flow still keeps all six of its scenes
active, and no repair has been run with only two. After a repair, the
flow's reports still cover its six scenes, and the sign-off command times
all nine.

What was run
------------

- The nine sessions on run 13 (``make scenario-reports`` with
  ``LAYOUT_DIR=build/layout13``), one after the other at two threads each,
  in under 6 minutes. Every session finds a path in each of the five
  expected categories, and none in input to output or macro to macro. A
  second pass gave the same reports.
- The tables from those reports and from the sign-off command's slack and
  electrical run on run 13, which was read and not run again.
- The sessions extract their own parasitics for timing. Against the
  sign-off run they are up to 27.2 ps lower on setup (shift at SS, on the
  long path from ``rst_up_n``) and 9.7 ps lower in func_fast at SS, and
  within 0.6 ps on hold.
  The category figures are therefore slightly pessimistic on setup.
- Every slack through a macro rests on the macros' typical-only timing
  view and is an estimate. At FF that view keeps the typical read delay,
  so the FF hold of macro paths is likely optimistic.
- Not run: a repair with only func_fast at SS and FF active, and these
  sessions on any layout other than run 13.
