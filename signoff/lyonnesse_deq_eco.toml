include = ["signoff/lyonnesse_deq.limits.toml", "signoff/lyonnesse_deq_eco.frozen.toml"]
name = "lyonnesse_deq_eco"
design = "$tree/eco_design.json"
patience = 3

[vars]
tree = "build/eco/tree"
layout = "build/eco/layout"
base = "build/layout"

[files]
synth = "build/eco/synth/lyonnesse_deq.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The ECO starts from release 1.0's routed layout and is laid out in two
# ECOs, the second on the first's routed layout. Its exceptions, in the
# included file, are the cells of release 1.0 that the ECOs removed and the
# registers that they added; every other cell keeps its place and its clock.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the first ECO replaces the logic of 2,871 changed endpoints (swept gates removed, new registers clocked from the tree's leaves), and the second, on its routed layout, the endpoints that the mends change; the rest of the layout stays as release 1.0 left it"

# Targets from the patch's size, set before the ECO run (runs/012_eco.rst,
# run 33): its change list, with every cone that simulation found equal
# proved by SAT, adds 12,801 gates, 272 registers and 4 port buffers and
# sweeps about 18,100 cells on 2,871 changed endpoints. Run 32, on a list
# that took simulation for proof, added 3,442 cells beyond its list in the
# repairs and removed 65% of its sweep estimate; the same shares give about
# 16,500 cells added and 11,700 removed, and the goals leave 10% on top.
# Nets rerouted keeps the bound set before run 30, whose trial runs touched
# 22,400 nets.
[[goal]]
figure = "cells_added"
max = 18000

[[goal]]
figure = "cells_removed"
max = 12900

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26000

[[allow]]
what = "unread_input"
names = ["fe_tuser[6]", "fe_tuser[7]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the specification ignores fe_tuser[7:6] (release 1.1 reads the slot number in fe_tuser[5:2]); AHB-Lite slaves may ignore HBURST and HPROT, and HTRANS[0] only tells BUSY from IDLE and NONSEQ from SEQ, which a single-beat register slave treats alike"

[[mode]]
name = "func_fast"
sdc = ["$tree/constraints/lyonnesse_deq_func_fast.sdc"]

[[mode]]
name = "func_slow"
sdc = ["$tree/constraints/lyonnesse_deq_func_slow.sdc"]

[[mode]]
name = "shift"
sdc = ["$tree/constraints/lyonnesse_deq_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["$tree/tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL holds scan_out low"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "eq_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "up_*"
modes = ["shift"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]

[[timing.port]]
name = "dn_*"
modes = ["shift"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "rst_ahb_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.fast_divider[3]", "u_clk_mux.fast_done_toggle", "u_clk_mux.fast_on", "u_clk_mux.fast_refuse_toggle", "u_clk_mux.fast_running", "u_clk_mux.slow_divider[2]", "u_clk_mux.slow_done_toggle", "u_clk_mux.slow_on", "u_clk_mux.slow_refuse_toggle", "u_clk_mux.slow_running", "u_core.u_seq.core_idle", "u_dn_port.abort_ack", "u_dn_port.abort_request", "u_dn_port.u_rx_fifo.rd_gray", "u_dn_port.u_rx_fifo.wr_gray", "u_dn_port.u_tx_fifo.rd_gray", "u_dn_port.u_tx_fifo.wr_gray", "u_regs.switch_toggle", "u_regs.u_cfg_sync.ack", "u_regs.u_cfg_sync.g_event[*].event_ack", "u_regs.u_cfg_sync.g_event[*].event_request", "u_regs.u_cfg_sync.reload", "u_regs.u_cfg_sync.request", "u_regs.u_cfg_sync.status_ack", "u_regs.u_cfg_sync.status_toggle", "u_up_port.abort_ack", "u_up_port.abort_request", "u_up_port.u_rx_fifo.rd_gray", "u_up_port.u_rx_fifo.wr_gray", "u_up_port.u_tx_fifo.rd_gray", "u_up_port.u_tx_fifo.wr_gray"]
reason = "toggles, levels, Gray pointers and handshake requests, each into a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_up_n", "rst_dn_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, so the pins drive each domain directly"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_up_n", "rst_dn_n"]
modes = ["func_fast", "func_slow"]
reason = "asynchronous resets, released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_up_port.u_tx_fifo.memory", "u_dn_port.u_tx_fifo.memory", "u_up_port.u_rx_fifo.memory", "u_dn_port.u_rx_fifo.memory"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_hold", "u_regs.u_cfg_sync.status_hold"]
reason = "held configuration and status, loaded behind the synchronized request"

[[timing.port]]
name = "scan_*"
modes = ["func_fast", "func_slow"]
input_pct = [0, 40]
output_pct = [0, 40]
