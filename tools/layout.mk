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

# The routed layout, for the README.
layout-picture-final: $(LAYOUT_FINAL)
	$(LAYOUT_ENV) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/picture_final.log; exit 1; }
	convert $(LAYOUT_DIR)/$(TOP)_final.png -resize 560x560 -colors 64 doc/images/$(TOP)_routed.png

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

# CLOCK TREE AND ROUTING
# Stages 7 to 11 time every mode at the slow and the fast corner.
LAYOUT_SCENES := flow/scenes.tcl
LAYOUT_FINAL  := $(LAYOUT_DIR)/final.def
LAYOUT_GDS    := $(LAYOUT_DIR)/final.gds
CLOCK_DB      ?= $(LAYOUT_DIR)/8_cts_repair.odb

.PHONY: layout-cts layout-global-route layout-route layout-final layout-gds layout-clocks layout-clocks-final layout-clocks-fails

layout-cts: $(LAYOUT_DIR)/8_cts_repair.odb
layout-global-route: $(LAYOUT_DIR)/9_global_route.odb
layout-route: $(LAYOUT_DIR)/10_detail_route.odb
layout-final: $(LAYOUT_FINAL)
layout-gds: $(LAYOUT_GDS)

$(LAYOUT_DIR)/7_cts.odb: flow/7_cts.tcl $(LAYOUT_SCENES) $(LAYOUT_PLACED)
	$(call layout_stage,7_cts)

$(LAYOUT_DIR)/8_cts_repair.odb: flow/8_cts_repair.tcl $(LAYOUT_SCENES) $(LAYOUT_DIR)/7_cts.odb
	$(call layout_stage,8_cts_repair)

$(LAYOUT_DIR)/9_global_route.odb: flow/9_global_route.tcl $(LAYOUT_SCENES) $(LAYOUT_DIR)/8_cts_repair.odb
	$(call layout_stage,9_global_route)

$(LAYOUT_DIR)/10_detail_route.odb: flow/10_detail_route.tcl $(LAYOUT_SCENES) $(LAYOUT_DIR)/9_global_route.odb
	$(call layout_stage,10_detail_route)

$(LAYOUT_FINAL): flow/11_final.tcl $(LAYOUT_SCENES) $(LAYOUT_DIR)/10_detail_route.odb
	$(call layout_stage,11_final)

# KLayout merges the kit's cell layouts into the routed DEF. The macros have
# no layout in the kit and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LAYOUT_GDS): flow/gds_merge.py $(LAYOUT_FINAL)
	klayout -zz -r flow/gds_merge.py -rd def_file=$(LAYOUT_FINAL) -rd gds_file=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd allow_empty="fake.*" > $(LAYOUT_DIR)/logs/gds_merge.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/gds_merge.log; exit 1; }
	tail -2 $(LAYOUT_DIR)/logs/gds_merge.log

# CLOCK MEASUREMENT
# Insertion, skew and the forwarded clock's offset in every mode and corner,
# on the database after the tree's timing repair, and on the final one with
# extracted wires.
CLOCK_PARASITICS ?= placement
CLOCK_REPORT     ?= $(LAYOUT_DIR)/reports/clock_report.rpt

layout-clocks: $(CLOCK_DB)
	rm -f $(CLOCK_REPORT)
	$(LAYOUT_ENV) CLOCK_DB=$(CLOCK_DB) CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_REPORT=$(CLOCK_REPORT) \
	  laypnr -exit scripts/clock_report.tcl > $(LAYOUT_DIR)/logs/$(notdir $(CLOCK_REPORT:.rpt=.log)) 2>&1; \
	  status=$$?; test -f $(CLOCK_REPORT) || { tail -20 $(LAYOUT_DIR)/logs/$(notdir $(CLOCK_REPORT:.rpt=.log)); exit 1; }; \
	  cat $(CLOCK_REPORT); exit $$status

layout-clocks-final: $(LAYOUT_FINAL)
	$(MAKE) layout-clocks CLOCK_DB=$(LAYOUT_DIR)/final.odb CLOCK_PARASITICS=extracted \
	  CLOCK_REPORT=$(LAYOUT_DIR)/reports/clock_report_final.rpt

# The measurement must reject the placed database, which has no tree, and
# the tree itself against a clk_core insertion limit of 250 ps.
layout-clocks-fails: $(LAYOUT_DIR)/8_cts_repair.odb
	! $(LAYOUT_ENV) CLOCK_DB=$(LAYOUT_DIR)/$(TOP)_placed.odb CLOCK_REPORT=$(LAYOUT_DIR)/reports/clock_no_tree.rpt \
	  laypnr -exit scripts/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_no_tree.log 2>&1
	grep "has no tree" $(LAYOUT_DIR)/reports/clock_no_tree.rpt | head -3
	! $(LAYOUT_ENV) CLOCK_DB=$(LAYOUT_DIR)/8_cts_repair.odb CLOCK_REPORT=$(LAYOUT_DIR)/reports/clock_tight.rpt \
	  CLOCK_LIMITS="clk_core {250 80}" laypnr -exit scripts/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_tight.log 2>&1
	grep "FAIL .*clk_core insertion" $(LAYOUT_DIR)/reports/clock_tight.rpt | head -3

# FINAL CHECKS
# The floorplan, pin, scan, utilization and SLVT rules on the routed DEF.
layout-check-final: $(LAYOUT_FINAL)
	python3 scripts/check_floorplan.py $(LAYOUT_FINAL) > $(LAYOUT_DIR)/reports/check_floorplan_final.rpt; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/check_floorplan_final.rpt; exit $$status

# HAND-OFF VIEWS
# A timing view and the constraints for every mode, one session a mode and
# corner; the first session also writes the abstract, the netlist and the
# parasitics. make -j runs the sessions side by side.
LAYOUT_VIEWS := $(LAYOUT_DIR)/views
VIEW_FILES   :=

# $(1): mode, $(2): corner
define view_rule
$(LAYOUT_VIEWS)/$(TOP)_$(1)_$(shell echo $(2) | tr A-Z a-z).lib: flow/12_views.tcl $(LAYOUT_FINAL)
	mkdir -p $(LAYOUT_VIEWS) $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) laypnr -exit flow/12_views.tcl > $(LAYOUT_DIR)/logs/views_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/views_$(1)_$(2).log; exit 1; }
VIEW_FILES += $(LAYOUT_VIEWS)/$(TOP)_$(1)_$(shell echo $(2) | tr A-Z a-z).lib
endef
$(foreach mode,$(LAYOUT_MODES),$(foreach corner,SS FF,$(eval $(call view_rule,$(mode),$(corner)))))

$(LAYOUT_VIEWS)/$(TOP).gds: $(LAYOUT_GDS)
	mkdir -p $(LAYOUT_VIEWS)
	cp $(LAYOUT_GDS) $@

.PHONY: layout-check-final layout-picture-final views
# Each view names the commit and layout that made it; MANIFEST.txt lists
# them with their checksums.
views: $(VIEW_FILES) $(LAYOUT_VIEWS)/$(TOP).gds
	python3 scripts/stamp_views.py $(LAYOUT_VIEWS) --layout $(LAYOUT_DIR) \
	  --commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow constraints rtl scripts tools || echo -modified)
