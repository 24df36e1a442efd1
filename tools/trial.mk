# integration trial: one copy of the block as its abstract in a small top, routed by laypnr
# and timed with its models in each mode at both corners; include after flow.mk, whose
# LAYOUT_VIEWS it reads

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr

TRIAL_VIEWS ?= $(LAYOUT_VIEWS)
TRIAL_DIR ?= build/trial
TRIAL_THREADS ?= 8
TRIAL_TIMING_THREADS ?= 4
TRIAL_DESIGN ?= fec_decoder
TRIAL_MARGIN ?= 25.92

TRIAL_OUT = $(abspath $(TRIAL_DIR))
TRIAL_VIEW = $(abspath $(TRIAL_VIEWS))/$(TRIAL_DESIGN)
TRIAL_TOP = $(TRIAL_DESIGN)_trial
TRIAL_PLATFORM = $(FLOW_HOME)/platforms/asap7
TRIAL_TECH_LEF = $(TRIAL_PLATFORM)/lef/asap7_tech_1x_201209.lef
TRIAL_LEFS = $(TRIAL_TECH_LEF) $(TRIAL_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TRIAL_VIEW).lef

# the integration SDC drives the inputs with an RVT buffer and derates the register files
TRIAL_LIB_DIR = $(TRIAL_PLATFORM)/lib/NLDM
TRIAL_REGFILE_LIBS = $(TRIAL_LIB_DIR)/fakeregfile_64x64.lib $(TRIAL_LIB_DIR)/fakeregfile_128x64.lib
TRIAL_LIBS_slow = $(TRIAL_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(TRIAL_REGFILE_LIBS)
TRIAL_LIBS_fast = $(TRIAL_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(TRIAL_REGFILE_LIBS)

TRIAL_LAYOUT = TRIAL_TOP=$(TRIAL_TOP) TRIAL_OUT=$(TRIAL_OUT) TRIAL_LEFS="$(TRIAL_LEFS)" \
	TRIAL_BLOCK_LIB=$(TRIAL_VIEW)_slow.lib TRIAL_NETLIST=$(TRIAL_OUT)/$(TRIAL_TOP).v \
	TRIAL_INSTANCE=u_block TRIAL_MARGIN=$(TRIAL_MARGIN) TRIAL_SITE=asap7sc7p5t \
	TRIAL_TRACKS=$(TRIAL_PLATFORM)/openRoad/make_tracks.tcl \
	$(LAYPNR) -threads $(TRIAL_THREADS) -exit $(CURDIR)/flow/trial/layout.tcl

# $(1) mode, $(2) corner, optionally $(3) another SDC and $(4) the log's name
TRIAL_MODEL_func = $(TRIAL_VIEW)_$(2).lib
TRIAL_MODEL_shift = $(TRIAL_VIEW)_shift_$(2).lib
trial_timing = TRIAL_TOP=$(TRIAL_TOP) TRIAL_OUT=$(TRIAL_OUT) TRIAL_MODE=$(1) TRIAL_CORNER=$(2) \
	TRIAL_LEFS="$(TRIAL_LEFS)" TRIAL_LIBS="$(TRIAL_LIBS_$(2))" TRIAL_BLOCK_LIB=$(TRIAL_MODEL_$(1)) \
	TRIAL_DEF=$(TRIAL_OUT)/$(TRIAL_TOP).def TRIAL_SDC=$(or $(3),$(TRIAL_VIEW)_$(1)_$(2).sdc) \
	RCX_RULES=$(TRIAL_PLATFORM)/rcx_patterns.rules \
	$(LAYPNR) -threads $(TRIAL_TIMING_THREADS) -exit $(CURDIR)/flow/trial/timing.tcl \
	> $(TRIAL_OUT)/timing_$(or $(4),$(1)_$(2)).log 2>&1

TRIAL_ROUTE_CHECK = python3 $(CURDIR)/flow/trial/route_check.py --tech $(TRIAL_TECH_LEF) --lef $(TRIAL_VIEW).lef

.PHONY: integration-trial

# every step runs in one shell, so that the last line sums up whatever failed. The router runs
# even where the abstract's pin openings miss, to show whether it reaches the pins all the same.
# Old results are removed first, so that none of them can pass a later run. Shift mode timed
# under the functional SDC, whose false paths leave the scan ports untimed, must fail.
integration-trial:
	@test -n "$(TRIAL_VIEWS)" || { echo "integration trial: FAIL, TRIAL_VIEWS is not set"; exit 1; }
	@mkdir -p $(TRIAL_OUT)
	@rm -f $(TRIAL_OUT)/$(TRIAL_TOP).* $(TRIAL_OUT)/*.log $(TRIAL_OUT)/*.rpt $(TRIAL_OUT)/*.spef
	@start=$$(date +%s); failed=""; \
	python3 $(CURDIR)/flow/abstract_lef.py $(TRIAL_VIEW).lef --tech $(TRIAL_TECH_LEF) --design $(TRIAL_DESIGN) \
		> $(TRIAL_OUT)/pin_openings.log 2>&1 || failed="abstract pin openings"; \
	tail -n 1 $(TRIAL_OUT)/pin_openings.log; \
	python3 $(CURDIR)/flow/trial/top_netlist.py $(TRIAL_VIEW).v --design $(TRIAL_DESIGN) --top $(TRIAL_TOP) \
		--out $(TRIAL_OUT)/$(TRIAL_TOP).v && step=layout || step=; \
	[ -n "$$step" ] || failed="$${failed:+$$failed, }netlist"; \
	if [ "$$step" = layout ]; then \
		$(TRIAL_LAYOUT) > $(TRIAL_OUT)/layout.log 2>&1; \
		grep -E '^(trial:|Error|\[ERROR)' $(TRIAL_OUT)/layout.log; \
		grep -q '^trial: layout PASS' $(TRIAL_OUT)/layout.log && step=route || failed="$${failed:+$$failed, }layout"; \
	fi; \
	if [ "$$step" = route ]; then \
		$(TRIAL_ROUTE_CHECK) $(TRIAL_OUT)/$(TRIAL_TOP).def > $(TRIAL_OUT)/route_check.log 2>&1 && step=timing \
			|| failed="$${failed:+$$failed, }route check"; \
		grep -v '^MISS' $(TRIAL_OUT)/route_check.log; \
		sed -E 's/^( *- u_block \S+ \+ \w+ \( )[0-9]+/\10/' $(TRIAL_OUT)/$(TRIAL_TOP).def > $(TRIAL_OUT)/moved.def; \
		if $(TRIAL_ROUTE_CHECK) $(TRIAL_OUT)/moved.def > $(TRIAL_OUT)/route_check_moved.log 2>&1; then \
			echo "route check passed a top with the block moved"; step=; failed="$${failed:+$$failed, }route check"; fi; \
		rm -f $(TRIAL_OUT)/moved.def; \
	fi; \
	if [ "$$step" = timing ]; then \
		$(call trial_timing,func,slow) & slow=$$!; \
		$(call trial_timing,func,fast) & fast=$$!; \
		wait $$slow || failed="$${failed:+$$failed, }timing func slow"; \
		wait $$fast || failed="$${failed:+$$failed, }timing func fast"; \
		$(call trial_timing,shift,slow) & slow=$$!; \
		$(call trial_timing,shift,fast) & fast=$$!; \
		wait $$slow || failed="$${failed:+$$failed, }timing shift slow"; \
		wait $$fast || failed="$${failed:+$$failed, }timing shift fast"; \
		grep -h -E '^(trial timing|worst slack|Error)' $(TRIAL_OUT)/timing_func_slow.log \
			$(TRIAL_OUT)/timing_func_fast.log $(TRIAL_OUT)/timing_shift_slow.log $(TRIAL_OUT)/timing_shift_fast.log; \
		if $(call trial_timing,shift,slow,$(TRIAL_VIEW)_func_slow.sdc,shift_untimed) \
			|| ! grep -q 'scan ports untimed' $(TRIAL_OUT)/timing_shift_untimed.log; then \
			echo "trial timing passed shift mode with the scan ports untimed"; failed="$${failed:+$$failed, }scan timing"; \
		else grep -h -o 'trial: .* scan ports untimed.*' $(TRIAL_OUT)/timing_shift_untimed.log | sed 's/^/functional SDC in shift mode: /'; fi; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ -z "$$failed" ]; then \
		figures=$$(sed -n 's/^trial: drc markers \(.*\)/\1 drc markers/p' $(TRIAL_OUT)/layout.log); \
		figures="$$figures, $$(sed -n 's/^route_check: [0-9]* nets, //p' $(TRIAL_OUT)/route_check.log)"; \
		for scene in func_slow func_fast shift_slow shift_fast; do \
			figures="$$figures, $${scene/_/ } worst setup $$(sed -n 's/^worst slack max //p' $(TRIAL_OUT)/timing_$$scene.log) ps"; \
			figures="$$figures hold $$(sed -n 's/^worst slack min //p' $(TRIAL_OUT)/timing_$$scene.log) ps"; \
		done; \
		echo "integration trial: PASS in $$seconds s, $$figures ($(TRIAL_VIEWS))"; \
	else \
		echo "integration trial: FAIL at $$failed after $$seconds s, logs in $(TRIAL_DIR) ($(TRIAL_VIEWS))"; \
		exit 1; \
	fi
