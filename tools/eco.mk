# FUNCTIONAL ECO
# gatesyn synthesizes the patched copy of the checkout with the project's own
# script and settings; laypnr then carries the changed logic into release
# 1.0's routed database with the ECO stages of flow/, one session a stage.
# This file is read before layout.mk, so the base layout falls back to the
# folder that layout.mk names.
ECO_TREE        ?= build/eco/tree
ECO_SYNTH_DIR   ?= build/eco/synth
ECO_LAYOUT_DIR  ?= build/eco/layout
ECO_BASE_DIR    ?= $(or $(LAYOUT_DIR),build/layout)
ECO_OLD_NETLIST ?= $(SYNTH_NETLIST)
ECO_THREADS     ?= 4
ECO_PREFIX      ?= eco_
ECO_NETLIST     := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SOURCES      = $(ECO_TREE)/rtl/deq_pkg.sv $(filter-out $(ECO_TREE)/rtl/deq_pkg.sv,$(sort $(wildcard $(ECO_TREE)/rtl/*.sv)))

.PHONY: eco-synth eco-changes eco-layout eco-check eco-clocks eco-scan-shift eco-changes-fails eco-picture eco-changes-rare
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): tools/synth.tcl $(ECO_SOURCES) $(wildcard constraints/*.sdc)
	test -f $(ECO_TREE)/rtl/deq_pkg.sv || { echo "no patched sources in $(ECO_TREE)"; exit 1; }
	test -n "$(SYNTH_LIBS)"
	mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(ECO_THREADS) \
	SYNTH_SOURCES="$(ECO_SOURCES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	/usr/bin/time -f "synthesis %e s" -o $(ECO_SYNTH_DIR)/run_time.txt \
	gatesyn --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/run_time.txt
	python3 tools/unit_cells.py $@ > $(ECO_SYNTH_DIR)/$(TOP).units.rpt
	cat $(ECO_SYNTH_DIR)/$(TOP).units.rpt

# CHANGE LIST
# Endpoints whose logic differs between release 1.0's synthesized netlist and
# the new one, and the cells that carry the new logic into the routed
# database, named after the release's routed netlist. The stages read the
# same list as a Tcl dict, because laypnr has no JSON package.
ECO_CHANGES := $(ECO_LAYOUT_DIR)/changes.json
ECO_TIMES   := $(ECO_LAYOUT_DIR)/reports/run_times.txt
ECO_ENV      = LAYOUT_INPUT=$(ECO_NETLIST) LAYOUT_SDC="$(LAYOUT_SDC)" LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
               ECO_BASE=$(ECO_BASE_DIR) ECO_CHANGES=$(ECO_CHANGES:.json=.tcl) ECO_THREADS=$(ECO_THREADS)
ECO_COMMON  := flow/config.tcl flow/load.tcl

eco-changes: $(ECO_CHANGES)

$(ECO_CHANGES): scripts/eco_cones.py $(ECO_NETLIST) $(ECO_OLD_NETLIST) $(ECO_BASE_DIR)/final.def
	mkdir -p $(ECO_LAYOUT_DIR)/reports $(ECO_LAYOUT_DIR)/logs
	rm -f $(ECO_TIMES)
	/usr/bin/time -f "eco_cones %e s" -a -o $(ECO_TIMES) \
	  python3 scripts/eco_cones.py --old $(ECO_OLD_NETLIST) --new $(ECO_NETLIST) \
	  --routed $(ECO_BASE_DIR)/$(TOP)_final.v --liberty $(SYNTH_LIBS) --prefix $(ECO_PREFIX) \
	  --output $@ --tcl $(ECO_CHANGES:.json=.tcl) --report $(ECO_LAYOUT_DIR)/reports/eco_changes.rpt
	tail -1 $(ECO_TIMES)

# ECO STAGES
# $(1): stage script
define eco_stage
	mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	$(ECO_ENV) /usr/bin/time -f "$(1) %e s" -a -o $(ECO_TIMES) \
	  laypnr -exit flow/$(1).tcl > $(ECO_LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/$(1).log; exit 1; }
	tail -1 $(ECO_TIMES)
endef

$(ECO_LAYOUT_DIR)/13_eco_netlist.odb: flow/13_eco_netlist.tcl $(ECO_COMMON) $(ECO_CHANGES)
	$(call eco_stage,13_eco_netlist)

$(ECO_LAYOUT_DIR)/14_eco_place.odb: flow/14_eco_place.tcl $(ECO_COMMON) $(ECO_LAYOUT_DIR)/13_eco_netlist.odb
	$(call eco_stage,14_eco_place)

$(ECO_LAYOUT_DIR)/15_eco_route.odb: flow/15_eco_route.tcl $(ECO_COMMON) $(ECO_LAYOUT_DIR)/14_eco_place.odb
	$(call eco_stage,15_eco_route)

$(ECO_LAYOUT_DIR)/16_eco_repair.odb: flow/16_eco_repair.tcl flow/scenes.tcl $(ECO_COMMON) $(ECO_LAYOUT_DIR)/15_eco_route.odb
	$(call eco_stage,16_eco_repair)

$(ECO_LAYOUT_DIR)/final.def: flow/17_eco_final.tcl flow/scenes.tcl $(ECO_COMMON) $(ECO_LAYOUT_DIR)/16_eco_repair.odb
	$(call eco_stage,17_eco_final)

# The GDS as the release's own rule merges it.
$(ECO_LAYOUT_DIR)/final.gds: flow/gds_merge.py $(ECO_LAYOUT_DIR)/final.def
	klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO_LAYOUT_DIR)/final.def -rd gds_file=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd allow_empty="fake.*" > $(ECO_LAYOUT_DIR)/logs/gds_merge.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/gds_merge.log; exit 1; }
	tail -2 $(ECO_LAYOUT_DIR)/logs/gds_merge.log

eco-layout: $(ECO_LAYOUT_DIR)/final.gds
	cat $(ECO_LAYOUT_DIR)/reports/eco_netlist.rpt
	cat $(ECO_TIMES)

# CHECKS OF THE ECO LAYOUT
# The project's own floorplan, clock and scan checks, on the ECO folder.
eco-check: $(ECO_LAYOUT_DIR)/final.def
	python3 scripts/check_floorplan.py $(ECO_LAYOUT_DIR)/final.def > $(ECO_LAYOUT_DIR)/reports/check_floorplan_final.rpt; \
	  status=$$?; cat $(ECO_LAYOUT_DIR)/reports/check_floorplan_final.rpt; exit $$status

eco-clocks: $(ECO_LAYOUT_DIR)/final.def
	$(MAKE) layout-clocks LAYOUT_DIR=$(ECO_LAYOUT_DIR) CLOCK_DB=$(ECO_LAYOUT_DIR)/final.odb CLOCK_PARASITICS=extracted \
	  CLOCK_REPORT=$(ECO_LAYOUT_DIR)/reports/clock_report_final.rpt

eco-scan-shift: $(ECO_LAYOUT_DIR)/final.def
	$(MAKE) scan-shift-final SCAN_DIR=$(ECO_LAYOUT_DIR)/scan SCAN_FINAL=$(ECO_LAYOUT_DIR)/$(TOP)_final.v \
	  SCAN_RECORD=$(ECO_LAYOUT_DIR)/scan_chains.txt

# The change list must fail on a missing netlist, and the netlist stage on a
# change list whose boundary net the database does not hold.
ECO_BAD_DIR = $(ECO_LAYOUT_DIR)/fails

eco-changes-fails: $(ECO_NETLIST)
	mkdir -p $(ECO_BAD_DIR)/reports
	rm -f $(ECO_BAD_DIR)/missing.v
	! python3 scripts/eco_cones.py --old $(ECO_OLD_NETLIST) --new $(ECO_BAD_DIR)/missing.v \
	  --routed $(ECO_BASE_DIR)/$(TOP)_final.v --liberty $(SYNTH_LIBS) \
	  --output $(ECO_BAD_DIR)/changes.json --report $(ECO_BAD_DIR)/changes.rpt 2> $(ECO_BAD_DIR)/missing.log
	grep "cannot read netlist .*missing.v" $(ECO_BAD_DIR)/missing.log
	printf '%s\n' '{prefix} {$(ECO_PREFIX)} {nets} {{$(ECO_PREFIX)net_0}} {outputs} {} {endpoints} {}' \
	  '{cells} {{{name} {$(ECO_PREFIX)0} {master} {INVx1_ASAP7_75t_R} {pins} {{A} {no_such_net} {Y} {$(ECO_PREFIX)net_0}}}}' \
	  '{registers_added} {} {registers_removed} {}' > $(ECO_BAD_DIR)/changes.tcl
	! $(ECO_ENV) LAYOUT_DIR=$(ECO_BAD_DIR) ECO_CHANGES=$(ECO_BAD_DIR)/changes.tcl \
	  laypnr -exit flow/13_eco_netlist.tcl > $(ECO_BAD_DIR)/no_such_net.log 2>&1
	grep "net no_such_net is not in the database" $(ECO_BAD_DIR)/no_such_net.log
	test ! -e $(ECO_BAD_DIR)/13_eco_netlist.odb

# The ECO's routed layout, for the README, drawn as release 1.0's.
eco-picture: $(ECO_LAYOUT_DIR)/final.def
	$(ECO_ENV) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
	  > $(ECO_LAYOUT_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/logs/picture_final.log; exit 1; }
	convert $(ECO_LAYOUT_DIR)/$(TOP)_final.png -resize 560x560 -colors 64 doc/images/$(TOP)_eco_routed.png

# A register input that differs only where a 24-bit input holds one value
# passes every drawn pattern: the change list must still find it changed,
# by the SAT proof, and must not reuse the old net for the new logic.
ECO_RARE := tests/cases/eco_rare_change

eco-changes-rare:
	mkdir -p $(ECO_BAD_DIR)
	python3 scripts/eco_cones.py --old $(ECO_RARE)/old.v --new $(ECO_RARE)/new.v --routed $(ECO_RARE)/old.v \
	  --liberty $(SYNTH_LIBS) --output $(ECO_BAD_DIR)/rare.json --report $(ECO_BAD_DIR)/rare.rpt > /dev/null
	grep "1 of them equal in 4096 drawn patterns, 1 of those not proved equal by SAT" $(ECO_BAD_DIR)/rare.rpt
	grep "^  register     r_q\$$_DFF_P_/D <- eco_net_" $(ECO_BAD_DIR)/rare.rpt
	grep "(0 nets of the new netlist found in the database" $(ECO_BAD_DIR)/rare.rpt
