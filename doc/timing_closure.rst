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
run 25, the layout of the release. Its tables and path excerpts are in
Timing by scenario, which ``make scenario-tables`` generates from nine
timing sessions on the final database and from the sign-off command's run
on the same layout. Worst slacks per scenario below are the sign-off
run's, and figures per path category are the sessions'.

Binding scenarios
-----------------

- func_fast at SS limits setup in every path category. The worst path is
  register to register in a MAC column's complex multiplier (36.5 ps
  at sign-off and 28.5 ps in the session, ``g_column[2].u_cmac.b_im[1]``
  to ``product_ri[19]``). Input to register follows at 89.1 ps
  (``fe_tuser[1]``), then register to output at 132.6 ps (``fe_tready``),
  register to macro at 183.0 ps (the solver's output read address) and
  macro to register at 575.2 ps (Gram bank read data).
- FF limits hold in every category except macro to register. At
  sign-off the worst hold is 12.2 ps in every mode, register to macro (a
  Gram bank's write data into its macro, ``g_bank[0].write_data[31]`` to
  ``wd_in[31]``), which rests on the macro's typical-only view. In the
  sessions the worst is the front-end input ``fe_tdata[5]`` into the front
  end's skid register, 14.4 ps in func_slow and shift and 14.7 ps in
  func_fast: through the mux's slow side clk_core reaches that register a
  little later, and the input's budget counts from the mean arrival. Then
  come register to register at 14.7 ps (a scan input in the solver's
  inverse square root), register to macro at 15.6 ps (a Gram macro's chip
  enable) and register to output at 48.9 ps.
- SS limits macro-to-register hold (143.7 ps) in every mode. The macros
  keep their typical view at every corner, so this figure is an estimate,
  and it is far from binding.

No scenario has a negative slack or TNS, and no path runs from an input
straight to an output or from one macro to another.

Scenarios that never bind
-------------------------

+------------------------+-------------+------------+----------------------------------------+
| scenarios              | setup (ps)  | hold (ps)  | reason                                 |
+========================+=============+============+========================================+
| every mode at TT       | 234.4 and   | 23.0       | every TT figure lies between the SS    |
|                        | more        |            | and the FF figure, in every category   |
+------------------------+-------------+------------+----------------------------------------+
| func_slow at SS, TT,   | 568.7 and   | as the     | about twice the period of func_fast on |
| FF                     | more        | other      | the same logic                         |
|                        |             | modes      |                                        |
+------------------------+-------------+------------+----------------------------------------+
| shift at SS, TT, FF    | 3,393.1 and | as the     | setup margin of several ns             |
|                        | more        | other      |                                        |
|                        |             | modes      |                                        |
+------------------------+-------------+------------+----------------------------------------+
| every mode at SS, hold |             | 34.1       | 19.4 to 19.7 ps above FF, except macro |
| only                   |             |            | to register                            |
+------------------------+-------------+------------+----------------------------------------+
| every mode at FF,      | 308.7 and   |            | far from the SS figures                |
| setup only             | more        |            |                                        |
+------------------------+-------------+------------+----------------------------------------+

func_slow has the same logic as func_fast on a clock of 2.03 ns instead of
1.0 ns. Its worst setup path at SS is the CLK_SWITCH toggle into the mux's
fast-side synchronizer under the bound that the constraints put on that
crossing (568.7 ps). Of its clk_core paths, register to macro has the
least slack, 1,186.4 ps, and its link port paths (clk_up) have 637.2 ps or
more.

shift runs every clock at 10 ns. Its worst setup path is the head-side link
reset ``rst_up_n`` under its 5 ns bound (3,393.1 ps). Like the slow test
modes of the article, it has margin to spare. Its hold figures are those of
the functional modes in every category, except input to register at FF
(14.4 ps, as func_slow).

Scenarios for repair
--------------------

Two kinds of scenario carry every limit on run 25: func_fast at SS for
setup, and FF for hold. The three FF scenarios report the same hold paths,
with the same slack in every category but input to register, where
func_fast reads 0.3 ps more than func_slow and shift. A hold repair can
therefore take func_slow at FF, which holds the worst of the three.

The other scenarios can stay inactive during repair for these reasons:

- A setup repair at func_fast SS makes paths faster and can only cost hold.
  Hold at FF is active and lies below hold at SS in every category except
  macro to register, where SS has 143.7 ps.
- A hold repair at FF adds delay to short paths. The inactive scenarios
  have at least 568.7 ps of setup slack, against 28.5 ps in func_fast at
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

- The nine sessions on run 25 (``make -j2 scenario-reports`` in the
  release checkout, after its ``make signoff`` had built the layout), two
  at a time at two threads each. Every session finds a path in each of the five
  expected categories, and none in input to output or macro to macro.
- The tables from those reports and from the sign-off command's full run
  on run 25 (``make scenario-tables``).
- The sessions extract their own parasitics for timing. Against the
  sign-off run they differ by up to 16.8 ps on setup, where the sessions
  are the more pessimistic, and 2.5 ps on hold, where sign-off is.
  The sessions, like the flow's stages, also keep the layout timer's
  default of taking two inputs of a gate on one net as switching together,
  which sign-off does not (the hand-off views turn it off). How much of
  the difference comes from each cause was not separated.
- Every slack through a macro rests on the macros' typical-only timing
  view and is an estimate. At FF that view keeps the typical read delay,
  so the FF hold of macro paths is likely optimistic.
- Not run: a repair with only func_fast at SS and func_slow at FF active.
