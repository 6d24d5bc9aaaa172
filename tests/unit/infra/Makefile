BUILD   ?= build/infra
BENCH   := tests/unit/infra
ARGS    ?=
VFLAGS  := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert -Irtl

PKG     := rtl/deq_pkg.sv
SYNC    := rtl/deq_sync.sv rtl/deq_rst_sync.sv
# The kit has simulation models of the RVT cells only, so the two SLVT cells of the clock mux
# have behavioural models here.
CELLS   := $(BENCH)/ICGx2_ASAP7_75t_SL.v $(BENCH)/OR2x2_ASAP7_75t_SL.v
KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# The reset synchronizer's bypass select is built from kit cells.
SYNC    += $(KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(KIT)/asap7sc7p5t_AO_RVT_TT_201020.v

MUX_SRC   := $(PKG) $(SYNC) $(CELLS) rtl/deq_clk_mux.sv rtl/deq_cfg_sync.sv rtl/deq_regs.sv $(BENCH)/tb_clk_mux.sv
PORT_SRC  := $(PKG) $(SYNC) rtl/deq_async_fifo.sv rtl/deq_chain_port.sv $(BENCH)/tb_chain_port.sv
REGS_SRC  := $(PKG) $(SYNC) rtl/deq_cfg_sync.sv rtl/deq_regs.sv $(BENCH)/tb_regs.sv

.PHONY: all mux port regs

all: mux port regs

$(BUILD)/tb_clk_mux/Vtb_clk_mux: $(MUX_SRC)
	mkdir -p $(BUILD)/tb_clk_mux
	verilator $(VFLAGS) --top-module tb_clk_mux --Mdir $(BUILD)/tb_clk_mux $(MUX_SRC)

$(BUILD)/tb_chain_port/Vtb_chain_port: $(PORT_SRC)
	mkdir -p $(BUILD)/tb_chain_port
	verilator $(VFLAGS) --top-module tb_chain_port --Mdir $(BUILD)/tb_chain_port $(PORT_SRC)

$(BUILD)/tb_regs/Vtb_regs: $(REGS_SRC)
	mkdir -p $(BUILD)/tb_regs
	verilator $(VFLAGS) --top-module tb_regs --Mdir $(BUILD)/tb_regs $(REGS_SRC)

mux: $(BUILD)/tb_clk_mux/Vtb_clk_mux
	$< $(ARGS) > $(BUILD)/tb_clk_mux.log 2>&1 || true
	tail -3 $(BUILD)/tb_clk_mux.log
	grep -q '^BENCH PASS' $(BUILD)/tb_clk_mux.log

port: $(BUILD)/tb_chain_port/Vtb_chain_port
	$< $(ARGS) > $(BUILD)/tb_chain_port.log 2>&1 || true
	tail -3 $(BUILD)/tb_chain_port.log
	grep -q '^BENCH PASS' $(BUILD)/tb_chain_port.log

regs: $(BUILD)/tb_regs/Vtb_regs
	$< $(ARGS) > $(BUILD)/tb_regs.log 2>&1 || true
	tail -3 $(BUILD)/tb_regs.log
	grep -q '^BENCH PASS' $(BUILD)/tb_regs.log
