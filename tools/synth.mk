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

# UNIT COUNT FAILURES
# The unit count must fail on a cell outside the RTL's units, a cell of another kit, a cut netlist and a missing one.
UNIT_CELLS_DIR ?= build/unit_cells

.PHONY: unit-cells-fails
unit-cells-fails: $(SYNTH_NETLIST)
	mkdir -p $(UNIT_CELLS_DIR)
	sed '0,/^\(  [A-Za-z0-9]*_ASAP7_75t_[A-Z]* \\\)u_eq_out\./s//\1u_nowhere./' $(SYNTH_NETLIST) > $(UNIT_CELLS_DIR)/unknown_unit.v
	! python3 tools/unit_cells.py $(UNIT_CELLS_DIR)/unknown_unit.v > $(UNIT_CELLS_DIR)/unknown_unit.rpt 2>&1
	grep "cannot assign 1 cells" $(UNIT_CELLS_DIR)/unknown_unit.rpt
	sed '0,/^  AO32x1_ASAP7_75t_R /s//  AO32x1_OTHER /' $(SYNTH_NETLIST) > $(UNIT_CELLS_DIR)/unknown_cell.v
	! python3 tools/unit_cells.py $(UNIT_CELLS_DIR)/unknown_cell.v > $(UNIT_CELLS_DIR)/unknown_cell.rpt 2>&1
	grep "unknown cell types" $(UNIT_CELLS_DIR)/unknown_cell.rpt
	head -n 1000 $(SYNTH_NETLIST) > $(UNIT_CELLS_DIR)/cut.v
	! python3 tools/unit_cells.py $(UNIT_CELLS_DIR)/cut.v > $(UNIT_CELLS_DIR)/cut.rpt 2>&1
	grep "does not end with endmodule" $(UNIT_CELLS_DIR)/cut.rpt
	rm -f $(UNIT_CELLS_DIR)/missing.v
	! python3 tools/unit_cells.py $(UNIT_CELLS_DIR)/missing.v > $(UNIT_CELLS_DIR)/missing.rpt 2>&1
	grep "cannot read" $(UNIT_CELLS_DIR)/missing.rpt
