SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/fec_decoder.toml
SIGNOFF_OUT := build/signoff

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk
include tools/trial.mk
include tools/units.mk
include tools/eco.mk
include tools/fast.mk
include tools/gated.mk
include tools/power_modes.mk

.PHONY: help model-test cases bench function early-synth early-place place-netlist ci signoff hold-census cell-count \
	spare-check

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
	@echo "make signoff       releases 1.1.1, 1.3 and 1.4: the frozen design, the change of eco/, the 1.1 GHz grade and its die at 1.0 GHz, each signed off, then the checks"
	@echo "make layout-final  the frozen design (release 1.1) from its RTL to the GDS (build/layout)"
	@echo "make base          its routed database held to release 1.1's digests"
	@echo "make eco-copy      the frozen RTL and benches with eco/'s patches, in build/eco/src"
	@echo "make eco-bench     1.1.1's top-level bench on the patched copy (eco-function adds coverage and mutants)"
	@echo "make eco-unit-registers  1.1.1's unit bench of the register block on the patched copy"
	@echo "make eco           the metal-only change of release 1.1.1 on the frozen routed database (build/eco)"
	@echo "make fast-copy     the 1.1 GHz grade's copy: frozen RTL and benches with 1.1.1's patches, its constraints, in build/fast/src"
	@echo "make fast-bench    1.1.1's top-level bench on the grade's copy at 0.909 ns (fast-function adds coverage and mutants)"
	@echo "make fast-synth    the grade's synthesis at 0.909 ns (build/fast/synth)"
	@echo "make fast-place    the grade's floorplan and placement (fast-final to the GDS, in build/fast)"
	@echo "make fast-classes  the grade's failing paths by class (CLASS_DB=3_place.odb, 4_cts.odb or 6_final.odb)"
	@echo "make fast-checks   the grade's own checks, views, views check, pin diff against 1.1 and integration trial"
	@echo "make gated-design  the grade's copy described at 1.0 ns, for the die's sign-off at 1.0 GHz (gated-bench runs its bench)"
	@echo "make gated-checks  the die's own checks at 1.0 GHz: mask digests, targets, views, views check and integration trial"
	@echo "make frozen-inputs the frozen design's build inputs against release 1.1's digests"
	@echo "make layout-views  hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC, pin order (LAYOUT_DIR=build/eco for 1.1.1)"
	@echo "make views-check   agreement of the hand-off views"
	@echo "make integration-trial  one copy of the block's abstract routed and timed in a small top"
	@echo "make cell-count    approved cell list and off-list and SLVT count of the final netlist"
	@echo "make hold-census   hold buffers of the final netlist by kind"
	@echo "make spare-check   spare modules of the final layout against their record"
	@echo "make power-modes   power and static drop of the die at 1.0 and 1.1 GHz and of 1.1.1 in the LDPC, BCC and idle modes (build/power_modes)"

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

# the whole sign-off of releases 1.1.1, 1.3 and 1.4. The frozen design (release 1.1) is built
# from its RTL to the GDS and signed off by its own configuration; the change of eco/ is applied
# to its routed database and signed off by the change's configuration (release 1.1.1); the
# 1.1 GHz grade (release 1.3) is built from its own copy of 1.1.1's RTL and signed off by its
# own, and the same die is signed off again at the product's 1.0 GHz limits (release 1.4).
# The own checks of 1.1 and 1.1.1 run beside the grade's sign-off run, the 1.0 GHz sign-off of
# the die beside the grade's own checks, each in a log of its own, and the die's own checks at
# 1.0 GHz run last (SIGNOFF_ARGS=--record writes every run's figures to runs/signoff.csv)
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_DIR) CHECKS_DIR=build/eco/checks -o $(ECO_LOGS)/6_report.log
CHECKS_1_1_1_LOG = $(SIGNOFF_OUT)/checks_1_1_1.log
GATED_SIGNOFF_LOG = $(SIGNOFF_OUT)/signoff_gated.log

signoff: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(SYNTH_NETLIST) \
		$(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.v $(ECO_SYNTH) $(ECO_DESIGN) fast-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/fec_decoder $(SIGNOFF_ARGS) || status=1; \
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT)/fec_decoder_eco $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks-1-1-1 > $(CHECKS_1_1_1_LOG) 2>&1 & checks=$$!; \
	signoff run $(FAST_SIGNOFF_CONFIG) --out $(FAST_SIGNOFF_OUT)/fec_decoder_fast $(SIGNOFF_ARGS) || status=1; \
	wait $$checks || status=1; \
	cat $(CHECKS_1_1_1_LOG); \
	$(MAKE) --no-print-directory gated-design || status=1; \
	signoff run $(GATED_SIGNOFF_CONFIG) --out $(GATED_SIGNOFF_OUT)/fec_decoder_gated $(SIGNOFF_ARGS) \
		> $(GATED_SIGNOFF_LOG) 2>&1 & gated=$$!; \
	echo "own checks of the 1.1 GHz grade"; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	wait $$gated || status=1; \
	cat $(GATED_SIGNOFF_LOG); \
	echo "own checks of the die at 1.0 GHz"; \
	$(MAKE) --no-print-directory gated-checks || status=1; \
	exit $$status

# the own checks of the frozen design and of the change: scan, four-state and targets on the
# final netlist, cells, hold census, spares and the register block's unit bench; then the
# digests of both DEFs and the changed GDS against their recorded build, the changed
# netlist's equivalence, the timing through the spares, the unit bench of 1.1.2, the mend's
# tests on a copy without the mend, scan, four-state (on 1.1.2's RTL) and targets on the
# changed netlist, cells, hold census and spares against the patch table, the hand-off views with the diff of abstract and pin order against
# the frozen design's, the views check and the integration trial
.PHONY: checks-1-1-1

checks-1-1-1:
	status=0; \
	echo "own checks of the frozen design"; \
	$(MAKE) --no-print-directory checks SCAN_NETLIST=$(LAYOUT_DIR)/final.v \
		TARGETS_NETLIST=$(LAYOUT_DIR)/final.v TARGETS_DEF=$(LAYOUT_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory cell-count hold-census spare-check unit-registers || status=1; \
	echo "own checks of the change"; \
	$(MAKE) --no-print-directory eco-digests || status=1; \
	$(MAKE) --no-print-directory eco-equivalence eco-timing eco-unit-registers eco-mend-tests || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_DIR=build/eco/checks SCAN_NETLIST=$(ECO_DIR)/final.v \
		TARGETS_NETLIST=$(ECO_DIR)/final.v TARGETS_DEF=$(ECO_DIR)/final.def TARGETS_REPORTS=$(ECO_SIGNOFF_OUT) \
		TARGETS_SOURCES=$(ECO_COPY) FOUR_STATE_PENDING=1 SYNTH_RTL="$(sort $(wildcard $(ECO_COPY)/rtl/*.v))" || status=1; \
	$(ECO_MAKE) cell-count hold-census || status=1; \
	$(ECO_MAKE) spare-check SPARE_RECORD=$(BASE_RESULTS)/spares.csv SPARE_PATCH=$(ECO_PATCH) || status=1; \
	$(ECO_MAKE) layout-views views-check || status=1; \
	$(MAKE) --no-print-directory eco-views-diff || status=1; \
	$(ECO_MAKE) integration-trial || status=1; \
	exit $$status

# the frozen design's build inputs against release 1.1's commit, which stands in for its
# placement in CI; first on a copy whose clock-tree hook has one line more
FROZEN_INPUTS = python3 fast/frozen_inputs.py --digests fast/frozen_inputs_1_1.sha256 --allowed fast/frozen_inputs_allowed.csv
FROZEN_INPUTS_DIR = build/frozen_inputs

.PHONY: frozen-inputs

frozen-inputs:
	rm -rf $(FROZEN_INPUTS_DIR) && mkdir -p $(FROZEN_INPUTS_DIR)/damaged/tools
	cp -r rtl constraints design.json flow $(FROZEN_INPUTS_DIR)/damaged/
	cp tools/flow.mk tools/synth.mk tools/synth.tcl $(FROZEN_INPUTS_DIR)/damaged/tools/
	echo 'set_max_fanout 16 [current_design]' >> $(FROZEN_INPUTS_DIR)/damaged/flow/cts_pre.tcl
	! $(FROZEN_INPUTS) --root $(FROZEN_INPUTS_DIR)/damaged > $(FROZEN_INPUTS_DIR)/damaged.log
	grep -F 'MISS flow/cts_pre.tcl' $(FROZEN_INPUTS_DIR)/damaged.log | sed 's/^/    damaged copy: /'
	rm -rf $(FROZEN_INPUTS_DIR)/damaged
	$(FROZEN_INPUTS)

# the approved cell list and the count of the final netlist: off-list cells and SLVT share
cell-count: $(LAYOUT_DIR)/final.v
	$(MAKE) --no-print-directory check-cells CHECK_NETLIST=$(LAYOUT_DIR)/final.v

# hold buffers of the final netlist by the kind of pin they delay
hold-census: $(LAYOUT_DIR)/final.v
	python3 flow/hold_census.py $(LAYOUT_DIR)/final.v
	! python3 flow/hold_census.py /dev/null 2> /dev/null

# spare modules: record, tied inputs, open outputs, flop clocks and reach from every site,
# first on a copy with the first spare flop removed and the first INVx1 spare made an INVx2
# (SPARE_DEF=$(LAYOUT_RESULTS)/3_place.def SPARE_STAGE=placed checks the placement)
# SPARE_PATCH names a metal-only patch (instance,pin,net,function) that uses spares; a second copy
# then puts the patch's first spare input back on its module's tie-low net and must fail too
SPARE_DEF ?= $(LAYOUT_DIR)/final.def
SPARE_RECORD ?= $(LAYOUT_RESULTS)/spares.csv
SPARE_STAGE ?= routed
SPARE_PATCH ?=
SPARE_DIR = $(CHECKS_DIR)/spares

check_spares = python3 flow/check_spares.py --record $(SPARE_RECORD) --lef $(LAYOUT_UNITS_LEFS) --stage $(SPARE_STAGE) \
	$(if $(SPARE_PATCH),--patch $(SPARE_PATCH))

spare-check:
	@for file in $(SPARE_DEF) $(SPARE_RECORD) $(SPARE_PATCH); do test -f $$file || { echo "spare-check: no $$file"; exit 1; }; done
	mkdir -p $(SPARE_DIR)
	removed=$$(awk -F, 'NR > 1 && $$2 ~ /^SDFH/ { print $$1; exit }' $(SPARE_RECORD)); \
	resized=$$(awk -F, 'NR > 1 && $$2 == "INVx1_ASAP7_75t_R" { print $$1; exit }' $(SPARE_RECORD)); \
	if [ -z "$$removed" ] || [ -z "$$resized" ]; then echo "spare-check: no spare flop or INVx1 in $(SPARE_RECORD)"; exit 1; fi; \
	echo "spare-check: a copy without $$removed and with $$resized made INVx2 must fail"; \
	awk -v removed="$$removed" -v resized="$$resized" ' \
		$$1 == "END" { section = "" } \
		$$1 == "COMPONENTS" { section = $$1; $$2 -= 1 } \
		$$1 == "NETS" { section = $$1 } \
		section == "COMPONENTS" && $$1 == "-" && $$2 == removed { next } \
		section == "COMPONENTS" && $$1 == "-" && $$2 == resized { sub(/ INVx1_ASAP7_75t_R /, " INVx2_ASAP7_75t_R ") } \
		section == "NETS" && index($$0, removed) { gsub("[(] " removed " [^ )]+ [)] ?", "") } \
		{ print }' $(SPARE_DEF) > $(SPARE_DIR)/damaged.def; \
	if $(check_spares) --def $(SPARE_DIR)/damaged.def > $(SPARE_DIR)/damaged.log 2>&1; then \
		echo "spare-check passed the damaged copy"; exit 1; fi; \
	for line in "MISS $$removed: in the record, missing from the DEF" \
			"MISS $$resized: master INVx2_ASAP7_75t_R in the DEF, INVx1_ASAP7_75t_R in the record"; do \
		grep -F "$$line" $(SPARE_DIR)/damaged.log | sed 's/^/    /' | grep . \
			|| { echo "the damaged copy did not print: $$line"; cat $(SPARE_DIR)/damaged.log; exit 1; }; done; \
	grep 'SPARE CHECK' $(SPARE_DIR)/damaged.log | sed 's/^/    /'
	rm -f $(SPARE_DIR)/damaged.def
ifneq ($(SPARE_PATCH),)
	read instance pin net <<< "$$(awk -v record=$(SPARE_RECORD) -v patch=$(SPARE_PATCH) ' \
		FILENAME == record { split($$0, field, ","); master[field[1]] = field[2]; next } \
		FILENAME == patch { split($$0, field, ","); \
			if (FNR > 1 && input[master[field[1]] " " field[2]]) { print field[1], field[2], field[3]; exit } next } \
		$$1 == "MACRO" { macro = $$2 } \
		$$1 == "PIN" { pin = $$2 } \
		$$1 == "DIRECTION" && $$2 == "INPUT" { input[macro " " pin] = 1 }' \
		$(SPARE_RECORD) $(LAYOUT_UNITS_LEFS) $(SPARE_PATCH))"; \
	if [ -z "$$net" ]; then echo "spare-check: no spare input in $(SPARE_PATCH)"; exit 1; fi; \
	tie=$$(sed 's/^\(spare_m[0-9]*\)_.*/\1/' <<< "$$instance")_tie_lo; \
	echo "spare-check: a copy with $$instance $$pin back on $$tie, off $$net, must fail"; \
	awk -v pin="( $$instance $$pin )" -v tie="$$tie" ' \
		$$1 == "END" { section = "" } \
		$$1 == "NETS" { section = $$1 } \
		section == "NETS" && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)); moved++ } \
		section == "NETS" && $$1 == "-" && $$2 == tie { $$2 = tie " " pin; added++ } \
		{ print } \
		END { exit !(moved == 1 && added == 1) }' $(SPARE_DEF) > $(SPARE_DIR)/tied.def \
		|| { echo "spare-check: could not move $$instance $$pin onto $$tie"; exit 1; }; \
	if $(check_spares) --def $(SPARE_DIR)/tied.def > $(SPARE_DIR)/tied.log 2>&1; then \
		echo "spare-check passed the copy with a spare input left on its tie"; exit 1; fi; \
	line="MISS $$instance: input $$pin still on its tie net $$tie, the patch names $$net"; \
	grep -F "$$line" $(SPARE_DIR)/tied.log | sed 's/^/    /' | grep . \
		|| { echo "the tied copy did not print: $$line"; cat $(SPARE_DIR)/tied.log; exit 1; }; \
	grep 'SPARE CHECK' $(SPARE_DIR)/tied.log | sed 's/^/    /'
	rm -f $(SPARE_DIR)/tied.def
endif
	@echo "spare-check: $(SPARE_DEF)"
	$(check_spares) --def $(SPARE_DEF)

print-placed-netlist:
	@echo $(LAYOUT_RESULTS)/3_place.v

print-placed-def:
	@echo $(LAYOUT_RESULTS)/3_place.def

# the layout names its inputs by absolute paths
$(CURDIR)/$(SYNTH_NETLIST): $(SYNTH_NETLIST) ;
$(CURDIR)/$(CELLS_DIR)/dont_use.txt: $(CELLS_DIR)/dont_use.txt ;
