# SIMULATION CHECKS
# Both run in poppy from an all-X start. The shift also runs in Verilator
# (scan-shift-verilator), as sign-off runs its testbench there.
LAYOUT_DIR     ?= build/layout
SCAN_DIR       := build/scan
SCAN_NETLIST   ?= $(LAYOUT_DIR)/$(TOP)_placed.v
SCAN_RECORD    ?= $(LAYOUT_DIR)/scan_chains.txt
SIM_THREADS    ?= 4
RESET_DIR      := build/reset
# tlast and tuser are sidebands that the stream protocol reads only with tvalid, and
# their output registers carry no reset under the datapath rule, so they are judged
# while their tvalid is not low. Without the option the six of them are X until the
# first beat.
RESET_ARGS     ?= +valid_qualified
POPPY          := poppy sim --seed 1 -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# $(1): build folder, $(2): netlist. The trace and the shift both have to pass, and the shift runs after a failed trace.
define scan_shift
	sh tests/scan/prepare.sh $(2) $(1) $(SCAN_RECORD); trace=$$?; \
	  $(POPPY) --top tb_scan_shift -f $(1)/files.f $$(cat $(1)/chains.args) > $(1)/sim.log 2>&1; \
	  status=$$?; grep -v warning $(1)/sim.log | tail -20; \
	  test $$trace -eq 0 -a $$status -eq 0 && grep -q "^SCAN PASS" $(1)/sim.log
endef

.PHONY: scan-shift scan-shift-final scan-shift-verilator scan-shift-fails reset-check reset-check-fails

scan-shift: $(SCAN_NETLIST)
	$(call scan_shift,$(SCAN_DIR)/placed,$(SCAN_NETLIST))

# The same shift on the routed netlist, clock trees and repair buffers in.
SCAN_FINAL ?= $(LAYOUT_DIR)/$(TOP)_final.v

scan-shift-final: $(SCAN_FINAL)
	$(call scan_shift,$(SCAN_DIR)/final,$(SCAN_FINAL))

scan-shift-verilator: $(SCAN_NETLIST)
	sh tests/scan/prepare.sh $(SCAN_NETLIST) $(SCAN_DIR)/verilator $(SCAN_RECORD)
	sh tests/scan/run_verilator.sh $(SCAN_DIR)/verilator

# The shift must fail on a netlist in which one flop of chain 5 is bypassed, and on a missing netlist.
scan-shift-fails: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)/broken
	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_RECORD) $(SCAN_DIR)/broken/netlist.v
	! { $(call scan_shift,$(SCAN_DIR)/broken,$(SCAN_DIR)/broken/netlist.v); } > $(SCAN_DIR)/broken/run.log 2>&1
	grep "^chain  5 .*wrong" $(SCAN_DIR)/broken/sim.log
	grep "^chains: 15 passed, 1 failed" $(SCAN_DIR)/broken/sim.log
	! { $(call scan_shift,$(SCAN_DIR)/missing,$(SCAN_DIR)/missing.v); } > $(SCAN_DIR)/missing.log 2>&1

reset-check:
	sh tests/reset/prepare.sh $(RESET_DIR)/rtl
	$(POPPY) --top tb_reset_check -f $(RESET_DIR)/rtl/files.f $(RESET_ARGS) > $(RESET_DIR)/rtl/sim.log 2>&1; \
	  status=$$?; grep -v warning $(RESET_DIR)/rtl/sim.log | tail -22; \
	  test $$status -eq 0 && grep -q "^RESET PASS" $(RESET_DIR)/rtl/sim.log

# The check must fail on an RTL copy whose FIFO write pointer has no reset, and on a missing file.
reset-check-fails:
	mkdir -p $(RESET_DIR)/bad
	sed "/^ *wr_binary <= '0;$$/d" rtl/deq_async_fifo.sv > $(RESET_DIR)/bad/deq_async_fifo.sv
	! cmp -s rtl/deq_async_fifo.sv $(RESET_DIR)/bad/deq_async_fifo.sv
	sh tests/reset/prepare.sh $(RESET_DIR)/bad $(RESET_DIR)/bad/deq_async_fifo.sv
	! $(POPPY) --top tb_reset_check -f $(RESET_DIR)/bad/files.f $(RESET_ARGS) > $(RESET_DIR)/bad/sim.log 2>&1
	grep "^up_rx_tready: X or Z" $(RESET_DIR)/bad/sim.log
	grep "^dn_rx_tready: X or Z" $(RESET_DIR)/bad/sim.log
	sed 's|^tests/reset/tb_reset_check.sv$$|$(RESET_DIR)/missing.sv|' $(RESET_DIR)/bad/files.f > $(RESET_DIR)/missing.f
	! $(POPPY) --top tb_reset_check -f $(RESET_DIR)/missing.f > $(RESET_DIR)/missing.log 2>&1
