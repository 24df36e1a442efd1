SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/fec_decoder.toml
SIGNOFF_OUT := build/signoff

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk
include tools/trial.mk

.PHONY: help model-test cases bench function early-synth early-place place-netlist ci signoff hold-census cell-count

help:
	@echo "make ci            what continuous integration runs"
	@echo "make model-test    reference model self-test"
	@echo "make bench         lock, design and bench checks on the RTL"
	@echo "make function      bench, coverage and mutants"
	@echo "make synth         synthesis to build/synth/fec_decoder.v"
	@echo "make layout-place  floorplan, power grid, scan and placement"
	@echo "make early-place   sign-off's early checks on the placed design"
	@echo "make equivalence-place  equivalence of the placed netlist with the RTL"
	@echo "make checks        scan shift, four-state reset and target checks"
	@echo "make signoff       every stage to the GDS, the sign-off command, then the checks"
	@echo "make layout-views  hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC, pin order"
	@echo "make views-check   agreement of the hand-off views"
	@echo "make integration-trial  one copy of the block's abstract routed and timed in a small top"
	@echo "make cell-count    approved cell list and off-list and SLVT count of the final netlist"
	@echo "make hold-census   hold buffers of the final netlist by kind"

# reference model
model-test:
	python3 model/selftest.py
	mkdir -p build && ! python3 model/selftest.py --corrupt 27,1/2,0,0,1 > build/model_selftest_corrupt.log 2>&1

cases:
	python3 model/gen_cases.py

# function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# early sign-off checks of constraints and taps
early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(SIGNOFF_OUT)/early-synth

early-place: $(LAYOUT_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early-place

ci:
	bash tests/ci_steps.sh

# the whole sign-off: every stage from the cell list to the GDS, the sign-off command,
# then the project's own checks on the final netlist and layout, the views and the integration trial
# (SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv)
signoff: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/fec_decoder $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks SCAN_NETLIST=$(LAYOUT_DIR)/final.v \
		TARGETS_NETLIST=$(LAYOUT_DIR)/final.v TARGETS_DEF=$(LAYOUT_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory cell-count hold-census || status=1; \
	$(MAKE) --no-print-directory layout-views views-check || status=1; \
	$(MAKE) --no-print-directory integration-trial || status=1; \
	exit $$status

# the approved cell list and the count of the final netlist: off-list cells and SLVT share
cell-count: $(LAYOUT_DIR)/final.v
	$(MAKE) --no-print-directory check-cells CHECK_NETLIST=$(LAYOUT_DIR)/final.v

# hold buffers of the final netlist by the kind of pin they delay
hold-census: $(LAYOUT_DIR)/final.v
	python3 flow/hold_census.py $(LAYOUT_DIR)/final.v
	! python3 flow/hold_census.py /dev/null 2> /dev/null

print-placed-netlist:
	@echo $(LAYOUT_RESULTS)/3_place.v

# the layout names its inputs by absolute paths
$(CURDIR)/$(SYNTH_NETLIST): $(SYNTH_NETLIST) ;
$(CURDIR)/$(CELLS_DIR)/dont_use.txt: $(CELLS_DIR)/dont_use.txt ;
