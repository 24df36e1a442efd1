# release 1.1.1: a metal-only change on the routed database of release 1.1; include after
# synth.mk and flow.mk, whose variables it reads

# release 1.1's base layers, rebuilt from its commit at the thread count of its release run;
# the DEF and the spare record must match the digests of 1.1's build
BASE_COMMIT := 6e56cbb3b677a1ea9d6b3eb3e8bf643b5ee53e87
BASE_THREADS := 8
BASE_DIR := $(CURDIR)/build/base
BASE_SOURCE := $(BASE_DIR)/src
BASE_RESULTS := $(BASE_SOURCE)/build/layout/results/asap7/$(LAYOUT_DESIGN)/base
BASE_DONT_USE := $(BASE_SOURCE)/build/synth/cells/dont_use.txt

.PHONY: base eco eco-timing eco-equivalence eco-views-diff eco-image

base: $(BASE_DIR)/final.def

$(BASE_DIR)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE_SOURCE)/Makefile: $(BASE_DIR)/commit.txt
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)
	git -C $(CURDIR) archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	touch $@

# the base's own make, with none of this make's command-line settings
$(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.def $(BASE_RESULTS)/spares.csv &: $(BASE_SOURCE)/Makefile
	MAKEFLAGS= MAKEOVERRIDES= $(MAKE) -C $(BASE_SOURCE) layout-final LAYOUT_THREADS=$(BASE_THREADS)
	cd $(BASE_RESULTS) && sha256sum --check --strict $(CURDIR)/flow/base_1_1.sha256

$(BASE_DIR)/final.def: $(BASE_RESULTS)/6_final.def
	cp $< $@

# the change: the patch's spares connected and only the changed nets routed, on M2 to M4, in
# a session of the router with every other net held; then the start DEF with those nets, the
# final report's database, netlist and parasitics, and the GDS
ECO_DIR := $(CURDIR)/build/eco
ECO_RESULTS := $(ECO_DIR)/results/asap7/$(LAYOUT_DESIGN)/base
ECO_LOGS := $(ECO_DIR)/logs/asap7/$(LAYOUT_DESIGN)/base
ECO_ROUTE := $(ECO_DIR)/route
ECO_TIMING := $(ECO_DIR)/timing
ECO_PATCH := $(CURDIR)/flow/eco_1_1_1.csv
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
	DONT_USE_CELLS="$$(tr '\n' ' ' < $(BASE_DONT_USE))"

eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.v

$(ECO_ROUTE)/eco_scratch.def: $(BASE_RESULTS)/6_final.odb $(CURDIR)/flow/eco_route.tcl $(ECO_PATCH)
	rm -rf $(ECO_ROUTE)
	mkdir -p $(ECO_ROUTE)
	ECO_START_DB=$< ECO_OUT=$(ECO_ROUTE) ECO_THREADS=$(ECO_THREADS) ECO_LAYERS=$(ECO_LAYERS) ECO_PATCH=$(ECO_PATCH) \
		$(LAYPNR) -exit -threads $(ECO_THREADS) $(CURDIR)/flow/eco_route.tcl > $(ECO_ROUTE)/eco_route.log 2>&1 \
		|| { tail -20 $(ECO_ROUTE)/eco_route.log; exit 1; }
	grep -E '^ECO:' $(ECO_ROUTE)/eco_route.log
	grep DRT-0199 $(ECO_ROUTE)/eco_route.log | tail -1
	@if [ -s $(ECO_ROUTE)/eco_route_drc.rpt ]; then echo "the changed nets route with violations"; exit 1; fi

$(ECO_DIR)/eco.def: $(ECO_ROUTE)/eco_scratch.def $(CURDIR)/flow/eco_splice.py
	python3 $(CURDIR)/flow/eco_splice.py $(BASE_RESULTS)/6_final.def $< --changed $(ECO_ROUTE)/eco_changed_nets.txt \
		--out $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/eco.def $(CURDIR)/flow/eco_load.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_load.tcl RUN_LOG_NAME_STEM=6_0_eco_load ECO_DEF=$<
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

eco_timing_session = $(ECO_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl \
	RUN_LOG_NAME_STEM=eco_timing_$(1)_$(2) CORNERS=$(2) ECO_MODE=$(1) ECO_SDC=$(CURDIR)/constraints/$(1).sdc \
	ECO_PATCH=$(ECO_PATCH) ECO_TABLE=$(ECO_TIMING)/$(1)_$(2).csv ECO_REPORT=$(ECO_TIMING)/$(1)_$(2).txt \
	> $(ECO_TIMING)/$(1)_$(2).log 2>&1

$(ECO_TIMING)/timing.csv: $(ECO_LOGS)/6_report.log $(CURDIR)/flow/eco_timing.tcl $(CURDIR)/flow/eco_timing_table.py \
		$(CURDIR)/constraints/shift.sdc
	rm -rf $(ECO_TIMING)
	mkdir -p $(ECO_TIMING)
	for corner in slow fast; do \
		( $(call eco_timing_session,func,$$corner) && $(call eco_timing_session,shift,$$corner) ) & \
	done; wait
	for run in func_slow shift_slow func_fast shift_fast; do \
		test -s $(ECO_TIMING)/$$run.csv || { tail -5 $(ECO_TIMING)/$$run.log; exit 1; }; \
		head -1 $(ECO_TIMING)/$$run.txt; done
	! python3 $(CURDIR)/flow/eco_timing_table.py $(ECO_TIMING_TABLES) --setup-ps 1000 --out $(ECO_TIMING)/damaged.table \
		> $(ECO_TIMING)/damaged.log
	grep -q 'ECO TIMING FAIL' $(ECO_TIMING)/damaged.log
	python3 $(CURDIR)/flow/eco_timing_table.py $(ECO_TIMING_TABLES) --out $@

# the changed netlist against the synthesis of the new RTL
eco-equivalence: $(ECO_DIR)/final.v
	$(MAKE) --no-print-directory eqcheck-later EQ_LATER=$(ECO_DIR)/final.v EQ_LATER_NAME=eco

# the changed layout's abstract and pin order against release 1.1's, written the same way
# from 1.1's own database by its own make, which names its files by their real paths; the
# abstract is compared pin by pin, because the supply pins come out in another order from a
# database read from DEF
BASE_VIEWS = $(realpath $(BASE_SOURCE))/build/layout/views

eco-views-diff: $(ECO_DIR)/views/$(LAYOUT_DESIGN).lef $(ECO_DIR)/views/$(LAYOUT_DESIGN)_pins.csv
	MAKEFLAGS= MAKEOVERRIDES= $(MAKE) -C $(BASE_SOURCE) $(BASE_VIEWS)/$(LAYOUT_DESIGN).lef \
		$(BASE_VIEWS)/$(LAYOUT_DESIGN)_pins.csv LAYOUT_THREADS=$(BASE_THREADS)
	sed '0,/RECT  /s/RECT  \([0-9]*\)\./RECT  1\1./' $(ECO_DIR)/views/$(LAYOUT_DESIGN).lef > $(ECO_DIR)/views/damaged.lef
	! python3 $(CURDIR)/flow/compare_abstract.py $(BASE_VIEWS)/$(LAYOUT_DESIGN).lef $(ECO_DIR)/views/damaged.lef
	rm $(ECO_DIR)/views/damaged.lef
	python3 $(CURDIR)/flow/compare_abstract.py $(BASE_VIEWS)/$(LAYOUT_DESIGN).lef $(ECO_DIR)/views/$(LAYOUT_DESIGN).lef
	diff $(BASE_VIEWS)/$(LAYOUT_DESIGN)_pins.csv $(ECO_DIR)/views/$(LAYOUT_DESIGN)_pins.csv
	@echo "eco-views-diff: abstract and pin order as in release 1.1"

# the change's wires over the register block, drawn by OpenROAD from the changed DEF
eco-image: $(CURDIR)/doc/eco_1_1_1.png

$(CURDIR)/doc/eco_1_1_1.png: $(ECO_DIR)/final.def $(CURDIR)/flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen $(ECO_ORFS) run OPENROAD_EXE=$(shell command -v $(LAYOUT_OPENROAD)) \
		RUN_SCRIPT=$(CURDIR)/flow/eco_picture.tcl RUN_LOG_NAME_STEM=eco_picture PICTURE=$@ \
		PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_NETS=$(ECO_ROUTE)/eco_changed_nets.txt \
		PICTURE_AREA="9 153 26 176" PICTURE_WIDTH=900
