# release 1.2, the 1.1 GHz grade: release 1.1.1's function laid out anew at 0.909 ns on the
# frozen outline and pins, from a copy of its own; include after synth.mk, flow.mk and eco.mk,
# whose variables it reads

.PHONY: fast-copy fast-synth

# the grade's copy: the frozen RTL and benches with 1.1.1's patches and the grade's own, the
# grade's constraints as constraints/func.sdc and constraints/shift.sdc, and a design
# description with the 0.909 ns clock that names the copy's files
FAST_PERIOD_NS := 0.909
FAST_COPY := build/fast/src
FAST_OWN_PATCHES := $(sort $(wildcard fast/*.patch))
FAST_PATCHES := $(ECO_PATCHES) $(FAST_OWN_PATCHES)
FAST_DESIGN := $(FAST_COPY)/design.json
FAST_CONSTRAINTS := constraints/fast/func.sdc constraints/fast/shift.sdc
FAST_CONFIG_MK := flow/fast/config.mk

fast-copy: $(FAST_DESIGN)

build/fast/src.sha256: FORCE
	$(call eco_stamp,$(FAST_PATCHES) design.json fast/design.py $(FAST_CONSTRAINTS) $(shell find rtl tb -type f | sort))

$(FAST_DESIGN): build/fast/src.sha256
	rm -rf $(FAST_COPY)
	mkdir -p $(FAST_COPY)/constraints
	cp -r rtl tb $(FAST_COPY)/
	cp $(FAST_CONSTRAINTS) $(FAST_COPY)/constraints/
	for patch in $(FAST_PATCHES); do \
		patch -d $(FAST_COPY) -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch < $$patch || exit 1; done
	python3 fast/design.py design.json --copy $(FAST_COPY) --period-ns $(FAST_PERIOD_NS) \
		--sdc constraints/fast/func.sdc --config $(FAST_CONFIG_MK) --out $@

# the grade's synthesis, from the copy, by the frozen design's script and cell list at the
# grade's period
FAST_SYNTH_DIR := build/fast/synth
FAST_SYNTH := $(FAST_SYNTH_DIR)/fec_decoder.v

fast-synth: $(FAST_SYNTH)

build/fast/synth.sha256: FORCE | $(FAST_DESIGN) $(CELLS_DIR)/dont_use.txt
	$(call eco_stamp,$(FAST_COPY)/rtl/*.v $(FAST_COPY)/constraints/func.sdc tools/synth.tcl $(CELLS_DIR)/dont_use.txt $(SYNTH_LIBS))

$(FAST_SYNTH): build/fast/synth.sha256
	rm -rf $(FAST_SYNTH_DIR)
	mkdir -p $(FAST_SYNTH_DIR)
	cd $(FAST_COPY) && gatesyn $(CURDIR)/tools/synth.tcl $(CURDIR)/$(FAST_SYNTH_DIR) $(SYNTH_THREADS) $(ASAP7_LIB) \
		$(CURDIR)/$(CELLS_DIR) > $(CURDIR)/$(FAST_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(CURDIR)/$(FAST_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04|PROOF-001|ERROR' $(FAST_SYNTH_DIR)/synth.log
	cat $(FAST_SYNTH_DIR)/units.tsv

# the grade's layout: the frozen design's flow rules with the grade's netlist, constraints,
# settings and build folder
FAST_DIR := $(CURDIR)/build/fast
FAST_SIGNOFF_CONFIG := signoff/fec_decoder_fast.toml
FAST_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(FAST_DIR) LAYOUT_CONFIG=$(CURDIR)/$(FAST_CONFIG_MK) \
	LAYOUT_NETLIST=$(CURDIR)/$(FAST_SYNTH) LAYOUT_SDC=$(CURDIR)/constraints/fast/func.sdc \
	LAYOUT_SHIFT_SDC=$(CURDIR)/constraints/fast/shift.sdc CHECKS_DIR=build/fast/checks \
	SIGNOFF_CONFIG=$(FAST_SIGNOFF_CONFIG) SIGNOFF_OUT=build/signoff/fast

$(CURDIR)/$(FAST_SYNTH): $(FAST_SYNTH) ;

# the grade's own placement hooks and the pin table of release 1.1
ifeq ($(abspath $(LAYOUT_DIR)),$(FAST_DIR))
$(LAYOUT_RESULTS)/3_place.odb: $(CURDIR)/flow/fast/pins.tcl $(CURDIR)/fast/pins_1_1.csv
$(LAYOUT_RESULTS)/4_cts.odb: $(CURDIR)/flow/fast/cts_pre.tcl $(CURDIR)/flow/fast/cts_post.tcl $(CURDIR)/flow/fast/scan_reorder.tcl

# the grade's timing models get the midpoint of each load interval of their clock-to-output
# tables (flow/fast/model_points.py): the model as written is kept in the objects folder, the
# block is timed at the model's points and the midpoints (flow/fast/model_points.tcl), and the
# model is written again; first a measurement with one of the model's points 1 ps off must be
# refused
FAST_MODEL_FILES = $(CURDIR)/flow/fast/model_points.tcl $(CURDIR)/flow/fast/model_points.py
$(addprefix $(LAYOUT_VIEW),_slow.lib _fast.lib _shift_slow.lib _shift_fast.lib): $(FAST_MODEL_FILES)
fast_model = $(LAYOUT_VIEW)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
fast_points = $(LAYOUT_OBJECTS)/model_points_$(1)_$(2)
LAYOUT_MODEL_POST = mkdir -p $(LAYOUT_OBJECTS) && cp $(fast_model) $(fast_points)_written.lib && \
	python3 $(CURDIR)/flow/fast/model_points.py plan --lib $(fast_points)_written.lib --out $(fast_points)_request.txt && \
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fast/model_points.tcl RUN_LOG_NAME_STEM=model_points_$(1)_$(2) \
		CORNERS=$(2) VIEWS_DIR=$(LAYOUT_VIEWS) VIEWS_MODE=$(1) MODEL_POINTS_REQUEST=$(fast_points)_request.txt \
		MODEL_POINTS_OUT=$(fast_points)_measured.txt && \
	awk '!done && $$1 == "POINT" { $$5 += 1; done = 1 } { print }' $(fast_points)_measured.txt > $(fast_points)_damaged.txt && \
	! python3 $(CURDIR)/flow/fast/model_points.py apply --lib $(fast_points)_written.lib \
		--measured $(fast_points)_damaged.txt --out $(fast_points)_damaged.lib && \
	python3 $(CURDIR)/flow/fast/model_points.py apply --lib $(fast_points)_written.lib \
		--measured $(fast_points)_measured.txt --out $(fast_model)
endif

# the pin table, from the frozen design's pin order view; it must equal the committed one
.PHONY: fast-pin-table

fast-pin-table: $(BASE_VIEWS)/$(LAYOUT_DESIGN)_pins.csv
	{ head -1 fast/pins_1_1.csv; cat $<; } | diff - fast/pins_1_1.csv
	@echo "fast-pin-table: fast/pins_1_1.csv is release 1.1's pin order view"

.PHONY: fast-place fast-route fast-final

fast-place: $(FAST_SYNTH)
	$(FAST_MAKE) layout-place

fast-route: $(FAST_SYNTH)
	$(FAST_MAKE) layout-route

fast-final: $(FAST_SYNTH)
	$(FAST_MAKE) layout-final

# failing setup paths of a stage of the grade by class: CLASS_DB (3_place.odb, 4_cts.odb,
# 6_final.odb) and the slack under which a path is counted
CLASS_DB ?= 3_place.odb
CLASS_SLACK_PS ?= 0
CLASS_NAME = $(basename $(CLASS_DB))

.PHONY: fast-classes

fast-classes:
	$(FAST_MAKE) -o $(FAST_DIR)/results/asap7/$(LAYOUT_DESIGN)/base/1_2_yosys.v layout-classes \
		CLASS_DB=$(CLASS_DB) CLASS_SLACK_PS=$(CLASS_SLACK_PS)

.PHONY: layout-classes

layout-classes:
	$(LAYOUT_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/fast/path_classes.tcl RUN_LOG_NAME_STEM=classes_$(CLASS_NAME) \
		CLASS_DB=$(CLASS_DB) CLASS_SDC=$(CLASS_NAME).sdc CLASS_SLACK_PS=$(CLASS_SLACK_PS) \
		CLASS_REPORT=$(LAYOUT_REPORTS)/classes_$(CLASS_NAME).txt \
		$(if $(filter 3_place,$(CLASS_NAME)),,CLASS_PROPAGATED=1)

# the grade's benches on its copy: the top level by the sign-off command's bench check at the
# grade's period, the register block's unit bench by the simulator
FAST_SIGNOFF_OUT := $(SIGNOFF_OUT)/fast
FAST_RESULTS = $(FAST_DIR)/results/asap7/$(LAYOUT_DESIGN)/base

.PHONY: fast-bench fast-function fast-unit-registers fast-early-place fast-equivalence-synth \
	fast-equivalence-place fast-equivalence-final fast-views-diff fast-image

fast-bench: $(FAST_DESIGN)
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench --out $(FAST_SIGNOFF_OUT)/bench

fast-function: $(FAST_DESIGN)
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(FAST_SIGNOFF_OUT)/function

fast-unit-registers: $(FAST_DESIGN)
	$(MAKE) --no-print-directory unit-registers UNIT_RTL_DIR=$(FAST_COPY)/rtl UNIT_TB_DIR=$(FAST_COPY)/tb \
		UNITS_DIR=build/fast/units

# sign-off's early checks of the grade's constraints and taps on its placement
fast-early-place: fast-place
	signoff run $(FAST_SIGNOFF_CONFIG) --early $(FAST_RESULTS)/3_place.def --out $(FAST_SIGNOFF_OUT)/early-place

# equivalence: the copy's RTL against the grade's synthesis, then a later netlist of the grade
# against that synthesis; the synthesized netlist is taken as built
FAST_EQ = $(MAKE) --no-print-directory -o $(FAST_SYNTH) SYNTH_DIR=$(FAST_SYNTH_DIR) \
	SYNTH_RTL="$$(ls $(FAST_COPY)/rtl/*.v | sort | tr '\n' ' ')"

fast-equivalence-synth: $(FAST_SYNTH)
	$(FAST_EQ) eqcheck

fast-equivalence-place: fast-place
	$(FAST_EQ) eqcheck
	$(FAST_EQ) eqcheck-later EQ_LATER=$(FAST_RESULTS)/3_place.v EQ_LATER_NAME=placed

fast-equivalence-final: $(FAST_SYNTH)
	$(FAST_EQ) eqcheck-later EQ_LATER=$(FAST_DIR)/final.v EQ_LATER_NAME=final

# the grade's abstract and pin order against the frozen design's, written the same way from
# each database: the pins must be equal, the obstructions may differ
fast-views-diff: $(FAST_DIR)/views/$(LAYOUT_DESIGN).lef $(FAST_DIR)/views/$(LAYOUT_DESIGN)_pins.csv
	$(MAKE) --no-print-directory LAYOUT_DIR=$(BASE_DIR) $(BASE_VIEWS)/$(LAYOUT_DESIGN).lef \
		$(BASE_VIEWS)/$(LAYOUT_DESIGN)_pins.csv
	sed '0,/RECT  /s/RECT  \([0-9]*\)\./RECT  1\1./' $(FAST_DIR)/views/$(LAYOUT_DESIGN).lef > $(FAST_DIR)/views/damaged.lef
	! python3 $(CURDIR)/eco/compare_abstract.py --pins-only $(BASE_VIEWS)/$(LAYOUT_DESIGN).lef $(FAST_DIR)/views/damaged.lef
	rm $(FAST_DIR)/views/damaged.lef
	python3 $(CURDIR)/eco/compare_abstract.py --pins-only $(BASE_VIEWS)/$(LAYOUT_DESIGN).lef $(FAST_DIR)/views/$(LAYOUT_DESIGN).lef
	diff $(BASE_VIEWS)/$(LAYOUT_DESIGN)_pins.csv $(FAST_DIR)/views/$(LAYOUT_DESIGN)_pins.csv
	@echo "fast-views-diff: pins and pin order as in release 1.1"

# a make that treats build/fast as its layout folder has the flow's own rules for these files
ifneq ($(abspath $(LAYOUT_DIR)),$(FAST_DIR))
$(FAST_DIR)/views/$(LAYOUT_DESIGN).lef $(FAST_DIR)/views/$(LAYOUT_DESIGN)_pins.csv: FORCE
	$(FAST_MAKE) $@
endif

# pictures of the grade's routed layout
fast-image: $(FAST_DIR)/final.def
	$(FAST_MAKE) -o $(FAST_DIR)/final.def layout-image layout-units-image \
		LAYOUT_IMAGE=$(CURDIR)/doc/layout_fast.png LAYOUT_UNITS_IMAGE=$(CURDIR)/doc/layout_units_fast.png

# the project's own checks on the grade: cells, floorplan, spares and scan on its placement
# (CI) or its routed layout (make signoff), the targets with the grade's limits and bench run
FAST_TARGETS = TARGETS_START_NETLIST=$(CURDIR)/$(FAST_SYNTH) TARGETS_LIMITS=signoff/fec_decoder_fast.limits.toml \
	TARGETS_SOURCES=$(FAST_COPY)

.PHONY: fast-cells-synth fast-cells-place fast-floorplan-check fast-spare-check-placed fast-scan-check-placed \
	fast-targets-check-placed fast-checks

fast-cells-synth: $(FAST_SYNTH)
	$(MAKE) --no-print-directory check-cells CHECK_NETLIST=$(FAST_SYNTH)

fast-cells-place: fast-place
	$(MAKE) --no-print-directory check-cells CHECK_NETLIST=$(FAST_RESULTS)/3_place.v

fast-floorplan-check: fast-place
	$(FAST_MAKE) layout-check

fast-spare-check-placed: fast-place
	$(FAST_MAKE) spare-check SPARE_STAGE=placed SPARE_DEF=$(FAST_RESULTS)/3_place.def

fast-scan-check-placed: fast-place
	$(FAST_MAKE) scan-check SCAN_NETLIST=$(FAST_RESULTS)/3_place.v

fast-targets-check-placed: fast-place
	$(FAST_MAKE) targets-check $(FAST_TARGETS) TARGETS_NETLIST=$(FAST_RESULTS)/3_place.v \
		TARGETS_DEF=$(FAST_RESULTS)/3_place.def TARGETS_REPORTS=$(FAST_SIGNOFF_OUT)

# every own check of the routed grade, after its sign-off run: scan, four-state (on the copy's
# RTL) and targets on the final netlist, cells, hold census, spares, the unit benches, the final
# netlist's equivalence, the register-file clock checks, the lint of the copy, the hand-off views
# with the views check, the diff of pins and pin order against release 1.1, and the integration
# trial at 0.909 ns
fast-checks: fast-final
	status=0; \
	$(FAST_MAKE) checks SCAN_NETLIST=$(FAST_DIR)/final.v TARGETS_NETLIST=$(FAST_DIR)/final.v \
		TARGETS_DEF=$(FAST_DIR)/final.def TARGETS_REPORTS=$(FAST_SIGNOFF_OUT) $(FAST_TARGETS) FOUR_STATE_PENDING=1 \
		SYNTH_RTL="$$(ls $(FAST_COPY)/rtl/*.v | sort | tr '\n' ' ')" || status=1; \
	$(FAST_MAKE) cell-count hold-census spare-check || status=1; \
	$(MAKE) --no-print-directory fast-unit-registers fast-equivalence-final || status=1; \
	$(MAKE) --no-print-directory fast-macro-clocks fast-late-enable fast-equivalence-wrappers || status=1; \
	$(MAKE) --no-print-directory fast-lint fast-unit-benches || status=1; \
	$(FAST_MAKE) layout-views views-check || status=1; \
	$(MAKE) --no-print-directory fast-views-diff || status=1; \
	$(FAST_MAKE) integration-trial TRIAL_DIR=build/fast/trial || status=1; \
	exit $$status

# duty of every register-file port on the workload, from the copy's RTL, against a power run
FAST_POWER_RUN ?= $(FAST_SIGNOFF_OUT)/fec_decoder_fast
FAST_DUTY_DIR := build/fast/port_duty
FAST_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: fast-port-duty
fast-port-duty: $(FAST_DESIGN) $(CHECK_CELL_MODELS)
	mkdir -p $(FAST_DUTY_DIR)
	$(CHECK_SIM) -v $(CHECK_CELL_MODELS) $(FAST_COPY)/rtl/*.v $(FAST_COPY)/rtl/macro_models/*.v \
		$(FAST_COPY)/tb/fec_decoder_tb.v fast/port_probe.v --seed 1 +test=workload \
		+period_ns=$(FAST_PERIOD_NS) +port_dump=$(FAST_DUTY_DIR)/enables.vcd > $(FAST_DUTY_DIR)/sim.log 2>&1 \
		|| { tail -20 $(FAST_DUTY_DIR)/sim.log; exit 1; }
	grep -q '^BENCH PASS' $(FAST_DUTY_DIR)/sim.log
	python3 fast/port_duty.py $(FAST_DUTY_DIR)/enables.vcd --report $(FAST_POWER_RUN)/report.json \
		--liberty $(FAST_MACRO_LIBS) --log $(FAST_DUTY_DIR)/sim.log --out $(FAST_DUTY_DIR)/duty.json \
		> $(FAST_DUTY_DIR)/duty.txt; status=$$?; cat $(FAST_DUTY_DIR)/duty.txt; exit $$status

# the top-level bench must fail with bank 0's posterior read gate enabled a cycle late, and pass on the copy
FAST_LATE_DIR := build/fast/late_enable
FAST_LATE_TESTS := workload ldpc_rates
FAST_LATE_SIM = $(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --top fec_decoder_tb --seed 1 \
	$(1)/*.v $(1)/macro_models/*.v $(FAST_COPY)/tb/models/ICGx1_ASAP7_75t_R.v $(FAST_COPY)/tb/fec_decoder_tb.v \
	+period_ns=$(FAST_PERIOD_NS)

.PHONY: fast-late-enable

fast-late-enable: $(FAST_DESIGN)
	rm -rf $(FAST_LATE_DIR)
	mkdir -p $(FAST_LATE_DIR)
	python3 fast/late_enable.py --rtl $(FAST_COPY)/rtl --out $(FAST_LATE_DIR)/rtl
	diff -r $(FAST_COPY)/rtl $(FAST_LATE_DIR)/rtl | grep '^>'
	@failed=0; \
	for test in $(FAST_LATE_TESTS); do \
		log=$(FAST_LATE_DIR)/late_$$test.log; \
		$(call FAST_LATE_SIM,$(FAST_LATE_DIR)/rtl) +test=$$test > $$log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -q "^BENCH FAIL test $$test:" $$log && ! grep -q '^BENCH PASS' $$log; then \
			echo "late copy, $$test: failed, exit $$status"; grep -m 3 -E '^(BENCH|ERROR)' $$log | sed 's/^/    /'; \
		else \
			echo "late copy, $$test: not failed, exit $$status, log $$log"; failed=1; \
		fi; \
		log=$(FAST_LATE_DIR)/good_$$test.log; \
		$(call FAST_LATE_SIM,$(FAST_COPY)/rtl) +test=$$test > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
			echo "grade's copy, $$test: BENCH PASS, $$(grep 'FIGURE cycles' $$log)"; \
		else \
			grep -m 3 -E '^(BENCH|ERROR)' $$log | sed 's/^/    /'; \
			echo "grade's copy, $$test: not passed, exit $$status, log $$log"; failed=1; \
		fi; \
	done; \
	exit $$failed

# every register-file clock pin on a gate of its own, first on a copy with one pin moved to clk
.PHONY: fast-macro-clocks fast-macro-clocks-placed

FAST_MACRO_CLOCKS_DIR := build/fast/checks/macro_clocks
fast_macro_clocks = mkdir -p $(FAST_MACRO_CLOCKS_DIR); \
	sed '0,/\.rclk(/s/\.rclk([^)]*)/.rclk(clk)/' $(1) > $(FAST_MACRO_CLOCKS_DIR)/damaged.v; \
	if python3 fast/check_macro_clocks.py $(FAST_MACRO_CLOCKS_DIR)/damaged.v > $(FAST_MACRO_CLOCKS_DIR)/damaged.log 2>&1; then \
		echo "fast-macro-clocks: a copy with one rclk pin on clk passed"; exit 1; fi; \
	tail -n 1 $(FAST_MACRO_CLOCKS_DIR)/damaged.log; rm $(FAST_MACRO_CLOCKS_DIR)/damaged.v; \
	python3 fast/check_macro_clocks.py $(1) --report $(FAST_MACRO_CLOCKS_DIR)/$(2).tsv

fast-macro-clocks: fast-final
	$(call fast_macro_clocks,$(FAST_DIR)/final.v,final)

fast-macro-clocks-placed: fast-place
	$(call fast_macro_clocks,$(FAST_RESULTS)/3_place.v,placed)

# four-state reset simulation of the grade's copy, every clock gate held on in core reset
.PHONY: fast-four-state

fast-four-state: $(FAST_DESIGN)
	$(MAKE) --no-print-directory four-state CHECKS_DIR=build/fast/checks FOUR_STATE_PENDING=1 \
		SYNTH_RTL="$$(ls $(FAST_COPY)/rtl/*.v | sort | tr '\n' ' ')"

# the grade's rtl outside the register-file wrappers against release 1.1.2's, then a damaged copy that must differ
FAST_WRAPPERS_DIR := build/fast/equiv_wrappers
FAST_WRAPPERS_EQ = python3 fast/wrapper_equivalence.py --old-patch eco/rtl.patch --old-patch eco/rtl_1_1_2.patch \
	$(addprefix --new-patch ,$(FAST_OWN_PATCHES))

.PHONY: fast-equivalence-wrappers
fast-equivalence-wrappers:
	$(FAST_WRAPPERS_EQ) --build $(FAST_WRAPPERS_DIR)/damaged --damage > $(FAST_WRAPPERS_DIR).damaged.log 2>&1 & damaged=$$!; \
	$(FAST_WRAPPERS_EQ) --build $(FAST_WRAPPERS_DIR)/proof; proof=$$?; \
	wait $$damaged; status=$$?; tail -n 3 $(FAST_WRAPPERS_DIR).damaged.log; \
	if [ $$status -ne 1 ]; then echo "fast-equivalence-wrappers: the damaged copy gave exit $$status, not a difference"; exit 1; fi; \
	exit $$proof

# slew and lead at every register-file clock pin of the routed grade, at SS and FF
.PHONY: fast-gate-report layout-gate-report

fast-gate-report:
	$(FAST_MAKE) -o $(FAST_DIR)/results/asap7/$(LAYOUT_DESIGN)/base/1_2_yosys.v layout-gate-report

layout-gate-report:
	$(LAYOUT_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/fast/gate_report.tcl RUN_LOG_NAME_STEM=gate_report \
		GATE_REPORT=$(LAYOUT_REPORTS)/gate_report.tsv

# lint of the grade's copy: an implicit net, an open or empty port connection or an error fails
# unless the allow file names it, one a line as kind, file:line and reason (IMPLICIT
# build/fast/src/rtl/x.v:12 why); first a copy with one gate_reset connection misspelt must
# fail, and the frozen rtl is linted by the same rule for comparison
.PHONY: fast-lint

FAST_LINT_DIR := build/fast/lint
FAST_LINT_ALLOWED := fast/lint_allowed.txt
FAST_LINT_JUDGED := IMPLICIT|PINMISSING|PINCONNECTEMPTY|Error
FAST_LINT_VERILATOR ?= verilator
FAST_LINT_FLAGS := --lint-only -Wall -Wno-fatal $(addprefix -Wwarn-,$(filter-out Error,$(subst |, ,$(FAST_LINT_JUDGED))))
FAST_LINT_DAMAGED := $(FAST_LINT_DIR)/damaged/rtl/fec_decoder.v

# top, include folders and files of a design description, one a line
fast_lint_list = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print("\n".join(["--top-module " + d["top"]] + ["+incdir+" + i for i in d["inc"]] + d["files"]))' $(1)

# $(1) name of the file list in FAST_LINT_DIR; exits 0 when clean, 1 on a judged message that
# the allow file does not name, 2 when the tool gave no closing report or a message did not parse
fast_lint = ( \
	dir=$(FAST_LINT_DIR); \
	$(FAST_LINT_VERILATOR) $(FAST_LINT_FLAGS) -f $$dir/$(1).f > $$dir/$(1).log 2>&1; status=$$?; \
	grep '^%' $$dir/$(1).log | grep -v '^%Error: Exiting due to' > $$dir/$(1).messages; \
	sed -nE 's/^%(Warning-([A-Z0-9_]+)|(Error)(-[A-Z0-9_]+)?): ([^ :]+):([0-9]+):[0-9]+: .*/\2\3 \5:\6/p' \
		$$dir/$(1).messages > $$dir/$(1).warnings; \
	grep -E '^($(FAST_LINT_JUDGED)) ' $$dir/$(1).warnings > $$dir/$(1).judged; \
	{ test -f $(FAST_LINT_ALLOWED) && grep -v '^\s*$$' $(FAST_LINT_ALLOWED) | cut -d ' ' -f 1,2; } > $$dir/$(1).allowed; \
	grep -vxF -f $$dir/$(1).allowed $$dir/$(1).judged > $$dir/$(1).failed; \
	echo "$(1): exit $$status, $$(wc -l < $$dir/$(1).warnings) messages"; \
	cut -d ' ' -f 1 $$dir/$(1).warnings | sort | uniq -c | sed 's/^ */    /'; \
	grep -xF -f $$dir/$(1).allowed $$dir/$(1).judged | sed 's/^/    allowed: /'; \
	sed 's/^/    failed: /' $$dir/$(1).failed; \
	if ! grep -q '^- V e r i l a t i o n   R e p o r t' $$dir/$(1).log; then \
		echo "$(1): no closing report from the lint, see $$dir/$(1).log"; tail -n 5 $$dir/$(1).log; exit 2; fi; \
	if [ $$(wc -l < $$dir/$(1).messages) -ne $$(wc -l < $$dir/$(1).warnings) ]; then \
		echo "$(1): messages that did not parse, see $$dir/$(1).log"; \
		grep -vE '^%(Warning-[A-Z0-9_]+|Error(-[A-Z0-9_]+)?): [^ :]+:[0-9]+:[0-9]+: ' $$dir/$(1).messages; exit 2; fi; \
	if [ -s $$dir/$(1).failed ] || [ $$status -ne 0 ]; then exit 1; fi )

fast-lint: $(FAST_DESIGN)
	rm -rf $(FAST_LINT_DIR)
	mkdir -p $(FAST_LINT_DIR)/damaged
	$(call fast_lint_list,$(FAST_DESIGN)) > $(FAST_LINT_DIR)/grade.f
	ls $(FAST_COPY)/rtl/macro_models/*.v $(FAST_COPY)/tb/models/ICGx1_ASAP7_75t_R.v >> $(FAST_LINT_DIR)/grade.f
	$(call fast_lint_list,design.json) > $(FAST_LINT_DIR)/frozen.f
	ls rtl/macro_models/*.v tb/models/ICGx1_ASAP7_75t_R.v >> $(FAST_LINT_DIR)/frozen.f
	sed 's|^$(FAST_COPY)/rtl/|$(dir $(FAST_LINT_DAMAGED))|' $(FAST_LINT_DIR)/grade.f > $(FAST_LINT_DIR)/damaged.f
	cp -r $(FAST_COPY)/rtl $(FAST_LINT_DIR)/damaged/
	sed '0,/\.gate_reset(gate_reset)/s//.gate_reset(gate_rset)/' $(FAST_COPY)/rtl/fec_decoder.v > $(FAST_LINT_DAMAGED)
	diff $(FAST_COPY)/rtl/fec_decoder.v $(FAST_LINT_DAMAGED) | grep -c '^>' | grep -qx 1
	@$(call fast_lint,damaged); status=$$?; \
	line=$$(grep -n 'gate_rset' $(FAST_LINT_DAMAGED) | cut -d : -f 1); \
	if [ $$status -eq 0 ]; then echo "fast-lint: the damaged copy passed"; exit 1; fi; \
	if [ $$status -ne 1 ]; then exit $$status; fi; \
	grep -qxE '(IMPLICIT|PINMISSING) $(FAST_LINT_DAMAGED):'$$line $(FAST_LINT_DIR)/damaged.failed || \
		{ echo "fast-lint: the damaged copy failed, but not on line $$line"; exit 1; }; \
	echo "damaged: failed on line $$line, as it must"
	@$(call fast_lint,frozen); status=$$?; \
	if [ $$status -eq 2 ]; then exit 2; fi; \
	echo "frozen: $$([ $$status -eq 0 ] && echo passed || echo failed) by the same rule, not judged"
	@$(call fast_lint,grade); status=$$?; \
	printf '%-16s %8s %8s\n' kind frozen grade; \
	awk '{ count[$$1 " " FILENAME]++; kinds[$$1] } \
		END { for (kind in kinds) printf "%-16s %8d %8d\n", kind, count[kind " " ARGV[1]], count[kind " " ARGV[2]] }' \
		$(FAST_LINT_DIR)/frozen.warnings $(FAST_LINT_DIR)/grade.warnings | sort; \
	if [ $$status -eq 0 ]; then echo "grade: passed"; fi; \
	exit $$status

# the BCC engine and ingress unit benches on a copy of the grade's copy, with fast/benches/unit_benches.patch
# driving the register-file clock gates' gate_reset and scan_en; first a copy in which one write
# gate that each bench uses is held off must fail both benches
FAST_UNIT_DIR := build/fast/unit_benches
FAST_UNIT_COPY := $(FAST_UNIT_DIR)/src
FAST_UNIT_DAMAGED := $(FAST_UNIT_DIR)/damaged
FAST_UNIT_PATCH := fast/benches/unit_benches.patch
FAST_UNIT_SEEDS ?= 1 2 3

fast_bcc_files = $(addprefix $(CURDIR)/$(1)/,rtl/clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v \
	rtl/macro_models/fakeregfile_128x64.v rtl/ram_1r1w_128x64.v rtl/survivor_memory.v rtl/branch_metric_unit.v \
	rtl/traceback_unit.v rtl/bcc_engine.v rtl/acs_node.v rtl/processing_lane.v rtl/lane_pool.v \
	tb/unit/bcc/bcc_engine_tb.v)
fast_ingress_files = $(addprefix $(CURDIR)/$(1)/,rtl/clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v \
	rtl/macro_models/fakeregfile_128x64.v rtl/ram_1r1w_128x64.v rtl/sync_cell.v rtl/reset_sync.v \
	rtl/llr_ingress.v rtl/llr_staging.v tb/unit/frontend/ingress_tb.sv)

# runs of each seed as name:plusargs, the BCC bench's names being its case files
FAST_UNIT_BCC_RUNS := rates:+ready_percent=20,+ldpc_percent=10 b2b:+feed_gap=1 \
	stall:+stall_chunk=5,+stall_length=300 framing: random:+ready_percent=30,+ldpc_percent=20,+feed_gap=3 \
	long:+reset_at=1000
FAST_UNIT_BCC_CASES := $(foreach run,$(FAST_UNIT_BCC_RUNS),$(firstword $(subst :, ,$(run))))
FAST_UNIT_INGRESS_RUNS := base: full:+pop=15,+valid=100 ldpc:+ldpc=90,+admit=30

# neither bench sets the exit code, so a run is judged by its last verdict line: the BCC bench's
# must also count every beat of its case, because a case file it can't read leaves its
# counts unknown
fast_unit_sim = $(POPPY) sim -f $(CURDIR)/$(1) --top $(2) --timescale 1ns/1ps --threads 1 --build-threads 1 \
	--seed $$seed +seed=$$seed

define fast_bcc_run
	cases=$(FAST_UNIT_DIR)/cases/seed_$$seed; \
	beats=$$((16#$$(head -n 1 $$cases/$$name.expect.hex))); \
	( cd $$cases && $(call fast_unit_sim,$(1),bcc_engine_tb) +case=$$name $$plusargs ) > $(2) 2>&1; status=$$?; \
	verdict=$$(grep -E '^UNIT (PASS|FAIL)' $(2) | tail -n 1); \
	pass="UNIT PASS $$name: $$beats beats,"; fail="UNIT FAIL $$name:"
endef

define fast_ingress_run
	$(call fast_unit_sim,$(1),ingress_tb) $$plusargs > $(2) 2>&1; status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2) | tail -n 1); \
	pass="BENCH PASS "; fail="BENCH FAIL "
endef

fast_unit_split = name=$${run%%:*}; plusargs=$${run\#*:}; plusargs=$${plusargs//,/ }

.PHONY: fast-unit-benches

fast-unit-benches: $(FAST_DESIGN)
	rm -rf $(FAST_UNIT_DIR)
	mkdir -p $(FAST_UNIT_DIR)/cases $(FAST_UNIT_DIR)/runs
	cp -r $(FAST_COPY) $(FAST_UNIT_COPY)
	patch -d $(FAST_UNIT_COPY) -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch < $(FAST_UNIT_PATCH)

# damaged copy: the even staging macro and the lower survivor macro take a module whose write gate is held off
	cp -r $(FAST_UNIT_COPY) $(FAST_UNIT_DAMAGED)
	sed -e 's/^module ram_1r1w_128x64 (/module ram_1r1w_128x64_write_off (/' \
		-e "s/\.enable(write_enable | gate_reset)/.enable(1'b0)/" $(FAST_UNIT_COPY)/rtl/ram_1r1w_128x64.v \
		>> $(FAST_UNIT_DAMAGED)/rtl/ram_1r1w_128x64.v
	sed -i 's/ram_1r1w_128x64 u_even (/ram_1r1w_128x64_write_off u_even (/' $(FAST_UNIT_DAMAGED)/rtl/llr_staging.v
	sed -i 's/ram_1r1w_128x64 u_lower (/ram_1r1w_128x64_write_off u_lower (/' $(FAST_UNIT_DAMAGED)/rtl/survivor_memory.v
	grep -q "\.enable(1'b0)" $(FAST_UNIT_DAMAGED)/rtl/ram_1r1w_128x64.v
	grep -q 'ram_1r1w_128x64_write_off u_even (' $(FAST_UNIT_DAMAGED)/rtl/llr_staging.v
	grep -q 'ram_1r1w_128x64_write_off u_lower (' $(FAST_UNIT_DAMAGED)/rtl/survivor_memory.v

	printf '%s\n' $(call fast_bcc_files,$(FAST_UNIT_COPY)) > $(FAST_UNIT_DIR)/bcc.f
	printf '%s\n' $(call fast_ingress_files,$(FAST_UNIT_COPY)) > $(FAST_UNIT_DIR)/ingress.f
	printf '%s\n' $(call fast_bcc_files,$(FAST_UNIT_DAMAGED)) > $(FAST_UNIT_DIR)/bcc_damaged.f
	printf '%s\n' $(call fast_ingress_files,$(FAST_UNIT_DAMAGED)) > $(FAST_UNIT_DIR)/ingress_damaged.f

# BCC cases, drawn anew for each seed
	for seed in $(FAST_UNIT_SEEDS); do \
		mkdir -p $(FAST_UNIT_DIR)/cases/seed_$$seed && \
		python3 $(FAST_UNIT_COPY)/tb/unit/bcc/bcc_cases.py --out $(FAST_UNIT_DIR)/cases/seed_$$seed --seed $$seed \
			$(FAST_UNIT_BCC_CASES) > $(FAST_UNIT_DIR)/cases/seed_$$seed.log || exit 1; done

# the damaged copy must fail both benches by their own verdict
	@seed=$(firstword $(FAST_UNIT_SEEDS)); run=$(firstword $(FAST_UNIT_BCC_RUNS)); $(fast_unit_split); \
	log=$(FAST_UNIT_DIR)/runs/damaged_bcc.log; \
	$(call fast_bcc_run,$(FAST_UNIT_DIR)/bcc_damaged.f,$$log); \
	if [ $$status -ne 0 ] || [[ "$$verdict" != "$$fail"* ]]; then \
		echo "fast-unit-benches: the BCC bench did not fail on the damaged copy (exit $$status, '$$verdict'), log $$log"; \
		exit 1; fi; \
	echo "fast-unit-benches: damaged copy, BCC seed $$seed $$name failed as it must: $$verdict"; \
	run=$(firstword $(FAST_UNIT_INGRESS_RUNS)); $(fast_unit_split); log=$(FAST_UNIT_DIR)/runs/damaged_ingress.log; \
	$(call fast_ingress_run,$(FAST_UNIT_DIR)/ingress_damaged.f,$$log); \
	if [ $$status -ne 0 ] || [[ "$$verdict" != "$$fail"* ]]; then \
		echo "fast-unit-benches: the ingress bench did not fail on the damaged copy (exit $$status, '$$verdict'), log $$log"; \
		exit 1; fi; \
	echo "fast-unit-benches: damaged copy, ingress seed $$seed $$name failed as it must: $$verdict"

# every run of both benches
	@failed=0; \
	for seed in $(FAST_UNIT_SEEDS); do \
		for run in $(FAST_UNIT_BCC_RUNS); do \
			$(fast_unit_split); log=$(FAST_UNIT_DIR)/runs/bcc_seed_$${seed}_$$name.log; \
			$(call fast_bcc_run,$(FAST_UNIT_DIR)/bcc.f,$$log); \
			if [ $$status -eq 0 ] && [[ "$$verdict" == "$$pass"* ]]; then \
				echo "fast-unit-benches: BCC seed $$seed $$name passed: $$verdict"; \
			else \
				grep -m 20 -E '^(FAIL|UNIT|.*(Error|Fatal|error))' $$log | sed 's/^/    /'; \
				echo "fast-unit-benches: BCC seed $$seed $$name failed, exit $$status, log $$log"; failed=1; \
			fi; \
		done; \
		for run in $(FAST_UNIT_INGRESS_RUNS); do \
			$(fast_unit_split); log=$(FAST_UNIT_DIR)/runs/ingress_seed_$${seed}_$$name.log; \
			$(call fast_ingress_run,$(FAST_UNIT_DIR)/ingress.f,$$log); \
			if [ $$status -eq 0 ] && [[ "$$verdict" == "$$pass"* ]]; then \
				echo "fast-unit-benches: ingress seed $$seed $$name passed: $$verdict"; \
			else \
				grep -m 20 -E '^(ERROR|BENCH|.*(Error|Fatal|error))' $$log | sed 's/^/    /'; \
				echo "fast-unit-benches: ingress seed $$seed $$name failed, exit $$status, log $$log"; failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed
