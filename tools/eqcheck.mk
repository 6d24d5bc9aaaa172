# EQUIVALENCE CHECK
EQ_THREADS     ?= 4
EQ_WALL_S      ?= 900
LAYOUT_NETLIST ?= build/layout/$(TOP)_placed.v

# $(1): job name, $(2): netlist, $(3): outputs that only the netlist drives (scan)
# The checker refuses paths through links and inputs in its working folder, so each job runs in the
# real build folder with its inputs in in/ below it. Where the reference holds an x (a read past the
# end of a vector), the job lets that x match any value.
define eqcheck_job
	rm -rf build/eqcheck/$(1)
	mkdir -p build/eqcheck/$(1)/in
	set -e; job=$$(cd build/eqcheck/$(1) && pwd -P); \
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(3)) \
	  -o $$job/in/ref.v --findings $$job/in/ref.findings $(SYNTH_SOURCES) \
	  > $$job/ref.log 2>&1 || { tail -20 $$job/ref.log; exit 1; }; \
	python3 tools/drop_ports.py $(2) $$job/in/net.v $(TOP) $(3); \
	cp -r $(SYNTH_DIR)/stages $$job/in/stages; \
	golden_x=free; if grep -q '^x ' $$job/in/ref.findings; then golden_x=dont_care; fi; \
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@WALL@|$(EQ_WALL_S)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@LIBS@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/eqcheck_job.yaml > $$job/job.yaml; \
	cd $$job; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	tail -3 run.log; echo "eqcheck $(1): exit $$status"; test $$status -eq 0
endef

.PHONY: eqcheck eqcheck-layout
all: eqcheck

eqcheck: $(SYNTH_NETLIST)
	$(call eqcheck_job,synth,$(SYNTH_NETLIST),)

# The placed netlist keeps every register of the synthesized one under its
# name, so it is proved against that netlist register by register, and the
# synthesized netlist against the RTL. A direct search from the RTL found no
# register pairing in 900 s once scan and repair had changed the netlist.
eqcheck-layout: $(LAYOUT_NETLIST) eqcheck
	rm -rf build/eqcheck/layout
	mkdir -p build/eqcheck/layout/in
	set -e; job=$$(cd build/eqcheck/layout && pwd -P); \
	cp build/eqcheck/synth/in/ref.v.boxes $$job/in/ref.v.boxes; \
	python3 tools/drop_ports.py $(SYNTH_NETLIST) $$job/in/golden.v $(TOP) scan_out; \
	python3 tools/drop_ports.py $(LAYOUT_NETLIST) $$job/in/net.v $(TOP) scan_out; \
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@WALL@|$(EQ_WALL_S)|' \
	  -e "s|@LIBS@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/eqcheck_paired.yaml > $$job/job.yaml; \
	cd $$job; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	tail -1 run.log; echo "eqcheck layout: exit $$status"; test $$status -eq 0

# Tool-neutral names for the Makefile's own targets.
.PHONY: equivalence equivalence-layout
equivalence: eqcheck
equivalence-layout: eqcheck-layout
