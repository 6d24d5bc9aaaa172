TOP            := lyonnesse_deq
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

.PHONY: all early
all: synth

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
	$(MAKE) -f tests/unit/infra/Makefile all

# CONTINUOUS INTEGRATION
# Function (lock, design description, bench, coverage, mutants) and the
# four-state reset check, then the flow through placement with its checks,
# the scan shift, the equivalence of the placed netlist and the early
# sign-off of the placed layout in every mode.
.PHONY: ci ci-function ci-layout
ci: model-test ci-function unit-test reset-check reset-check-fails ci-layout

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function

ci-layout: layout layout-check layout-check-fails layout-modes scan-shift scan-shift-fails equivalence-layout
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_PLACED) -j 8

# SIGN-OFF
# Rebuilds the design from the checkout to GDS, runs the project's own checks
# on the routed layout, writes and checks the hand-off views and runs the
# sign-off command. Every part runs, and the target fails if any of them
# fails.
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
	exit $$status
