Hold in the hand-off view sessions
==================================

The sessions that write the hand-off views (stage 12, one mode and corner
each, constraints without the port driver) reported a worst hold slack of
-18.1 ps at FF and -9.8 ps at SS on run 12, in every mode, while stage 11
and the sign-off command found +11 to +13 ps at FF on the same layouts. We
traced the misses on the database of run 13 with the view session's own
settings, with and without the driver, and then with the extraction that
stage 11 uses.

The worst paths were not port paths. They run from the MAC array's write
data registers into the weight and Gram macros, and they read the same with
and without the driver (-19.33 ps at FF both ways):

::

    Startpoint: u_core.u_mac_array.weight_wdata[215]$_DFFE_PP_ (clk_core)
    Endpoint:   u_core.u_weight_store.g_macro[3].u_sram.u_macro (clk_core)
     95.4  95.4   clock network delay, launch
     39.0 134.4 ^ weight_wdata[215]/QN (SDFHx1_ASAP7_75t_R)
     12.2 146.6 v u_core._1784_/Y (INVx2_ASAP7_75t_R)
          146.6 v u_macro/wd_in[23] (fakeram_256x64)
    117.4 117.4   clock network delay, capture (through the store's ICGx8DC)
      8.0 125.4   clock uncertainty
     -9.5 115.9   clock reconvergence pessimism
     50.0 165.9   library hold time
                  -19.3 slack (VIOLATED)
    u_gram_bank.g_bank[7].u_store.u_macro/wd_in[20]       -18.85
    u_gram_bank.g_bank[0].u_store.u_macro/wd_in[56]       -18.73

The flow's repair did see these paths, and met them. The view sessions
extracted the wires with their couplings listed
(``extract_parasitics`` alone), while stage 11, the clock measurement and
the routed repair take the extraction for the timer (``-for_timing``), whose
figures agree with the sign-off command's. With the couplings listed, the
data paths into the macros read about 30 ps faster at FF, the cell delays
of the launching flop and inverter above among them; we did not trace how
the timer loads the listed couplings. The Liberty views of runs 10 to 12 were
written from that extraction, so their hold arcs into the macros' write
ports were too pessimistic, and the whole-block figures in the slack files
did not match sign-off.

Fix: stage 12 extracts as stage 11 does. Each view session now reports the
worst hold from the data inputs and to the outputs at 0 ns of external
delay, without the driver, and fails if any hold path misses. The scan-out
and port-buffer fixes of this issue did not bear on these paths.

+--------------------------------------+----------------+----------------+
| run 13 database, worst hold (ps)     | before         | after          |
+======================================+================+================+
| whole block, FF, no driver           | -19.3          | +10.8          |
+--------------------------------------+----------------+----------------+
| whole block, FF, driver BUFx4        | -19.3          | +12.4          |
+--------------------------------------+----------------+----------------+
| whole block, SS, no driver           | -14.0          | +36.6          |
+--------------------------------------+----------------+----------------+
| whole block, SS, driver BUFx4        | -11.1          | +36.6          |
+--------------------------------------+----------------+----------------+
| from inputs, FF, no driver / driver  | (not traced)   | +10.8 / +12.4  |
+--------------------------------------+----------------+----------------+
| from inputs, SS, no driver / driver  | (not traced)   | +45.5 / +48.3  |
+--------------------------------------+----------------+----------------+
| to outputs, FF / SS                  | (not traced)   | +45.2 / +110.5 |
+--------------------------------------+----------------+----------------+

The worst input in every case is ``dn_rx_tdata[47]`` into the tail-side
receive FIFO. The three modes gave the same figures to 0.3 ps. Sign-off's
own slack check on the run 13 layout gave +12.5 ps at FF with the driver.
Read into a view session, the sign-off command's FF parasitics gave +10.4 ps
without the driver.

The views of the final layout (run 19, written by ``make signoff``) report,
without the driver, a worst hold of +5.6 ps at FF (``fe_tdata[20]``, the
worst input) and +33.9 ps at SS in every mode, and +54.7 ps at the outputs
at FF. With the driver, stage 11 reads +10.3 ps at FF.

