# SYNTHESIS
SYNTH_DIR     := build/synth
SYNTH_THREADS ?= 8
SYNTH_SDC     ?= constraints/$(TOP)_func_fast.sdc
RTL_FILES     := rtl/deq_pkg.sv $(filter-out rtl/deq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SOURCES ?= $(RTL_FILES)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# Slow corner in all three thresholds; the macros come last, because the first file sets the units.
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
              $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(LIB_DIR)/$(macro).lib)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SOURCES) $(wildcard constraints/*.sdc)
	mkdir -p $(SYNTH_DIR)
	test -n "$(SYNTH_LIBS)"
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SOURCES="$(SYNTH_SOURCES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	python3 tools/unit_cells.py $@ > $(SYNTH_DIR)/$(TOP).units.rpt
	cat $(SYNTH_DIR)/$(TOP).units.rpt
