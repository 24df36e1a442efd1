# power and static drop of the die at 1.0 and 1.1 GHz and of release 1.1.2 at 1.0 GHz in each
# mode (LDPC, BCC, idle), beside sign-off and outside it; include after fast.mk, eco.mk and
# gated.mk, whose variables it reads. The designs are only read: nothing here rebuilds them.

POWER_MODES_DIR := build/power_modes
POWER_MODES_SIGNOFF := $(SIGNOFF_OUT)/power_modes
POWER_MODES_DESIGNS := die_1000 die_1100 eco_1000
POWER_MODES_PARALLEL := 3
POWER_MODES_CORES := 2
POWER_MODES_BCC_RUN := +test=bcc_long

# whole sign-off runs whose power averages the workload run, given beside the LDPC window's; by
# default those that make signoff wrote into this build, where they exist
POWER_MODES_SIGNED_die_1000 ?= $(wildcard $(GATED_SIGNOFF_OUT)/fec_decoder_gated/report.json)
POWER_MODES_SIGNED_die_1100 ?= $(wildcard $(FAST_SIGNOFF_OUT)/fec_decoder_fast/report.json)
POWER_MODES_SIGNED_eco_1000 ?= $(wildcard $(ECO_SIGNOFF_OUT)/fec_decoder_eco/report.json)

# design description, sign-off configuration, RTL copy, period, limits and shortest idle window in cycles
POWER_MODES_die_1000 := $(GATED_DESIGN) $(GATED_SIGNOFF_CONFIG) $(FAST_COPY) 1.0 signoff/fec_decoder.limits.toml 1000
POWER_MODES_die_1100 := $(FAST_DESIGN) $(FAST_SIGNOFF_CONFIG) $(FAST_COPY) 0.909 signoff/fec_decoder_fast.limits.toml 1100
POWER_MODES_eco_1000 := $(ECO_DESIGN) $(ECO_CONFIG) $(ECO_COPY) 1.0 signoff/fec_decoder.limits.toml 1000
power_modes_field = $(word $(2),$(POWER_MODES_$(1)))

power_modes_sim = $(POPPY) sim --timescale 1ns/1ps --threads 2 --build-threads 2 --seed 1 \
	$(1)/rtl/*.v $(1)/rtl/macro_models/*.v $(1)/tb/models/ICGx1_ASAP7_75t_R.v $(1)/tb/fec_decoder_tb.v fast/mode_probe.v

power_modes_windows = python3 fast/power_modes.py windows --design $(1) --period-ns $(call power_modes_field,$(1),4) \
	--bcc-run=$(POWER_MODES_BCC_RUN) --min-cycles $(call power_modes_field,$(1),6)

.PHONY: power-modes power-modes-probes power-modes-windows power-modes-refused power-modes-configs \
	power-modes-runs power-modes-splits power-modes-summary

power-modes:
	$(MAKE) --no-print-directory power-modes-probes
	$(MAKE) --no-print-directory power-modes-windows
	$(MAKE) --no-print-directory power-modes-refused
	$(MAKE) --no-print-directory power-modes-configs
	$(MAKE) --no-print-directory -j $(POWER_MODES_PARALLEL) power-modes-runs
	$(MAKE) --no-print-directory power-modes-splits
	$(MAKE) --no-print-directory power-modes-summary

# every run of the locked bench on each RTL copy, at each period, with the probe beside it
power-modes-probes:
	$(foreach design,$(POWER_MODES_DESIGNS),$(call power_modes_probe,$(design)))

define power_modes_probe
	@for file in $(call power_modes_field,$(1),1) $(call power_modes_field,$(1),3)/tb/fec_decoder_tb.v; do \
		test -f $$file || { echo "power-modes: no $$file"; exit 1; }; done
	rm -rf $(POWER_MODES_DIR)/$(1)/probes && mkdir -p $(POWER_MODES_DIR)/$(1)/probes
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(call power_modes_field,$(1),1) > $(POWER_MODES_DIR)/$(1)/runs.txt
	while read -r plusargs; do \
		name=$$(echo $$plusargs | sed 's/^+//; s/ +/_/g; s/=/_/g'); \
		out=$(POWER_MODES_DIR)/$(1)/probes/$$name; \
		$(call power_modes_sim,$(call power_modes_field,$(1),3)) $$plusargs \
			+period_ns=$(call power_modes_field,$(1),4) +mode_dump=$$out.vcd > $$out.log 2>&1 \
			|| { echo "$(1) $$plusargs: the bench failed"; tail -5 $$out.log; exit 1; }; \
		echo "$(1) $$plusargs: $$(grep -c '^FIGURE' $$out.log) figures, $$(tail -1 $$out.log)"; \
	done < $(POWER_MODES_DIR)/$(1)/runs.txt

endef

# windows of each design; the grade's LDPC figures are held to the release run's sign-off report
power-modes-windows:
	$(foreach design,$(POWER_MODES_DESIGNS),$(call power_modes_find,$(design)))

define power_modes_find
	mapfile -t runs < $(POWER_MODES_DIR)/$(1)/runs.txt; \
	$(call power_modes_windows,$(1)) --dumps $(POWER_MODES_DIR)/$(1)/probes --runs "$${runs[@]}" \
		$(if $(POWER_MODES_SIGNED_$(1)),--report $(POWER_MODES_SIGNED_$(1))) \
		--out $(POWER_MODES_DIR)/$(1)/windows.json | tee $(POWER_MODES_DIR)/$(1)/windows.txt; \
	exit $${PIPESTATUS[0]}

endef

# the finder must refuse the die's BCC run at 1.0 GHz with its dump cut in the middle of its window
POWER_MODES_CUT := $(POWER_MODES_DIR)/refused

power-modes-refused:
	rm -rf $(POWER_MODES_CUT) && mkdir -p $(POWER_MODES_CUT)
	cp $(POWER_MODES_DIR)/die_1000/probes/* $(POWER_MODES_CUT)/
	read run middle <<< "$$(python3 -c 'import json, sys; bcc = json.load(open(sys.argv[1]))["windows"]["bcc"]; \
		print(bcc["plusargs"].lstrip("+").replace(" +", "_").replace("=", "_"), int((bcc["first_ns"] + bcc["last_ns"]) * 500))' \
		$(POWER_MODES_DIR)/die_1000/windows.json)"; \
	awk -v cut=$$middle '/^#[0-9]+$$/ && substr($$0, 2) + 0 > cut { exit } { print }' \
		$(POWER_MODES_DIR)/die_1000/probes/$$run.vcd > $(POWER_MODES_CUT)/$$run.vcd; \
	echo "power-modes-refused: $$run cut at $$middle ps"; \
	mapfile -t runs < $(POWER_MODES_DIR)/die_1000/runs.txt; \
	if $(call power_modes_windows,die_1000) --dumps $(POWER_MODES_CUT) --runs "$${runs[@]}" \
			--out $(POWER_MODES_CUT)/windows.json > $(POWER_MODES_CUT)/refused.log 2>&1; then \
		echo "power-modes-refused: the finder took the cut dump"; exit 1; fi; \
	grep -F "$$run.vcd: " $(POWER_MODES_CUT)/refused.log | sed 's/^/    /' | grep . \
		|| { echo "power-modes-refused: another reason"; cat $(POWER_MODES_CUT)/refused.log; exit 1; }
	rm -f $(POWER_MODES_CUT)/*.vcd

# a configuration for each window that includes the committed one and adds the [power] keys
power-modes-configs:
	$(foreach design,$(POWER_MODES_DESIGNS),$(call power_modes_config,$(design)))

define power_modes_config
	python3 fast/power_modes.py configs --design $(1) --base $(call power_modes_field,$(1),2) \
		--windows $(POWER_MODES_DIR)/$(1)/windows.json --out $(POWER_MODES_DIR)/configs
	for config in $(POWER_MODES_DIR)/configs/$(1)_*.toml; do signoff validate $$config || exit 1; done

endef

# sign-off's power and ir checks, one run for each configuration, a few at a time
POWER_MODES_CONFIGS = $(sort $(wildcard $(POWER_MODES_DIR)/configs/*.toml))
POWER_MODES_REPORTS = $(patsubst $(POWER_MODES_DIR)/configs/%.toml,$(POWER_MODES_SIGNOFF)/%/report.json,$(POWER_MODES_CONFIGS))

power-modes-runs: $(POWER_MODES_REPORTS)

$(POWER_MODES_SIGNOFF)/%/report.json: $(POWER_MODES_DIR)/configs/%.toml
	@mkdir -p $(POWER_MODES_DIR)/logs
	@free -g | awk '/^Mem:/ { print "$*: starting with " $$7 " GB available" }'
	signoff run $< --only power,ir --out $(POWER_MODES_SIGNOFF)/$* -j $(POWER_MODES_CORES) \
		> $(POWER_MODES_DIR)/logs/$*.log 2>&1; status=$$?; tail -3 $(POWER_MODES_DIR)/logs/$*.log; \
	test -f $@ || { echo "$*: no report (exit $$status)"; exit 1; }; exit $$status

# each run split into what the Liberty and the parasitics give and the specification's macro figure
power-modes-splits:
	mkdir -p $(POWER_MODES_DIR)/splits
	$(foreach design,$(POWER_MODES_DESIGNS),$(call power_modes_split,$(design)))

define power_modes_split
	for config in $(wildcard $(POWER_MODES_DIR)/configs/$(1)_*.toml); do \
		name=$$(basename $$config .toml); run=$(POWER_MODES_SIGNOFF)/$$name; \
		python3 fast/power_split.py $$run/power --report $$run/report.json --activity $$run/activity/activity.tcl \
			--limits $(call power_modes_field,$(1),5) --out $(POWER_MODES_DIR)/splits/$$name.json \
			> $(POWER_MODES_DIR)/splits/$$name.txt || { cat $(POWER_MODES_DIR)/splits/$$name.txt; exit 1; }; \
		echo "$$name: $$(tail -1 $(POWER_MODES_DIR)/splits/$$name.txt)"; done

endef

power-modes-summary:
	python3 fast/power_modes.py summary --signoff $(POWER_MODES_SIGNOFF) --splits $(POWER_MODES_DIR)/splits \
		--runs $(foreach design,$(POWER_MODES_DESIGNS),$(design):$(POWER_MODES_DIR)/$(design)/windows.json$(addprefix :,$(POWER_MODES_SIGNED_$(design)))) \
		--out $(POWER_MODES_DIR)/summary.json | tee $(POWER_MODES_DIR)/summary.txt; exit $${PIPESTATUS[0]}
