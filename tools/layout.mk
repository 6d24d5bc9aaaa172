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

# The check must reject a west pin moved to the north edge, a scan flop put
# back to its plain flop, and a file it cannot read.
layout-check-fails: $(LAYOUT_PLACED)
	awk '/^    - up_rx_tdata\[0\] /{moved=1} moved && /(PLACED|FIXED)/{sub(/(PLACED|FIXED) \( [0-9-]+ [0-9-]+ \)/, "FIXED ( 100000 999999 )"); moved=0} {print}' \
	  $(LAYOUT_PLACED) > $(LAYOUT_DIR)/moved_pin.def
	! python3 scripts/check_floorplan.py $(LAYOUT_DIR)/moved_pin.def > $(LAYOUT_DIR)/reports/check_moved_pin.rpt
	grep "pin sides .*FAIL" $(LAYOUT_DIR)/reports/check_moved_pin.rpt
	awk '!done && /^    - .* SDFHx1_ASAP7_75t_R /{sub(/SDFHx1_ASAP7_75t_R/, "DFFHQNx1_ASAP7_75t_R"); done=1} {print}' \
	  $(LAYOUT_PLACED) > $(LAYOUT_DIR)/plain_flop.def
	! python3 scripts/check_floorplan.py $(LAYOUT_DIR)/plain_flop.def > $(LAYOUT_DIR)/reports/check_plain_flop.rpt
	grep "no plain flop outside the clock mux .*FAIL  1 plain" $(LAYOUT_DIR)/reports/check_plain_flop.rpt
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

# Global routing's overflow over the cell density, for the floorplan document.
CONGESTION_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

layout-congestion-map: $(LAYOUT_DIR)/9_global_route.odb
	python3 scripts/congestion_map.py $(LAYOUT_DIR)/9_global_route.def $(LAYOUT_DIR)/reports/congestion.rpt \
	  $(LAYOUT_DIR)/congestion.png --lef $(CONGESTION_LEFS)
	convert $(LAYOUT_DIR)/congestion.png -resize 480x480 -colors 32 doc/images/$(TOP)_congestion.png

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
$(LAYOUT_VIEWS)/$(TOP)_$(1)_$(shell echo $(2) | tr A-Z a-z).lib: flow/12_views.tcl tools/views_timer.tcl $(LAYOUT_FINAL)
	mkdir -p $(LAYOUT_VIEWS) $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_TIMER=tools/views_timer.tcl laypnr -exit flow/12_views.tcl > $(LAYOUT_DIR)/logs/views_$(1)_$(2).log 2>&1 \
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
	python3 scripts/stamp_views.py $(LAYOUT_VIEWS) --layout $(LAYOUT_DIR) $(if $(VIEW_RUN),--run "$(VIEW_RUN)") \
	  --commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow constraints rtl scripts tools eco || echo -modified)

# SCENARIOS
# Setup and hold of every mode at SS, TT and FF on the final database, one
# session a mode and corner, with the worst path of each path category.
# The sessions take two threads each, so make -j runs them side by side.
# The database is only read: these rules never rebuild the layout.
SCENARIO_MODES   := $(LAYOUT_MODES)
SCENARIO_CORNERS := SS TT FF
SCENARIO_DIR     ?= $(LAYOUT_DIR)/reports
SCENARIO_SIGNOFF ?= build/signoff/$(TOP)
SCENARIO_REPORTS :=

# $(1): mode, $(2): corner
define scenario_rule
$(SCENARIO_DIR)/scenario_$(1)_$(2).rpt: scripts/scenario_report.tcl $(LAYOUT_COMMON) constraints/$(TOP)_$(1).sdc constraints/$(TOP)_common.sdc $(LAYOUT_DIR)/final.odb
	mkdir -p $(SCENARIO_DIR)
	$(LAYOUT_ENV) SCENARIO_MODE=$(1) SCENARIO_CORNER=$(2) SCENARIO_REPORT=$$@ \
	  laypnr -exit scripts/scenario_report.tcl > $(SCENARIO_DIR)/scenario_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(SCENARIO_DIR)/scenario_$(1)_$(2).log; exit 1; }
SCENARIO_REPORTS += $(SCENARIO_DIR)/scenario_$(1)_$(2).rpt
endef
$(foreach mode,$(SCENARIO_MODES),$(foreach corner,$(SCENARIO_CORNERS),$(eval $(call scenario_rule,$(mode),$(corner)))))

.PHONY: scenario-reports scenario-tables scenario-reports-fails
scenario-reports: $(SCENARIO_REPORTS)
	grep -H "_ps " $(SCENARIO_REPORTS)

# The tables and path excerpts of the timing document, from the nine
# reports and the sign-off command's run on the same layout.
scenario-tables: $(SCENARIO_REPORTS)
	python3 scripts/timing_tables.py --reports $(SCENARIO_DIR) --signoff $(SCENARIO_SIGNOFF) \
	  --output doc/timing_scenarios.rst

# The session must fail on a missing database and leave no report, and the
# tables must fail on a folder without the reports.
scenario-reports-fails:
	mkdir -p $(SCENARIO_DIR)/fails
	rm -f $(SCENARIO_DIR)/fails/scenario_no_database.rpt
	! $(LAYOUT_ENV) LAYOUT_DIR=$(SCENARIO_DIR)/fails/no_layout SCENARIO_MODE=func_fast SCENARIO_CORNER=SS \
	  SCENARIO_REPORT=$(SCENARIO_DIR)/fails/scenario_no_database.rpt \
	  laypnr -exit scripts/scenario_report.tcl > $(SCENARIO_DIR)/fails/scenario_no_database.log 2>&1
	test ! -e $(SCENARIO_DIR)/fails/scenario_no_database.rpt
	grep "final.odb does not exist" $(SCENARIO_DIR)/fails/scenario_no_database.log
	! python3 scripts/timing_tables.py --reports $(SCENARIO_DIR)/fails --signoff $(SCENARIO_SIGNOFF) \
	  --output $(SCENARIO_DIR)/fails/timing_scenarios.rst 2> $(SCENARIO_DIR)/fails/tables_no_reports.log
	grep "missing scenario report" $(SCENARIO_DIR)/fails/tables_no_reports.log

# VIEW CHECK
# The abstract and the timing views against the routed DEF and against each
# mode's SDC view, which holds the constraints as the timer read them. Then
# each mode and corner is timed twice: flat, from the routed netlist, its
# parasitics and the mode's constraints, and at a small top that holds the
# block as its timing view. Every signal port's setup and hold slack must
# agree within the tolerance. Run it after make views: these rules only read
# the layout and its views, and their tables are made anew on every call.
# Each session takes one thread, so make -j2 runs two side by side.
VIEW_CHECK_DIR       ?= $(LAYOUT_DIR)/view_check
VIEW_CHECK_TOLERANCE ?= 10
VIEW_CHECK_ARGS      := --def $(LAYOUT_FINAL) --modes "$(LAYOUT_MODES)" --corners "ss ff"
VIEW_CHECK_ENV        = $(LAYOUT_ENV) VIEW_DIR=$(LAYOUT_VIEWS) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR)
VIEW_CHECK_OUTPUTS   := $(VIEW_CHECK_DIR)/view_top.v

$(VIEW_CHECK_DIR)/view_top.v:
	mkdir -p $(VIEW_CHECK_DIR)
	python3 scripts/check_views.py netlist --def $(LAYOUT_FINAL) --output $@

# $(1): mode, $(2): corner
define view_check_rule
$(VIEW_CHECK_DIR)/flat_$(1)_$(2).ports:
	mkdir -p $(VIEW_CHECK_DIR)
	rm -f $$@
	$(VIEW_CHECK_ENV) VIEW_SESSION=flat VIEW_MODE=$(1) VIEW_CORNER=$(shell echo $(2) | tr a-z A-Z) \
	  sta -no_init -exit scripts/view_timing.tcl > $(VIEW_CHECK_DIR)/flat_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEW_CHECK_DIR)/flat_$(1)_$(2).log; exit 1; }

$(VIEW_CHECK_DIR)/top_$(1)_$(2).ports: $(VIEW_CHECK_DIR)/flat_$(1)_$(2).ports $(VIEW_CHECK_DIR)/view_top.v
	rm -f $$@
	$(VIEW_CHECK_ENV) VIEW_SESSION=top VIEW_MODE=$(1) VIEW_CORNER=$(shell echo $(2) | tr a-z A-Z) \
	  sta -no_init -exit scripts/view_timing.tcl > $(VIEW_CHECK_DIR)/top_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEW_CHECK_DIR)/top_$(1)_$(2).log; exit 1; }
VIEW_CHECK_OUTPUTS += $(VIEW_CHECK_DIR)/flat_$(1)_$(2).ports $(VIEW_CHECK_DIR)/top_$(1)_$(2).ports
endef
$(foreach mode,$(LAYOUT_MODES),$(foreach corner,ss ff,$(eval $(call view_check_rule,$(mode),$(corner)))))

.PHONY: views-check views-check-fails $(VIEW_CHECK_OUTPUTS)
views-check: $(VIEW_CHECK_OUTPUTS)
	status=0; \
	python3 scripts/check_views.py files $(VIEW_CHECK_ARGS) --views $(LAYOUT_VIEWS) > $(VIEW_CHECK_DIR)/files.rpt || status=1; \
	cat $(VIEW_CHECK_DIR)/files.rpt; \
	python3 scripts/check_views.py timing $(VIEW_CHECK_ARGS) --views $(LAYOUT_VIEWS) --tables $(VIEW_CHECK_DIR) \
	  --tolerance $(VIEW_CHECK_TOLERANCE) > $(VIEW_CHECK_DIR)/timing.rpt || status=1; \
	cat $(VIEW_CHECK_DIR)/timing.rpt; \
	exit $$status

# The check must reject an abstract without the eq_tvalid pin, a timing view
# without the setup arc of fe_tvalid, a folder without views, an SDC view
# with a loop in it, an SDC view that stops after its clocks, a port table
# that stops early and a flat session whose budgets are not the SDC view's.
VIEW_BAD_DIR = $(VIEW_CHECK_DIR)/bad_views

views-check-fails:
	rm -rf $(VIEW_BAD_DIR)
	mkdir -p $(VIEW_BAD_DIR)/loop $(VIEW_BAD_DIR)/short $(VIEW_BAD_DIR)/tables
	for file in $(LAYOUT_VIEWS)/*.lib $(LAYOUT_VIEWS)/*.sdc; do \
	  for folder in $(VIEW_BAD_DIR) $(VIEW_BAD_DIR)/loop $(VIEW_BAD_DIR)/short; do ln -s $$(realpath $$file) $$folder/; done; \
	done
	awk '/^  PIN eq_tvalid$$/{skip=1} !skip{print} /^  END eq_tvalid$$/{skip=0}' \
	  $(LAYOUT_VIEWS)/$(TOP).lef > $(VIEW_BAD_DIR)/$(TOP).lef
	rm $(VIEW_BAD_DIR)/$(TOP)_func_fast_ss.lib
	awk '/^    pin\("fe_tvalid"\)/{inside=1} \
	  inside && /^      timing\(\) \{/{group=$$0; held=1; next} \
	  held{group=group "\n" $$0; if ($$0 ~ /^      \}$$/) {held=0; if (group ~ /setup_rising/) inside=0; else print group}; next} \
	  {print}' $(LAYOUT_VIEWS)/$(TOP)_func_fast_ss.lib > $(VIEW_BAD_DIR)/$(TOP)_func_fast_ss.lib
	! python3 scripts/check_views.py files $(VIEW_CHECK_ARGS) --views $(VIEW_BAD_DIR) > $(VIEW_CHECK_DIR)/bad_views.rpt
	grep "LEF pins: every DEF port present .*FAIL .*missing eq_tvalid" $(VIEW_CHECK_DIR)/bad_views.rpt
	grep "func_fast ss: arcs each port's budget needs .*FAIL .*fe_tvalid setup from clk_fast" $(VIEW_CHECK_DIR)/bad_views.rpt
	! python3 scripts/check_views.py files $(VIEW_CHECK_ARGS) --views $(VIEW_BAD_DIR)/missing > $(VIEW_CHECK_DIR)/no_views.rpt
	grep "cannot check the views" $(VIEW_CHECK_DIR)/no_views.rpt
	rm $(VIEW_BAD_DIR)/loop/$(TOP)_func_fast.sdc
	{ cat $(LAYOUT_VIEWS)/$(TOP)_func_fast.sdc; \
	  echo 'foreach port {scan_in[13]} {set_input_delay 0 -clock [get_clocks clk_up] [get_ports $$port]}'; \
	} > $(VIEW_BAD_DIR)/loop/$(TOP)_func_fast.sdc
	! python3 scripts/check_views.py files $(VIEW_CHECK_ARGS) --lef $(LAYOUT_VIEWS)/$(TOP).lef \
	  --views $(VIEW_BAD_DIR)/loop > $(VIEW_CHECK_DIR)/sdc_loop.rpt
	grep "cannot check the views: .*func_fast.sdc:.*unparsed constraint 'foreach" $(VIEW_CHECK_DIR)/sdc_loop.rpt
	rm $(VIEW_BAD_DIR)/short/$(TOP)_func_fast.sdc
	awk '/^# Environment/{exit} {print}' $(LAYOUT_VIEWS)/$(TOP)_func_fast.sdc > $(VIEW_BAD_DIR)/short/$(TOP)_func_fast.sdc
	! python3 scripts/check_views.py files $(VIEW_CHECK_ARGS) --lef $(LAYOUT_VIEWS)/$(TOP).lef \
	  --views $(VIEW_BAD_DIR)/short > $(VIEW_CHECK_DIR)/sdc_short.rpt
	grep "cannot check the views: .*func_fast.sdc: sections Timing Constraints, not" $(VIEW_CHECK_DIR)/sdc_short.rpt
	printf 'view timing flat func_fast_ss\nslack fe_tvalid input 1 1 1 1\n' > $(VIEW_BAD_DIR)/flat_func_fast_ss.ports
	! python3 scripts/check_views.py timing $(VIEW_CHECK_ARGS) --modes func_fast --corners ss --views $(LAYOUT_VIEWS) \
	  --tables $(VIEW_BAD_DIR) > $(VIEW_CHECK_DIR)/short_table.rpt
	grep "cannot compare the port slacks: .*not a complete flat table" $(VIEW_CHECK_DIR)/short_table.rpt
	printf '%s\n' 'view timing flat func_fast_ss' 'input fe_tvalid max clk_up 400.0 - 0.0' 'slack fe_tvalid input 1 1 1 1' \
	  'forwarded clk_core_out clk_fast 1 1' end > $(VIEW_BAD_DIR)/tables/flat_func_fast_ss.ports
	printf '%s\n' 'view timing top func_fast_ss' 'slack fe_tvalid input 1 1 1 1' \
	  'forwarded clk_core_out clk_fast 1 1' end > $(VIEW_BAD_DIR)/tables/top_func_fast_ss.ports
	! python3 scripts/check_views.py timing $(VIEW_CHECK_ARGS) --modes func_fast --corners ss --views $(LAYOUT_VIEWS) \
	  --tables $(VIEW_BAD_DIR)/tables > $(VIEW_CHECK_DIR)/other_budgets.rpt
	grep "func_fast_ss: flat session's budgets .*FAIL .*first input fe_tvalid max: view clk_fast 400.0, flat clk_up" \
	  $(VIEW_CHECK_DIR)/other_budgets.rpt
