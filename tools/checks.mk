# checks beside sign-off, each first seen to fail on damaged inputs; include after synth.mk
# and flow.mk, whose variables it reads

CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 4
POPPY ?= poppy
CHECK_SIM = $(POPPY) sim --timescale 1ns/1ps --threads 2

.PHONY: checks scan-check four-state targets-check

checks: scan-check four-state targets-check

# cell models written from the Liberty of synthesis, for both simulations
CHECK_CELL_LIBS = $(filter-out $(SYNTH_MACRO_LIBS),$(SYNTH_LIBS))
CHECK_CELL_MODELS := $(CHECKS_DIR)/cells/cells.v
CHECK_CELL_SUMMARY := $(CHECKS_DIR)/cells/cells.json

$(CHECK_CELL_MODELS) $(CHECK_CELL_SUMMARY) &: tests/scan/liberty.py $(CHECK_CELL_LIBS) | $(CELLS_DIR)/physical.txt
	mkdir -p $(@D)
	python3 tests/scan/liberty.py $(CHECK_CELL_LIBS) --physical $(CELLS_DIR)/physical.txt \
		--verilog $(CHECK_CELL_MODELS) --summary $(CHECK_CELL_SUMMARY) --jobs $(CHECKS_THREADS)

# scan shift: trace the chains of a netlist, then shift 128 bits through each, once with
# cfg_clk 3 ns after clk and once 3 ns before, so that a clock change in either direction
# needs its lockup latch. The netlist is judged as built: no layout step runs from here.
SCAN_NETLIST ?= $(LAYOUT_RESULTS)/3_place.v
SCAN_CHECK_CHAINS ?= 16
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_MACRO_MODELS := rtl/macro_models/fakeregfile_64x64.v rtl/macro_models/fakeregfile_128x64.v

scan_sim = $(CHECK_SIM) $(CHECK_CELL_MODELS) $(SCAN_MACRO_MODELS) $(1) tests/scan/scan_shift_tb.v \
	--top scan_shift_tb +table=$(2)/chains.hex +skew_ps=$(3) > $(2)/shift_$(3).log 2>&1

# $(1) netlist, $(2) folder; one shell line, so that the damaged runs can wrap it
define scan_shift
mkdir -p $(2); \
python3 tests/scan/chains.py $(1) --cells $(CHECK_CELL_SUMMARY) --chains $(SCAN_CHECK_CHAINS) \
	--table $(2)/chains.hex > $(2)/trace.log 2>&1; trace=$$?; \
cat $(2)/trace.log; \
if [ ! -s $(2)/chains.hex ] || grep -q '00000$$' $(2)/chains.hex; then \
	echo "scan shift: not simulated, a chain is open"; exit 1; fi; \
$(call scan_sim,$(1),$(2),3000) & late=$$!; \
$(call scan_sim,$(1),$(2),-3000) & early=$$!; \
wait $$late; late=$$?; wait $$early; early=$$?; \
for skew in 3000 -3000; do \
	grep -E '^(shift|SCAN SHIFT|chain .* first miss|.*error)' $(2)/shift_$$skew.log; done; \
[ $$trace -eq 0 ] && [ $$late -eq 0 ] && [ $$early -eq 0 ] && \
	grep -q 'SCAN SHIFT PASS' $(2)/shift_3000.log && grep -q 'SCAN SHIFT PASS' $(2)/shift_-3000.log
endef

# $(1) damage, $(2) text that the failing run must print
define scan_damaged
	mkdir -p $(SCAN_DIR)/$(1)
	python3 tests/scan/break_chain.py $(SCAN_NETLIST) --cells $(CHECK_CELL_SUMMARY) --damage $(1) \
		--chain 3 --out $(SCAN_DIR)/$(1)/netlist.v
	if ( $(call scan_shift,$(SCAN_DIR)/$(1)/netlist.v,$(SCAN_DIR)/$(1)) ) > $(SCAN_DIR)/$(1).log 2>&1; then \
		echo "scan-check passed a netlist with $(1) damage"; exit 1; fi
	grep -q '$(2)' $(SCAN_DIR)/$(1).log || { cat $(SCAN_DIR)/$(1).log; exit 1; }
	grep -E '^(MISS|CHAIN TRACE FAIL|SCAN SHIFT FAIL|scan shift: not|chain .* first miss)' $(SCAN_DIR)/$(1).log | sed 's/^/    /'
	rm -f $(SCAN_DIR)/$(1)/netlist.v
endef

scan-check: $(CHECK_CELL_MODELS)
	@test -f $(SCAN_NETLIST) || { echo "scan-check: no netlist $(SCAN_NETLIST)"; exit 1; }
	@echo "scan-check: damaged copies of $(SCAN_NETLIST) must fail"
	$(call scan_damaged,cut,stops after)
	$(call scan_damaged,enable,SCAN SHIFT FAIL)
	$(call scan_damaged,lockup,without a lockup latch)
	grep -q 'SCAN SHIFT FAIL' $(SCAN_DIR)/lockup.log
	@echo "scan-check: $(SCAN_NETLIST)"
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/netlist)

# four-state reset simulation of the RTL from X, then the same on two damaged copies
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE_BENCH := tests/four_state/gate_watch.v tests/four_state/four_state_tb.v

four_state_sim = $(CHECK_SIM) -v $(CHECK_CELL_MODELS) $(1) rtl/macro_models/*.v $(FOUR_STATE_BENCH) \
	--top four_state_tb +cases=tests/cases/ > $(2) 2>&1

four-state: $(CHECK_CELL_MODELS)
	mkdir -p $(FOUR_STATE_DIR)
	python3 tests/four_state/break_rtl.py --out $(FOUR_STATE_DIR)/reset --damage reset
	python3 tests/four_state/break_rtl.py --out $(FOUR_STATE_DIR)/gate --damage gate
	$(call four_state_sim,$(SYNTH_RTL),$(FOUR_STATE_DIR)/rtl.log) & good=$$!; \
	$(call four_state_sim,$(FOUR_STATE_DIR)/reset/*.v,$(FOUR_STATE_DIR)/reset.log) & reset=$$!; \
	wait $$good; good=$$?; wait $$reset; reset=$$?; \
	$(call four_state_sim,$(FOUR_STATE_DIR)/gate/*.v,$(FOUR_STATE_DIR)/gate.log); gate=$$?; \
	for run in reset gate; do \
		echo "four-state, damaged copy ($$run):"; \
		grep -E '^(MISS|FOUR-STATE|clock gates)' $(FOUR_STATE_DIR)/$$run.log | head -6 | sed 's/^/    /'; done; \
	echo "four-state, RTL:"; \
	grep -v -E '^\s*$$|^FATAL|Time:' $(FOUR_STATE_DIR)/rtl.log | sed 's/^/    /'; \
	[ $$reset -ne 0 ] && grep -q 'out_last is' $(FOUR_STATE_DIR)/reset.log || { echo "the reset damage went unseen"; exit 1; }; \
	[ $$gate -ne 0 ] && grep -q 'enable is' $(FOUR_STATE_DIR)/gate.log || { echo "the clock gate damage went unseen"; exit 1; }; \
	[ $$good -eq 0 ] && grep -q 'FOUR-STATE PASS' $(FOUR_STATE_DIR)/rtl.log
	$(if $(FOUR_STATE_PENDING),$(four_state_pending))

# with FOUR_STATE_PENDING set (RTL from release 1.1.2 on), a third damaged copy whose drop_pending
# keeps no clear in core reset must show an unknown read
FOUR_STATE_PENDING ?=

define four_state_pending
python3 tests/four_state/break_rtl.py --rtl $(dir $(firstword $(SYNTH_RTL))) --out $(FOUR_STATE_DIR)/pending --damage pending
	$(call four_state_sim,$(FOUR_STATE_DIR)/pending/*.v,$(FOUR_STATE_DIR)/pending.log); pending=$$?; \
	echo "four-state, damaged copy (pending):"; \
	grep -E '^(MISS|FOUR-STATE)' $(FOUR_STATE_DIR)/pending.log | head -4 | sed 's/^/    /'; \
	[ $$pending -ne 0 ] && grep -q 'reg_rdata is' $(FOUR_STATE_DIR)/pending.log || { echo "the drop_pending damage went unseen"; exit 1; }
endef

# targets that sign-off does not measure, first on the damaged cases, then on the build
TARGETS_NETLIST ?= $(SCAN_NETLIST)
TARGETS_DEF ?= $(LAYOUT_RESULTS)/3_place.def
TARGETS_START_NETLIST ?= $(SYNTH_NETLIST)
TARGETS_REPORTS ?= build/signoff
TARGETS_SOURCES ?= .
TARGETS_LIMITS := signoff/fec_decoder.limits.toml
TARGETS_LEFS = $(CELL_LEFS) $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
TARGETS_DIR := $(CHECKS_DIR)/targets
TARGETS_CASES := tests/cases/targets

# the specification's outline and signal layers
TARGETS_OUTLINE := --aspect 1.6 --utilization 0.50 --top-layer M7

check_targets = python3 tests/targets/check_targets.py --lef $(TARGETS_LEFS) $(TARGETS_OUTLINE) \
	--limits $(TARGETS_LIMITS) --root . --sources $(TARGETS_SOURCES)

# $(1) case name, with its .args and .expected files
define targets_damaged
	if $(check_targets) $$(cat $(TARGETS_CASES)/$(1).args) > $(TARGETS_DIR)/$(1).log 2>&1; then \
		echo "targets-check passed the $(1) case"; exit 1; fi
	while read -r line; do grep -qF "$$line" $(TARGETS_DIR)/$(1).log || { \
		echo "the $(1) case did not print: $$line"; cat $(TARGETS_DIR)/$(1).log; exit 1; }; \
	done < $(TARGETS_CASES)/$(1).expected
	grep -E '^(MISS|TARGETS)' $(TARGETS_DIR)/$(1).log | sed 's/^/    /'
endef

targets-check:
	@for file in $(TARGETS_NETLIST) $(TARGETS_DEF) $(TARGETS_START_NETLIST); do \
		test -f $$file || { echo "targets-check: no $$file"; exit 1; }; done
	mkdir -p $(TARGETS_DIR)
	@echo "targets-check: damaged cases must fail"
	$(call targets_damaged,outline)
	$(call targets_damaged,report)
	status=0; \
	echo "targets-check: cells of $(TARGETS_NETLIST)"; \
	$(MAKE) --no-print-directory check-cells CHECK_NETLIST=$(TARGETS_NETLIST) > $(TARGETS_DIR)/cells.log 2>&1 || status=1; \
	grep -E '^check_cells' $(TARGETS_DIR)/cells.log || tail -20 $(TARGETS_DIR)/cells.log; \
	for case in bad slvt; do \
		echo "    $$case case: $$(grep -E 'off the approved|SLVT .*limit|FAIL' $(CELLS_DIR)/$$case.log | tr '\n' ' ')"; done; \
	echo "targets-check: floorplan check of the placement (pin sides and layers, supply pins, router limit)"; \
	$(MAKE) --no-print-directory -o $(LAYOUT_RESULTS)/3_place.odb layout-check LAYOUT_THREADS=$(CHECKS_THREADS) \
		> $(TARGETS_DIR)/floorplan.log 2>&1 || status=1; \
	grep -E '^(MISS|FLOORPLAN CHECK|core |scan)' $(TARGETS_DIR)/floorplan.log || tail -20 $(TARGETS_DIR)/floorplan.log; \
	echo "targets-check: outline, start utilization, signal layers and bench figures"; \
	$(check_targets) --def $(TARGETS_DEF) --netlist $(TARGETS_START_NETLIST) --reports $(TARGETS_REPORTS) || status=1; \
	exit $$status

# agreement of the hand-off views: ports, pin shapes, supplies, the models' port timing
# against the routed block at each mode and corner, the integration SDC of each mode and
# corner against the block's own SDC, the abstract's openings at the pins, and the
# integration SDC read on the final netlist; first on a damaged copy
VIEWS_CHECK_DIR ?= $(LAYOUT_VIEWS)_check
VIEWS_CHECK_JOBS ?= 2
VIEWS_SLOW_LIBS = $(SYNTH_LIBS)
VIEWS_FAST_LIBS = $(subst _SS_,_FF_,$(SYNTH_LIBS))
VIEWS_MOVED_PIN = llr_data[0]
VIEWS_COVERED_PIN = clk
VIEWS_DAMAGED = $(VIEWS_CHECK_DIR)/damaged/views/$(LAYOUT_DESIGN)

check_views = python3 flow/check_views.py --design $(LAYOUT_DESIGN) --def $(LAYOUT_RESULTS)/6_final.def \
	--odb $(LAYOUT_FINAL_DB) --timer $(LAYPNR) --sta sta --threads $(CHECKS_THREADS) --jobs $(VIEWS_CHECK_JOBS) \
	--slow-libs $(VIEWS_SLOW_LIBS) --fast-libs $(VIEWS_FAST_LIBS) --tech-lef $(LAYOUT_TECH_LEF) \
	--block-sdc func=$(LAYOUT_SDC) shift=$(LAYOUT_SHIFT_SDC)

.PHONY: views-check

# the damaged copy has five faults, each of which must be reported: a pin moved by two tracks,
# the obstruction drawn over another pin again, the fast functional and the fast shift model in
# the slow ones' places, and the fast functional SDC in the slow one's place
views-check: $(LAYOUT_VIEW_FILES)
	rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)/damaged/views
	@echo "views-check: a copy with $(VIEWS_MOVED_PIN) moved, $(VIEWS_COVERED_PIN) covered, the models and an SDC swapped must fail"
	ln -s $(LAYOUT_VIEW_FILES) $(VIEWS_CHECK_DIR)/damaged/views/
	rm $(addprefix $(VIEWS_DAMAGED),.lef _slow.lib _shift_slow.lib _func_slow.sdc)
	awk '$$1 == "PIN" { pin = $$2 } pin == "$(VIEWS_MOVED_PIN)" && $$1 == "RECT" { $$3 += 0.192; $$5 += 0.192 } \
		pin == "$(VIEWS_COVERED_PIN)" && $$1 == "LAYER" { layer = $$2 } pin == "$(VIEWS_COVERED_PIN)" && $$1 == "RECT" { box = $$2 " " $$3 " " $$4 " " $$5 } \
		$$1 == "END" && $$2 == pin { pin = "" } { print } \
		$$1 == "OBS" { print "    LAYER " layer " ;"; print "      RECT " box " ;" }' \
		$(LAYOUT_VIEW).lef > $(VIEWS_DAMAGED).lef
	cp $(LAYOUT_VIEW)_fast.lib $(VIEWS_DAMAGED)_slow.lib
	cp $(LAYOUT_VIEW)_shift_fast.lib $(VIEWS_DAMAGED)_shift_slow.lib
	cp $(LAYOUT_VIEW)_func_fast.sdc $(VIEWS_DAMAGED)_func_slow.sdc
	if $(check_views) --views $(VIEWS_CHECK_DIR)/damaged/views --work $(VIEWS_CHECK_DIR)/damaged \
		> $(VIEWS_CHECK_DIR)/damaged.log 2>&1; then echo "views-check passed the damaged copy"; exit 1; fi
	grep -F 'MISS LEF pin $(VIEWS_MOVED_PIN)' $(VIEWS_CHECK_DIR)/damaged.log || { cat $(VIEWS_CHECK_DIR)/damaged.log; exit 1; }
	grep -F 'MISS abstract opening: $(VIEWS_COVERED_PIN)' $(VIEWS_CHECK_DIR)/damaged.log || { cat $(VIEWS_CHECK_DIR)/damaged.log; exit 1; }
	grep -m 3 -E '^MISS func slow model (setup|hold) ' $(VIEWS_CHECK_DIR)/damaged.log || { cat $(VIEWS_CHECK_DIR)/damaged.log; exit 1; }
	grep -m 3 -E '^MISS shift slow model (setup|hold) scan_' $(VIEWS_CHECK_DIR)/damaged.log || { cat $(VIEWS_CHECK_DIR)/damaged.log; exit 1; }
	grep -m 3 -E '^MISS func slow SDC hold ' $(VIEWS_CHECK_DIR)/damaged.log || { cat $(VIEWS_CHECK_DIR)/damaged.log; exit 1; }
	grep 'VIEWS CHECK' $(VIEWS_CHECK_DIR)/damaged.log
	@echo "views-check: $(LAYOUT_VIEWS)"
	$(check_views) --views $(LAYOUT_VIEWS) --work $(VIEWS_CHECK_DIR)/views
