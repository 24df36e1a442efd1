# release 1.1.2: a metal-only change on the routed database of the frozen design (release 1.1),
# which holds release 1.1.1's change and the register block's mend of release 1.1.2,
# with its RTL and bench change kept as patches in eco/; include after synth.mk and flow.mk,
# whose variables it reads

.PHONY: base eco-copy eco-synth eco eco-bench eco-function eco-unit-registers eco-unit-capture eco-timing \
	eco-equivalence eco-views-diff eco-image eco-digests

# the frozen design's routed database, built by the flow from RTL at its pinned thread count;
# its DEF and spare record must match the digests of release 1.1's build
BASE_DIR := $(CURDIR)/build/layout
BASE_RESULTS := $(BASE_DIR)/results/asap7/$(LAYOUT_DESIGN)/base
BASE_DIGESTS := $(CURDIR)/eco/base_1_1.sha256
BASE_CHECKED := $(CURDIR)/build/eco/base_digests.ok

base: $(BASE_CHECKED)

$(BASE_CHECKED): $(BASE_DIR)/final.def $(BASE_DIGESTS)
	@test "$(LAYOUT_THREADS)" = 8 || echo "the base is built at $(LAYOUT_THREADS) threads, its digests at 8"
	cd $(BASE_RESULTS) && sha256sum --check --strict $(BASE_DIGESTS)
	@mkdir -p $(@D)
	touch $@

# the patched copy: the frozen RTL, benches and constraints with eco/'s patches applied, and a
# design description that names the copy's files; the patches must first fail on a copy whose
# register block no longer holds the ID line that they replace
ECO_COPY := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tests.patch eco/tests_capture.patch eco/rtl_1_1_2.patch eco/tests_1_1_2.patch
ECO_DESIGN := $(ECO_COPY)/design.json
ECO_DAMAGED := build/eco/damaged

# a content stamp as synth.mk writes it, safe for makes that run side by side
define eco_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$$$$$ && { cmp -s $@.$$$$$$$$ $@ && rm $@.$$$$$$$$ || mv $@.$$$$$$$$ $@; }
endef

apply_patches = for patch in $(ECO_PATCHES); do \
	patch -d $(1) -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch < $$patch || exit 1; done

eco-copy: $(ECO_DESIGN)

build/eco/src.sha256: FORCE
	$(call eco_stamp,$(ECO_PATCHES) design.json $(shell find rtl tb constraints -type f | sort))

$(ECO_DESIGN): build/eco/src.sha256
	rm -rf $(ECO_COPY) $(ECO_DAMAGED)
	mkdir -p $(ECO_DAMAGED)
	cp -r rtl tb $(ECO_DAMAGED)/
	sed -i "s/32'h0FEC0100/32'h0FEC0200/" $(ECO_DAMAGED)/rtl/register_block.v
	if ( $(call apply_patches,$(ECO_DAMAGED)) ) > $(ECO_DAMAGED).log 2>&1; then \
		echo "the patches applied to a damaged copy"; exit 1; fi
	grep -E 'FAILED|rejects' $(ECO_DAMAGED).log | sed 's/^/    damaged copy: /'
	rm -rf $(ECO_DAMAGED)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb constraints $(ECO_COPY)/
	$(call apply_patches,$(ECO_COPY))
	sed -e 's|"rtl/|"$(ECO_COPY)/rtl/|' -e 's|"tb/|"$(ECO_COPY)/tb/|' design.json > $@.new
	@if grep -q '"rtl/\|"tb/' $@.new; then echo "$@ still names a frozen file"; exit 1; fi
	mv $@.new $@

# the synthesis of 1.1.2's RTL, from the copy, by the frozen design's script and cell list
ECO_SYNTH_DIR := build/eco/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/fec_decoder.v

eco-synth: $(ECO_SYNTH)

build/eco/synth.sha256: FORCE | $(ECO_DESIGN) $(CELLS_DIR)/dont_use.txt
	$(call eco_stamp,$(ECO_COPY)/rtl/*.v constraints/func.sdc tools/synth.tcl $(CELLS_DIR)/dont_use.txt $(SYNTH_LIBS))

$(ECO_SYNTH): build/eco/synth.sha256
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_COPY) && gatesyn $(CURDIR)/tools/synth.tcl $(CURDIR)/$(ECO_SYNTH_DIR) $(SYNTH_THREADS) $(ASAP7_LIB) \
		$(CURDIR)/$(CELLS_DIR) > $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04|PROOF-001|ERROR' $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/units.tsv

# 1.1.2's benches on the copy: the top level by the sign-off command's bench check (coverage and
# mutants with eco-function), the register block's unit bench by the simulator
ECO_CONFIG := signoff/fec_decoder_eco.toml
ECO_SIGNOFF_OUT := $(SIGNOFF_OUT)/eco

eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_SIGNOFF_OUT)/bench

eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_SIGNOFF_OUT)/function

eco-unit-registers: $(ECO_DESIGN)
	$(MAKE) --no-print-directory unit-registers UNIT_RTL_DIR=$(ECO_COPY)/rtl UNIT_TB_DIR=$(ECO_COPY)/tb \
		UNITS_DIR=build/eco/units
	$(MAKE) --no-print-directory eco-unit-capture

# the unit bench's snapshot check must fail on a copy of the register block that loses a drop
# pulse arriving in the capture cycle, from the count and from drop_seen, and pass on the copy
ECO_CAPTURE_DIR := build/eco/capture
ECO_CAPTURE_SEEDS := 1 2
ECO_CAPTURE_MESSAGE := ERROR: DROPPED fits no capture cycle in the window

eco-unit-capture: $(ECO_DESIGN)
	rm -rf $(ECO_CAPTURE_DIR)
	mkdir -p $(ECO_CAPTURE_DIR)/rtl
	cp $(ECO_COPY)/rtl/*.v $(ECO_CAPTURE_DIR)/rtl/
	sed -e 's/^\(    reg dropped_full;\)$$/\1\n    wire drop_kept;/' \
		-e 's/^\(    assign status_capture = .*\)$$/\1\n    assign drop_kept = drop_pulse \& ~status_capture;/' \
		-e '/<=/s/drop_pulse/drop_kept/' $(ECO_COPY)/rtl/register_block.v > $(ECO_CAPTURE_DIR)/rtl/register_block.v
	@test "$$(grep -c drop_kept $(ECO_CAPTURE_DIR)/rtl/register_block.v)" = 5 \
		|| { echo "the lossy copy of register_block.v was not made"; exit 1; }
	diff $(ECO_COPY)/rtl/register_block.v $(ECO_CAPTURE_DIR)/rtl/register_block.v | grep '^>'
	! $(MAKE) --no-print-directory unit-registers UNIT_RTL_DIR=$(ECO_CAPTURE_DIR)/rtl UNIT_TB_DIR=$(ECO_COPY)/tb \
		UNITS_DIR=$(ECO_CAPTURE_DIR)/lossy UNIT_SEEDS="$(ECO_CAPTURE_SEEDS)" > $(ECO_CAPTURE_DIR)/lossy.log 2>&1
	@for seed in $(ECO_CAPTURE_SEEDS); do \
		log=$(ECO_CAPTURE_DIR)/lossy/registers/seed_$$seed.log; \
		grep -q '^$(ECO_CAPTURE_MESSAGE)' $$log || { echo "$$log: no '$(ECO_CAPTURE_MESSAGE)'"; exit 1; }; \
		echo "    lossy copy, seed $$seed: $$(grep -m 1 '^$(ECO_CAPTURE_MESSAGE)' $$log)"; \
	done
	$(MAKE) --no-print-directory unit-registers UNIT_RTL_DIR=$(ECO_COPY)/rtl UNIT_TB_DIR=$(ECO_COPY)/tb \
		UNITS_DIR=$(ECO_CAPTURE_DIR)/good UNIT_SEEDS="$(ECO_CAPTURE_SEEDS)"

# the mend of 1.1.2 against its tests: a copy of the RTL without the mend, with 1.1.2's ID and
# an unused cfg_rst_n port on the register block, must fail the top-level bench's registers and
# resets runs and the register block's unit bench on the messages of both faults, and the
# copy with the mend must pass the same runs
ECO_MEND_DIR := build/eco/mend_tests
ECO_MEND_RUNS := registers,13,drop_seen+should+be+1 resets,17,while+cfg_rst_n+is+low
ECO_MEND_SIM = $(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads 2 --top fec_decoder_tb --seed 1 \
	$(1)/*.v $(1)/macro_models/*.v $(ECO_COPY)/tb/models/ICGx1_ASAP7_75t_R.v $(ECO_COPY)/tb/fec_decoder_tb.v +period_ns=1.0

.PHONY: eco-mend-tests

eco-mend-tests: $(ECO_DESIGN)
	rm -rf $(ECO_MEND_DIR)
	mkdir -p $(ECO_MEND_DIR)
	cp -r $(ECO_COPY)/rtl $(ECO_MEND_DIR)/rtl
	patch -d $(ECO_MEND_DIR) -p1 -R --fuzz=0 --batch --no-backup-if-mismatch < eco/rtl_1_1_2.patch > $(ECO_MEND_DIR)/unmend.log
	sed -i -e "s/32'h0FEC0101;/32'h0FEC0102;/" -e 's/^\(    input core_reset,\)$$/\1\n    input cfg_rst_n,/' \
		$(ECO_MEND_DIR)/rtl/register_block.v
	diff $(ECO_COPY)/rtl/register_block.v $(ECO_MEND_DIR)/rtl/register_block.v | grep -c '^[<>]' | sed 's/^/    lines changed in the unmended register block: /'
	@failed=0; \
	for run in $(ECO_MEND_RUNS); do \
		test=$${run%%,*}; rest=$${run#*,}; seed=$${rest%%,*}; message=$$(echo $${rest#*,} | tr + ' '); \
		log=$(ECO_MEND_DIR)/unmended_$$test.log; \
		$(call ECO_MEND_SIM,$(ECO_MEND_DIR)/rtl) +test=$$test +seed=$$seed > $$log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep "^BENCH FAIL test $$test:" $$log | grep -q "$$message" && ! grep -q '^BENCH PASS' $$log; then \
			echo "unmended copy, $$test: failed, exit $$status"; grep -m 1 '^BENCH FAIL' $$log | cut -c1-200 | sed 's/^/    /'; \
		else \
			echo "unmended copy, $$test: not failed on '$$message', exit $$status, log $$log"; failed=1; \
		fi; \
		log=$(ECO_MEND_DIR)/mended_$$test.log; \
		$(call ECO_MEND_SIM,$(ECO_COPY)/rtl) +test=$$test +seed=$$seed > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
			echo "mended copy, $$test: BENCH PASS"; \
		else \
			grep -m 3 -E '^(BENCH|ERROR)' $$log | sed 's/^/    /'; echo "mended copy, $$test: not passed, exit $$status, log $$log"; failed=1; \
		fi; \
	done; \
	if $(MAKE) --no-print-directory unit-registers UNIT_RTL_DIR=$(ECO_MEND_DIR)/rtl UNIT_TB_DIR=$(ECO_COPY)/tb \
			UNITS_DIR=$(ECO_MEND_DIR)/unit UNIT_SEEDS=1 > $(ECO_MEND_DIR)/unit.log 2>&1; then \
		echo "unmended copy, unit bench: passed, log $(ECO_MEND_DIR)/unit.log"; failed=1; \
	else \
		log=$(ECO_MEND_DIR)/unit/registers/seed_1.log; \
		for message in "drop_seen after a withdrawn read" "held read across a register reset" "config_valid high while cfg_rst_n is low"; do \
			count=$$(grep -c "$$message" $$log); \
			if [ "$$count" -gt 0 ]; then echo "unmended copy, unit bench seed 1: $$count errors '$$message'"; \
			else echo "unmended copy, unit bench seed 1: no error '$$message'"; failed=1; fi; \
		done; \
	fi; \
	exit $$failed

# the change: the patch's spares connected and only the changed nets routed, on M2 to M4, in
# a session of the router with every other net held; then the start DEF with those nets, the
# final report's database, netlist and parasitics, and the GDS
ECO_DIR := $(CURDIR)/build/eco
ECO_RESULTS := $(ECO_DIR)/results/asap7/$(LAYOUT_DESIGN)/base
ECO_LOGS := $(ECO_DIR)/logs/asap7/$(LAYOUT_DESIGN)/base
ECO_ROUTE := $(ECO_DIR)/route
ECO_TIMING := $(ECO_DIR)/timing
ECO_PATCH := $(CURDIR)/eco/patch_table_1_1_2.csv
ECO_LAYERS := M2-M4
ECO_THREADS := 8

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_CONFIG) \
	DESIGN_NICKNAME=$(LAYOUT_DESIGN) \
	FLOW_VARIANT=base \
	WORK_HOME=$(ECO_DIR) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(ECO_THREADS) \
	SYNTH_NETLIST_FILES=$(BASE_RESULTS)/1_2_yosys.v \
	SDC_FILE=$(LAYOUT_SDC) \
	DONT_USE_CELLS="$$(tr '\n' ' ' < $(LAYOUT_DONT_USE))"

eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.v

$(ECO_ROUTE)/eco_scratch.def: $(BASE_CHECKED) $(CURDIR)/eco/route.tcl $(ECO_PATCH)
	rm -rf $(ECO_ROUTE)
	mkdir -p $(ECO_ROUTE)
	ECO_START_DB=$(BASE_RESULTS)/6_final.odb ECO_OUT=$(ECO_ROUTE) ECO_THREADS=$(ECO_THREADS) ECO_LAYERS=$(ECO_LAYERS) \
		ECO_PATCH=$(ECO_PATCH) $(LAYPNR) -exit -threads $(ECO_THREADS) $(CURDIR)/eco/route.tcl > $(ECO_ROUTE)/eco_route.log 2>&1 \
		|| { tail -20 $(ECO_ROUTE)/eco_route.log; exit 1; }
	grep -E '^ECO:' $(ECO_ROUTE)/eco_route.log
	grep DRT-0199 $(ECO_ROUTE)/eco_route.log | tail -1
	@if [ -s $(ECO_ROUTE)/eco_route_drc.rpt ]; then echo "the changed nets route with violations"; exit 1; fi

$(ECO_DIR)/eco.def: $(ECO_ROUTE)/eco_scratch.def $(CURDIR)/eco/splice.py
	python3 $(CURDIR)/eco/splice.py $(BASE_RESULTS)/6_final.def $< --changed $(ECO_ROUTE)/eco_changed_nets.txt \
		--out $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/eco.def $(CURDIR)/eco/load.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/load.tcl RUN_LOG_NAME_STEM=6_0_eco_load ECO_DEF=$<
	test -f $@

# a make that treats build/eco as its layout folder has the flow's own rules for these files
ifneq ($(abspath $(LAYOUT_DIR)),$(ECO_DIR))
$(ECO_LOGS)/6_report.log: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_LOGS)/6_report.log
	$(ECO_ORFS) do-gds

$(ECO_DIR)/final.def: $(ECO_LOGS)/6_report.log
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_DIR)/final.v: $(ECO_LOGS)/6_report.log
	cp $(ECO_RESULTS)/6_final.v $@

$(ECO_DIR)/final.gds: $(ECO_RESULTS)/6_final.gds
	cp $< $@
endif

# slack through every spare of the change at SS and FF in both modes, one session each; the
# table must fail once when held to a setup target that no path meets
eco-timing: $(ECO_TIMING)/timing.csv

ECO_TIMING_TABLES = $(addprefix $(ECO_TIMING)/,func_slow.csv shift_slow.csv func_fast.csv shift_fast.csv)

eco_timing_session = $(ECO_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/eco/timing.tcl \
	RUN_LOG_NAME_STEM=eco_timing_$(1)_$(2) CORNERS=$(2) ECO_MODE=$(1) ECO_SDC=$(CURDIR)/constraints/$(1).sdc \
	ECO_PATCH=$(ECO_PATCH) ECO_TABLE=$(ECO_TIMING)/$(1)_$(2).csv ECO_REPORT=$(ECO_TIMING)/$(1)_$(2).txt \
	> $(ECO_TIMING)/$(1)_$(2).log 2>&1

$(ECO_TIMING)/timing.csv: $(ECO_LOGS)/6_report.log $(CURDIR)/eco/timing.tcl $(CURDIR)/eco/timing_table.py \
		$(CURDIR)/constraints/shift.sdc
	rm -rf $(ECO_TIMING)
	mkdir -p $(ECO_TIMING)
	for corner in slow fast; do \
		( $(call eco_timing_session,func,$$corner) && $(call eco_timing_session,shift,$$corner) ) & \
	done; wait
	for run in func_slow shift_slow func_fast shift_fast; do \
		test -s $(ECO_TIMING)/$$run.csv || { tail -5 $(ECO_TIMING)/$$run.log; exit 1; }; \
		head -1 $(ECO_TIMING)/$$run.txt; done
	! python3 $(CURDIR)/eco/timing_table.py $(ECO_TIMING_TABLES) --setup-ps 1000 --out $(ECO_TIMING)/damaged.table \
		> $(ECO_TIMING)/damaged.log
	grep -q 'ECO TIMING FAIL' $(ECO_TIMING)/damaged.log
	python3 $(CURDIR)/eco/timing_table.py $(ECO_TIMING_TABLES) --out $@

# the changed netlist against the synthesis of 1.1.2's RTL, which the sign-off command proves
# equal to that RTL; the synthesized netlist is taken as built, never remade from the frozen RTL
eco-equivalence: $(ECO_DIR)/final.v $(ECO_SYNTH)
	$(MAKE) --no-print-directory -o $(ECO_SYNTH) eqcheck-later SYNTH_DIR=$(ECO_SYNTH_DIR) \
		EQ_LATER=$(ECO_DIR)/final.v EQ_LATER_NAME=eco

# the changed layout's abstract and pin order against the frozen design's, written the same
# way from its own database; the abstract is compared pin by pin, because the supply pins come
# out in another order from a database read from DEF
BASE_VIEWS = $(BASE_DIR)/views

eco-views-diff: $(ECO_DIR)/views/$(LAYOUT_DESIGN).lef $(ECO_DIR)/views/$(LAYOUT_DESIGN)_pins.csv
	$(MAKE) --no-print-directory LAYOUT_DIR=$(BASE_DIR) $(BASE_VIEWS)/$(LAYOUT_DESIGN).lef \
		$(BASE_VIEWS)/$(LAYOUT_DESIGN)_pins.csv
	sed '0,/RECT  /s/RECT  \([0-9]*\)\./RECT  1\1./' $(ECO_DIR)/views/$(LAYOUT_DESIGN).lef > $(ECO_DIR)/views/damaged.lef
	! python3 $(CURDIR)/eco/compare_abstract.py $(BASE_VIEWS)/$(LAYOUT_DESIGN).lef $(ECO_DIR)/views/damaged.lef
	rm $(ECO_DIR)/views/damaged.lef
	python3 $(CURDIR)/eco/compare_abstract.py $(BASE_VIEWS)/$(LAYOUT_DESIGN).lef $(ECO_DIR)/views/$(LAYOUT_DESIGN).lef
	diff $(BASE_VIEWS)/$(LAYOUT_DESIGN)_pins.csv $(ECO_DIR)/views/$(LAYOUT_DESIGN)_pins.csv
	@echo "eco-views-diff: abstract and pin order as in release 1.1"

# the change's wires over the register block, drawn by OpenROAD from the changed DEF
eco-image: $(CURDIR)/doc/eco_1_1_2.png

$(CURDIR)/doc/eco_1_1_2.png: $(ECO_DIR)/final.def $(CURDIR)/eco/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ECO_ORFS) run OPENROAD_EXE=$(shell command -v $(LAYOUT_OPENROAD)) \
		RUN_SCRIPT=$(CURDIR)/eco/picture.tcl RUN_LOG_NAME_STEM=eco_picture PICTURE=$@ \
		PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_NETS=$(ECO_ROUTE)/eco_changed_nets.txt \
		PICTURE_AREA="8 140 53 177" PICTURE_WIDTH=1100

# the masks of 1.1.2 against their first build: the frozen DEF, the changed DEF and the changed
# GDS with its dates cleared; first on a copy of the GDS whose library name was changed
ECO_DIGESTS := $(CURDIR)/eco/release_1_1_2.sha256
ECO_DIGEST_DIR := $(ECO_DIR)/digests

eco_digests = python3 $(CURDIR)/eco/digests.py --frozen-def $(BASE_DIR)/final.def --changed-def $(ECO_DIR)/final.def \
	--expected $(ECO_DIGESTS) --changed-gds

eco-digests: $(BASE_DIR)/final.def $(ECO_DIR)/final.def $(ECO_DIR)/final.gds
	mkdir -p $(ECO_DIGEST_DIR)
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[38] ^= 1; \
		open(sys.argv[2], "wb").write(data)' $(ECO_DIR)/final.gds $(ECO_DIGEST_DIR)/damaged.gds
	! $(eco_digests) $(ECO_DIGEST_DIR)/damaged.gds > $(ECO_DIGEST_DIR)/damaged.log
	grep -q '^MISS changed.gds' $(ECO_DIGEST_DIR)/damaged.log
	sed 's/^/    damaged GDS: /' $(ECO_DIGEST_DIR)/damaged.log | grep -E 'MISS|DIGESTS'
	rm $(ECO_DIGEST_DIR)/damaged.gds
	$(eco_digests) $(ECO_DIR)/final.gds
