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

# SWITCHING RESULTS
# The bench's switch run, one run a seed, on the RTL, the synthesized netlist and the routed netlist
# without delays, and on the routed netlist with SDF delays at SS and FF; judged into
# doc/switching_results.rst. make synth and the layout flow build the netlists.
SWITCH_DIR      := build/switching
SWITCH_SEEDS    ?= 16
SWITCH_SDF_SEEDS ?= 8
SWITCH_SYNTH    ?= $(SYNTH_NETLIST)
SWITCH_FINAL    ?= $(LAYOUT_DIR)/$(TOP)_final.v
SWITCH_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
SWITCH_THREADS  ?= 3
SWITCH_SIM      := poppy sim --threads $(SWITCH_THREADS) --build-threads $(SWITCH_THREADS) --timescale 1ns/1ps \
                   --top switch_harness
# Timing checks stay off in the timed runs: a synchronizer's setup miss would make an unknown.
SWITCH_TIMED    := +notimingchecks -sdf_macro fakeram_256x64,fakeram_256x128,fakeregfile_128x64

# $(1): view, $(2): seed count, $(3): simulator options, $(4): 1 where the exit status counts. Every seed
# runs. The timed runs end with the bench's failures on source timing, so their logs alone are judged.
define switch_seeds
	status=0; \
	for seed in $$(seq 1 $(2)); do \
	  $(SWITCH_SIM) $(3) --seed $$seed -f $(SWITCH_DIR)/$(1)/files.f +incdir+$(SWITCH_DIR)/$(1) \
	    +test=switch +seed=$$seed +period_ns=1.0 > $(SWITCH_DIR)/$(1)/seed$$seed.log 2>&1 || status=$(4); \
	  echo "$(1) seed $$seed: $$(grep -m1 -e '^BENCH' -e 'rror' $(SWITCH_DIR)/$(1)/seed$$seed.log)"; \
	done; \
	exit $$status
endef

.PHONY: switching-rtl switching-synth switching-final switching-sdf switching-final-ss switching-final-ff \
        switching-results switching-results-fails

switching-rtl:
	sh tests/switching/prepare.sh rtl $(SWITCH_DIR)/rtl
	$(call switch_seeds,rtl,$(SWITCH_SEEDS),-nospecify,1)

switching-synth:
	sh tests/switching/prepare.sh synth $(SWITCH_DIR)/synth $(SWITCH_SYNTH)
	$(call switch_seeds,synth,$(SWITCH_SEEDS),-nospecify,1)

switching-final:
	sh tests/switching/prepare.sh final $(SWITCH_DIR)/final $(SWITCH_FINAL)
	$(call switch_seeds,final,$(SWITCH_SEEDS),-nospecify,1)

# SDF of the routed netlist at each corner, from the parasitics that the sign-off command extracted from
# the same layout. A warning on a SPEF line (a net or pin that the netlist lacks) fails the target.
switching-sdf:
	mkdir -p $(SWITCH_DIR)/sdf
	for corner in SS FF; do \
	  SDF_CORNER=$$corner SDF_NETLIST=$(SWITCH_FINAL) SDF_SPEF=$(SWITCH_SPEF_DIR)/$$corner.spef \
	  SDF_SDC=constraints/$(TOP)_func_fast.sdc SDF_OUT=$(SWITCH_DIR)/sdf/final_$$corner.sdf \
	    sta -no_splash -threads 1 -exit tests/switching/write_sdf.tcl > $(SWITCH_DIR)/sdf/$$corner.log 2>&1 \
	    || { tail -5 $(SWITCH_DIR)/sdf/$$corner.log; exit 1; }; \
	  grep "^SDF written" $(SWITCH_DIR)/sdf/$$corner.log || exit 1; \
	  ! grep -i "spef line" $(SWITCH_DIR)/sdf/$$corner.log || { echo "parasitics of another layout?"; exit 1; }; \
	done

switching-final-ss:
	sh tests/switching/prepare.sh final $(SWITCH_DIR)/final_ss $(SWITCH_FINAL) $(SWITCH_DIR)/sdf/final_SS.sdf MAXIMUM
	$(call switch_seeds,final_ss,$(SWITCH_SDF_SEEDS),$(SWITCH_TIMED),0)

switching-final-ff:
	sh tests/switching/prepare.sh final $(SWITCH_DIR)/final_ff $(SWITCH_FINAL) $(SWITCH_DIR)/sdf/final_FF.sdf MINIMUM
	$(call switch_seeds,final_ff,$(SWITCH_SDF_SEEDS),$(SWITCH_TIMED),0)

# The document is written even where a view fails, with its misses listed, and the target then fails.
switching-results:
	mkdir -p $(SWITCH_DIR)
	{ echo "commit $$(git rev-parse --short HEAD)"; \
	  changed=$$(git status --porcelain -- rtl tb tests/switching | awk '{print $$2}' | tr '\n' ' '); \
	  echo "changed $${changed:-none}"; \
	  echo "view rtl 1-$(SWITCH_SEEDS) rtl/"; \
	  echo "view synth 1-$(SWITCH_SEEDS) $(SWITCH_SYNTH)"; \
	  echo "view final 1-$(SWITCH_SEEDS) $(SWITCH_FINAL)"; \
	  echo "view final_ss 1-$(SWITCH_SDF_SEEDS) $(SWITCH_FINAL) $(SWITCH_DIR)/sdf/final_SS.sdf MAXIMUM"; \
	  echo "view final_ff 1-$(SWITCH_SDF_SEEDS) $(SWITCH_FINAL) $(SWITCH_DIR)/sdf/final_FF.sdf MINIMUM"; \
	} > $(SWITCH_DIR)/runs.info
	status=0; \
	for target in switching-rtl switching-synth switching-final switching-sdf switching-final-ss switching-final-ff; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	python3 scripts/switching_results.py $(SWITCH_DIR) --out doc/switching_results.rst || status=1; \
	exit $$status

# The judgement must fail on RTL runs edited to show a 480 ps clk_core phase, a lost beat and a line
# that it cannot read, and on a missing log.
SWITCH_BAD := $(SWITCH_DIR)/bad

switching-results-fails:
	$(MAKE) --no-print-directory switching-rtl SWITCH_SEEDS=2
	rm -rf $(SWITCH_BAD)
	for case in short lost garbled missing; do \
	  mkdir -p $(SWITCH_BAD)/$$case/rtl; \
	  printf 'commit none\nchanged none\nview rtl 1-2 rtl/\n' > $(SWITCH_BAD)/$$case/runs.info; \
	  cp $(SWITCH_DIR)/rtl/seed1.log $(SWITCH_DIR)/rtl/seed2.log $(SWITCH_BAD)/$$case/rtl/; \
	done
	sed -i 's/^\(SWITCH CORE 3 high_ns=\)[0-9.]*/\10.480/' $(SWITCH_BAD)/short/rtl/seed2.log
	sed -i 's/^\(SWITCH TRAFFIC 4 .*mismatched=\)0/\11/' $(SWITCH_BAD)/lost/rtl/seed1.log
	sed -i 's/^\(SWITCH RECORD 6 .*cycles=\)[0-9.]*/\1?/' $(SWITCH_BAD)/garbled/rtl/seed1.log
	rm $(SWITCH_BAD)/missing/rtl/seed2.log
	for case in short lost garbled missing; do \
	  ! python3 scripts/switching_results.py $(SWITCH_BAD)/$$case --out $(SWITCH_BAD)/$$case.rst \
	    > $(SWITCH_BAD)/$$case.txt 2>&1 || exit 1; \
	  tail -2 $(SWITCH_BAD)/$$case.txt; \
	done
	grep "^| 2 .*| 0.480 .*FAIL: clk_core phase" $(SWITCH_BAD)/short.rst
	grep "^| 1 .*| 4 .*| 1 .*FAIL: beats lost" $(SWITCH_BAD)/lost.rst
	grep "seed1.log:[0-9]*: line not understood: SWITCH RECORD 6" $(SWITCH_BAD)/garbled.txt
	grep "seed2.log: log missing" $(SWITCH_BAD)/missing.txt

# SCAN ENABLE
# The modes hold scan_en by case analysis, so none of them times it. laypnr
# measures its tree on a routed database without clocks, at SS and FF, for
# the tester's wait after a change.
SCAN_ENABLE_DB      ?= $(LAYOUT_DIR)/final.odb
SCAN_ENABLE_REPORT  ?= $(LAYOUT_DIR)/reports/scan_enable.rpt
SCAN_ENABLE_BAD     ?= $(dir $(SCAN_ENABLE_REPORT))scan_enable_bad
SCAN_ENABLE_THREADS ?= 2
SCAN_ENABLE_RUN      = $(LAYOUT_ENV) SCAN_ENABLE_THREADS=$(SCAN_ENABLE_THREADS) laypnr -exit scripts/scan_enable_report.tcl

.PHONY: scan-enable-report scan-enable-report-fails

scan-enable-report:
	mkdir -p $(dir $(SCAN_ENABLE_REPORT))
	rm -f $(SCAN_ENABLE_REPORT)
	SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_REPORT=$(SCAN_ENABLE_REPORT) $(SCAN_ENABLE_RUN) \
	  > $(SCAN_ENABLE_REPORT:.rpt=.log) 2>&1; \
	  status=$$?; test -f $(SCAN_ENABLE_REPORT) || { tail -20 $(SCAN_ENABLE_REPORT:.rpt=.log); exit 1; }; \
	  cat $(SCAN_ENABLE_REPORT); exit $$status

# The report must fail on a database that does not exist, on a port name that
# the layout lacks, on a port without loads and on a port whose loads are no
# scan pins (test_mode), which leaves its sections empty.
scan-enable-report-fails:
	mkdir -p $(SCAN_ENABLE_BAD)
	! SCAN_ENABLE_DB=$(SCAN_ENABLE_BAD)/missing.odb SCAN_ENABLE_REPORT=$(SCAN_ENABLE_BAD)/missing.rpt \
	  $(SCAN_ENABLE_RUN) > $(SCAN_ENABLE_BAD)/missing.log 2>&1
	grep "^FAIL cannot read" $(SCAN_ENABLE_BAD)/missing.rpt
	! SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_PORT=scan_enable SCAN_ENABLE_REPORT=$(SCAN_ENABLE_BAD)/renamed.rpt \
	  $(SCAN_ENABLE_RUN) > $(SCAN_ENABLE_BAD)/renamed.log 2>&1
	grep "^FAIL no input port scan_enable" $(SCAN_ENABLE_BAD)/renamed.rpt
	! SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_PORT='ahb_hprot[0]' SCAN_ENABLE_REPORT=$(SCAN_ENABLE_BAD)/unloaded.rpt \
	  $(SCAN_ENABLE_RUN) > $(SCAN_ENABLE_BAD)/unloaded.log 2>&1
	grep "^FAIL .* drives no load" $(SCAN_ENABLE_BAD)/unloaded.rpt
	! SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_PORT=test_mode SCAN_ENABLE_REPORT=$(SCAN_ENABLE_BAD)/test_mode.rpt \
	  $(SCAN_ENABLE_RUN) > $(SCAN_ENABLE_BAD)/test_mode.log 2>&1
	grep "^FAIL .*: no scan flop SE among the loads" $(SCAN_ENABLE_BAD)/test_mode.rpt
