# LAYOUT
# laypnr runs the OpenROAD scripts of flow/ stage by stage. Each stage writes
# its database for laypnr and a DEF for the open tools, which cannot read
# laypnr's ODB.
LAYOUT_DIR    := build/layout
LAYOUT_INPUT  ?= $(SYNTH_NETLIST)
LAYOUT_SDC    ?= constraints/$(TOP)_func_fast.sdc
LAYOUT_PLACED := $(LAYOUT_DIR)/$(TOP)_placed.def
LAYOUT_ENV    := LAYOUT_INPUT=$(LAYOUT_INPUT) LAYOUT_SDC="$(LAYOUT_SDC)" LAYOUT_DIR=$(LAYOUT_DIR)
LAYOUT_COMMON := flow/config.tcl flow/load.tcl
LAYOUT_TIMES  := $(LAYOUT_DIR)/reports/run_times.txt

# $(1): stage script
define layout_stage
	mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(LAYOUT_ENV) /usr/bin/time -f "$(1) %e s" -a -o $(LAYOUT_TIMES) \
	  laypnr -exit flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
	tail -1 $(LAYOUT_TIMES)
endef

.PHONY: layout layout-check layout-check-fails layout-picture layout-early layout-modes
layout: $(LAYOUT_PLACED)

$(LAYOUT_DIR)/1_floorplan.odb: flow/1_floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_INPUT) $(wildcard constraints/*.sdc)
	mkdir -p $(LAYOUT_DIR)/reports
	rm -f $(LAYOUT_TIMES)
	$(call layout_stage,1_floorplan)

$(LAYOUT_DIR)/2_grid.odb: flow/2_grid.tcl $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,2_grid)

$(LAYOUT_DIR)/3_scan_swap.odb: flow/3_scan_swap.tcl $(LAYOUT_DIR)/2_grid.odb
	$(call layout_stage,3_scan_swap)

$(LAYOUT_DIR)/4_place_initial.odb: flow/4_place_initial.tcl $(LAYOUT_DIR)/3_scan_swap.odb
	$(call layout_stage,4_place_initial)

$(LAYOUT_DIR)/5_scan_stitch.odb: flow/5_scan_stitch.tcl $(LAYOUT_DIR)/4_place_initial.odb
	$(call layout_stage,5_scan_stitch)

$(LAYOUT_PLACED): flow/6_place_timing.tcl $(LAYOUT_DIR)/5_scan_stitch.odb
	$(call layout_stage,6_place_timing)

# FLOORPLAN CHECK
layout-check: $(LAYOUT_PLACED)
	python3 scripts/check_floorplan.py $(LAYOUT_PLACED) > $(LAYOUT_DIR)/reports/check_floorplan.rpt; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/check_floorplan.rpt; exit $$status

# The check must reject a west pin moved to the north edge, and a file it cannot read.
layout-check-fails: $(LAYOUT_PLACED)
	awk '/^    - up_rx_tdata\[0\] /{moved=1} moved && /(PLACED|FIXED)/{sub(/(PLACED|FIXED) \( [0-9-]+ [0-9-]+ \)/, "FIXED ( 100000 999999 )"); moved=0} {print}' \
	  $(LAYOUT_PLACED) > $(LAYOUT_DIR)/moved_pin.def
	! python3 scripts/check_floorplan.py $(LAYOUT_DIR)/moved_pin.def > $(LAYOUT_DIR)/reports/check_moved_pin.rpt
	grep "pin sides .*FAIL" $(LAYOUT_DIR)/reports/check_moved_pin.rpt
	! python3 scripts/check_floorplan.py $(LAYOUT_DIR)/missing.def > $(LAYOUT_DIR)/reports/check_missing.rpt
	grep "cannot check" $(LAYOUT_DIR)/reports/check_missing.rpt

layout-picture: $(LAYOUT_PLACED)
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	convert $(LAYOUT_DIR)/$(TOP)_placed.png -resize 560x560 -colors 64 doc/images/$(TOP)_placed.png

layout-early: $(LAYOUT_PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_PLACED)

# TIMING BY MODE
# Each mode's constraints on the placed database, at the slow corner.
LAYOUT_MODES := func_fast func_slow shift

layout-modes: $(LAYOUT_PLACED)
	for mode in $(LAYOUT_MODES); do \
	  $(LAYOUT_ENV) LAYOUT_MODE=$$mode laypnr -exit flow/report_modes.tcl > $(LAYOUT_DIR)/logs/report_$$mode.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/report_$$mode.log; exit 1; }; \
	  echo "$$mode: $$(head -4 $(LAYOUT_DIR)/reports/placed_timing_$$mode.rpt | tr '\n' ' ')"; \
	done
