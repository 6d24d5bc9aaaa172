TOP            := lyonnesse_deq
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

.PHONY: all early
all: synth

# Release 1.1's layout is a second ECO on the routed database of its first
# (section RELEASE 1.1 IN TWO ECOS), so the ECO rules start from there unless
# told otherwise.
ECO_BASE_DIR    := build/eco/layout_first
ECO_OLD_NETLIST := build/eco/synth_first/$(TOP).v
ECO_PREFIX      := eco2_

# Synthesis comes first, because the other includes build on its netlist. The layout is optional.
include tools/synth.mk
include $(filter-out tools/synth.mk tools/layout.mk,$(sort $(wildcard tools/*.mk)))
-include tools/layout.mk

# CONSTRAINTS
# Every mode's SDC against the synthesized netlist: clocks, budgets, exceptions and check_setup.
early: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST)

# TESTS
# The reference model's own checks, and the unit benches of the hardest units.
.PHONY: model-test unit-test
model-test:
	python3 -m pytest -q tests/model

unit-test:
	sh tests/unit/solver/run.sh
	sh tests/unit/chain/run.sh
	sh tests/unit/core/run.sh 4
	sh tests/unit/core/run_stores.sh
	$(MAKE) -f tests/unit/infra/Makefile all

# CONTINUOUS INTEGRATION
# Function (lock, design description, bench, coverage, mutants), the release
# 1.1 ECO's lock, design and bench checks on its patched copy, its change
# list on a case that drawn patterns miss, and the four-state reset check, then the flow through placement with its checks,
# the scan shift, the equivalence of the placed netlist and the early
# sign-off of the placed layout in every mode.
.PHONY: ci ci-function ci-layout
ci: model-test ci-function eco-function eco-changes-rare unit-test reset-check reset-check-fails ci-layout

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function

ci-layout: layout layout-check layout-check-fails layout-modes scan-shift scan-shift-fails equivalence-layout
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_PLACED) -j 8

# SIGN-OFF
# Rebuilds the design from the checkout to GDS, runs the project's own checks
# on the routed layout, writes and checks the hand-off views and runs the
# sign-off command, for release 1.0 and then for the release 1.1 ECO on it,
# and writes the ECO's switching results and layout picture into doc/.
# Every part runs, and the target fails if any of them fails.
SIGNOFF_JOBS  ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: layout-gds
	status=0; \
	for target in layout-check-final layout-clocks-final scan-shift-final reset-check scan-enable-report views; do \
	  $(MAKE) $$target || status=1; \
	done; \
	$(MAKE) -j3 views-check || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D layout=$(LAYOUT_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) eco-switching || status=1; \
	$(MAKE) eco-picture || status=1; \
	exit $$status

# RELEASE 1.1 ECO
# The ECO's sources are a copy of the checkout with the patches in eco/
# applied, and with every case written again in release 1.1's formats.
# The release 1.0 sources, constraints and flow are never touched.
ECO_DIR      := build/eco
ECO_TREE     ?= $(ECO_DIR)/tree
ECO_PATCHES  ?= eco/bench.patch eco/rtl.patch
ECO_CONFIG   := signoff/$(TOP)_eco.toml
ECO_CASES    := cut_tail cut_middle cut_head_inverse cut_middle_inverse reset_gram reset_solve \
                reset_return reset_tail_gram reset_downstream reset_data
# The fault of these reset points lies in the reset node upstream, so release
# 1.0 already gives the model's outputs at the node of the case. The bench
# runs of ECO_OWN_RESETS put the node under test in the reset node's place.
ECO_CASES_10_PASS := reset_solve reset_return reset_data
ECO_OWN_RESETS    := own_reset_solve own_reset_return
ECO_CASE_RUNS      = $(foreach case,$(ECO_CASES),+test=case:$(case)) $(foreach test,$(ECO_OWN_RESETS),+test=$(test))

.PHONY: eco-tree eco-function eco-cases
# The copy is made in a staging folder and then synchronized by content, so
# that a file the patches leave unchanged keeps its date and nothing built
# from it is made again.
eco-tree:
	rm -rf $(ECO_TREE).new
	mkdir -p $(ECO_TREE).new
	git ls-files > $(ECO_DIR)/tracked.txt
	tar -cf - -T $(ECO_DIR)/tracked.txt | tar -xf - -C $(ECO_TREE).new
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_TREE).new -p1 --batch --forward --quiet < $$patch || exit 1; \
	done
	cd $(ECO_TREE).new && python3 model/gen_cases.py --release 1.1 > /dev/null
	python3 scripts/eco_design.py $(ECO_TREE) --source $(ECO_TREE).new --output $(ECO_TREE).new/eco_design.json \
	  $(if $(ECO_RUNS),--runs $(ECO_RUNS))
	python3 scripts/sync_tree.py $(ECO_TREE).new $(ECO_TREE)
	rm -rf $(ECO_TREE).new

# The ECO's lock, design and bench checks on the patched copy.
eco-function: eco-tree
	signoff run $(ECO_CONFIG) -D tree=$(ECO_TREE) --only lock,design,bench -j 8 --out build/signoff/eco_function

# Each new case, and each run of ECO_OWN_RESETS, in a run of its own, on the
# patched RTL and on release 1.0's RTL with only the bench patch applied.
# Every run must pass on the first. On the second every run must fail,
# except the cases of ECO_CASES_10_PASS, which must pass.
eco-cases:
	$(MAKE) eco-tree ECO_TREE=$(ECO_DIR)/cases11 ECO_RUNS="$(ECO_CASE_RUNS)"
	$(MAKE) eco-tree ECO_TREE=$(ECO_DIR)/cases10 ECO_PATCHES=eco/bench.patch ECO_RUNS="$(ECO_CASE_RUNS)"
	-signoff run $(ECO_CONFIG) -D tree=$(ECO_DIR)/cases11 --only bench -j 8 --out build/signoff/eco_cases11
	-signoff run $(ECO_CONFIG) -D tree=$(ECO_DIR)/cases10 --only bench -j 8 --out build/signoff/eco_cases10
	python3 scripts/expect_bench.py build/signoff/eco_cases11/report.json
	python3 scripts/expect_bench.py build/signoff/eco_cases10/report.json \
	  $(foreach case,$(filter-out $(ECO_CASES_10_PASS),$(ECO_CASES)),--fail case:$(case)) \
	  $(foreach test,$(ECO_OWN_RESETS),--fail $(test))

# SWITCHING RESULTS OF THE ECO
# The switch runs of the patched copy (its RTL and bench), on its RTL, the
# ECO's synthesized netlist and the ECO's routed netlist, without delays and
# with SDF delays from the parasitics of the ECO's sign-off run, judged into
# the ECO's switching results document. Run it after make eco-signoff.
ECO_SWITCH_DIR  := $(ECO_TREE)/build/switching
ECO_SWITCH_VIEWS = SWITCH_SYNTH=$(abspath $(ECO_NETLIST)) SWITCH_FINAL=$(abspath $(ECO_LAYOUT_DIR)/$(TOP)_final.v) \
                   SWITCH_SPEF_DIR=$(abspath $(ECO_SIGNOFF_OUT)/parasitics)

.PHONY: eco-switching
eco-switching: eco-tree
	mkdir -p $(ECO_SWITCH_DIR)
	{ echo "commit $$(git rev-parse --short HEAD)"; \
	  changed=$$(git status --porcelain -- rtl tb tests/switching eco | awk '{print $$2}' | tr '\n' ' '); \
	  echo "changed $${changed:-none}"; \
	  echo "release 1.1 $(ECO_PATCHES)"; \
	  echo "view rtl 1-$(SWITCH_SEEDS) $(ECO_TREE)/rtl/"; \
	  echo "view synth 1-$(SWITCH_SEEDS) $(ECO_NETLIST)"; \
	  echo "view final 1-$(SWITCH_SEEDS) $(ECO_LAYOUT_DIR)/$(TOP)_final.v"; \
	  echo "view final_ss 1-$(SWITCH_SDF_SEEDS) $(ECO_LAYOUT_DIR)/$(TOP)_final.v $(ECO_SWITCH_DIR)/sdf/final_SS.sdf MAXIMUM"; \
	  echo "view final_ff 1-$(SWITCH_SDF_SEEDS) $(ECO_LAYOUT_DIR)/$(TOP)_final.v $(ECO_SWITCH_DIR)/sdf/final_FF.sdf MINIMUM"; \
	} > $(ECO_SWITCH_DIR)/runs.info
	status=0; \
	for target in switching-rtl switching-synth switching-final switching-sdf switching-final-ss switching-final-ff; do \
	  $(MAKE) --no-print-directory -C $(ECO_TREE) $$target $(ECO_SWITCH_VIEWS) || status=1; \
	done; \
	python3 scripts/switching_results.py $(ECO_SWITCH_DIR) --design $(ECO_TREE)/design.json \
	  --out doc/switching_results_eco.rst || status=1; \
	exit $$status

# ECO SIGN-OFF
# The ECO's layout from release 1.0's, the project's own checks on it, its
# hand-off views and their check, and the sign-off command on the ECO's
# configuration. The layout rules of release 1.0 would make the ECO's
# final.def from stage 10 again, so they are told that it is current (-o).
ECO_SIGNOFF_OUT := build/signoff/$(TOP)_eco
ECO_KEEP_FINAL   = -o $(ECO_LAYOUT_DIR)/final.def

# RELEASE 1.1 IN TWO ECOS
# Release 1.1 was first laid out from eco/rtl_base.patch. The mends of
# eco/rtl.patch on top of it are a second ECO on that routed database, whose
# new cells and nets take the prefix eco2_, so the first ECO's cells and wires
# stay as they were routed.
ECO_FIRST_TREE    := $(ECO_DIR)/tree_first
ECO_FIRST_PATCHES := eco/bench.patch eco/rtl_base.patch
ECO_FIRST_SYNTH   := $(ECO_DIR)/synth_first
ECO_FIRST_LAYOUT  := $(ECO_DIR)/layout_first

.PHONY: eco-layout-first eco-layout-mend
eco-layout-first:
	$(MAKE) eco-tree ECO_TREE=$(ECO_FIRST_TREE) ECO_PATCHES="$(ECO_FIRST_PATCHES)"
	$(MAKE) eco-layout ECO_TREE=$(ECO_FIRST_TREE) ECO_SYNTH_DIR=$(ECO_FIRST_SYNTH) ECO_LAYOUT_DIR=$(ECO_FIRST_LAYOUT) \
	  ECO_BASE_DIR=$(LAYOUT_DIR) ECO_OLD_NETLIST=$(SYNTH_NETLIST) ECO_PREFIX=eco_

eco-layout-mend: eco-layout-first eco-tree
	$(MAKE) eco-layout

.PHONY: eco-signoff eco-frozen-current eco-reset-check eco-scan-enable eco-views eco-views-check
eco-frozen-current: $(ECO_LAYOUT_DIR)/final.def
	python3 scripts/eco_frozen.py --start $(LAYOUT_DIR)/final.def \
	  --changes $(ECO_FIRST_LAYOUT)/changes.json --removed $(ECO_FIRST_LAYOUT)/reports/eco_removed.txt \
	  --changes $(ECO_LAYOUT_DIR)/changes.json --removed $(ECO_LAYOUT_DIR)/reports/eco_removed.txt \
	  --output $(ECO_LAYOUT_DIR)/frozen.toml
	cmp $(ECO_LAYOUT_DIR)/frozen.toml signoff/$(TOP)_eco.frozen.toml \
	  || { echo "signoff/$(TOP)_eco.frozen.toml is not this ECO's list: see $(ECO_LAYOUT_DIR)/frozen.toml"; exit 1; }

eco-reset-check:
	$(MAKE) -C $(ECO_TREE) reset-check

eco-scan-enable:
	$(MAKE) scan-enable-report LAYOUT_DIR=$(ECO_LAYOUT_DIR)

# The run of the run records that the committed ECO stages repeat.
ECO_RUN := run 46, release 1.1 ECO

eco-views:
	$(MAKE) views LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEW_RUN="$(ECO_RUN)" $(ECO_KEEP_FINAL)

eco-views-check:
	$(MAKE) -j3 views-check LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(ECO_KEEP_FINAL)

eco-signoff: eco-tree
	$(MAKE) eco-layout-mend
	status=0; \
	for target in eco-frozen-current eco-check eco-clocks eco-scan-shift eco-reset-check eco-scan-enable eco-views; do \
	  $(MAKE) $$target || status=1; \
	done; \
	$(MAKE) eco-views-check || status=1; \
	signoff run $(ECO_CONFIG) -D tree=$(ECO_TREE) -D layout=$(ECO_LAYOUT_DIR) -D base=$(LAYOUT_DIR) \
	  -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status
