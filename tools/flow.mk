# layout stages: OpenROAD-flow-scripts driven by laypnr, from the synthesized netlist
# through placement, clock tree, routing and the final database, with hand-off views

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_OPENROAD ?= openroad
LAYOUT_THREADS ?= 8

LAYOUT_DIR ?= $(CURDIR)/build/layout
LAYOUT_DESIGN ?= fec_decoder
LAYOUT_VARIANT ?= base
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/$(LAYOUT_DESIGN)/$(LAYOUT_VARIANT)
LAYOUT_LOGS = $(LAYOUT_DIR)/logs/asap7/$(LAYOUT_DESIGN)/$(LAYOUT_VARIANT)
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports/asap7/$(LAYOUT_DESIGN)/$(LAYOUT_VARIANT)

LAYOUT_NETLIST ?= $(CURDIR)/build/synth/fec_decoder.v
LAYOUT_SDC ?= $(CURDIR)/constraints/func.sdc
LAYOUT_SHIFT_SDC ?= $(CURDIR)/constraints/shift.sdc
LAYOUT_DONT_USE ?= $(CURDIR)/build/synth/cells/dont_use.txt
LAYOUT_CONFIG ?= $(CURDIR)/flow/config.mk

# the platform sets DONT_USE_CELLS itself, so the approved list goes on the command line
LAYOUT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_CONFIG) \
	DESIGN_NICKNAME=$(LAYOUT_DESIGN) \
	FLOW_VARIANT=$(LAYOUT_VARIANT) \
	WORK_HOME=$(LAYOUT_DIR) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
	SDC_FILE=$(LAYOUT_SDC) \
	DONT_USE_CELLS="$$(tr '\n' ' ' < $(LAYOUT_DONT_USE))"

# the floorplan and placement follow config.mk up to its first back-end section
LAYOUT_PLACE_CONFIG = $(LAYOUT_DIR)/place_config.sha256
LAYOUT_FLOOR_SCRIPTS = $(addprefix $(CURDIR)/flow/,plan.tcl outline.tcl scan_swap.tcl macros.tcl \
	tapcell.tcl pdn.tcl layer_rc.tcl) $(LAYOUT_PLACE_CONFIG)
LAYOUT_PLACE_SCRIPTS = $(addprefix $(CURDIR)/flow/,pins.tcl after_global_place.tcl scan_stitch.tcl spares.tcl \
	spare_plan.py place_netlist.tcl)

.PHONY: layout-synth layout-floorplan layout-place layout-route layout-check layout-picture layout

layout: layout-place layout-route layout-check layout-picture

$(LAYOUT_PLACE_CONFIG): FORCE
	@mkdir -p $(@D)
	@sed '/^# clock tree/,$$d' $(LAYOUT_CONFIG) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

layout-synth: $(LAYOUT_RESULTS)/1_synth.odb
layout-floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
layout-place: $(LAYOUT_RESULTS)/3_place.odb
layout-route: $(LAYOUT_RESULTS)/3_6_global_route.odb
layout-picture: $(LAYOUT_DIR)/$(LAYOUT_DESIGN)_$(LAYOUT_VARIANT).png

# the netlist and SDC stand in for the flow's own synthesis
$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_DONT_USE) $(LAYOUT_PLACE_CONFIG)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_ORFS) do-1_synth

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_FLOOR_SCRIPTS)
	$(LAYOUT_ORFS) do-floorplan

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_PLACE_SCRIPTS)
	$(LAYOUT_ORFS) do-place

# written beside the detailed placement
$(LAYOUT_RESULTS)/3_place.v $(LAYOUT_RESULTS)/3_place.def: $(LAYOUT_RESULTS)/3_place.odb
	test -f $@

# one global route of the placement, with congestion, lane density and slow-corner paths
$(LAYOUT_RESULTS)/3_6_global_route.odb: $(LAYOUT_RESULTS)/3_place.odb $(CURDIR)/flow/global_route.tcl
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=3_6_global_route

layout-check: $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

$(LAYOUT_DIR)/$(LAYOUT_DESIGN)_$(LAYOUT_VARIANT).png: $(LAYOUT_RESULTS)/3_6_global_route.odb $(CURDIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ORFS) run OPENROAD_EXE=$(shell command -v $(LAYOUT_OPENROAD)) \
		RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture PICTURE=$@ \
		PICTURE_DEF=$(LAYOUT_RESULTS)/3_6_global_route.def PICTURE_WIDTH=2400

# clock tree, with repair at both corners once the SDC is read against the built tree
LAYOUT_CTS_SCRIPTS = $(addprefix $(CURDIR)/flow/,cts_pre.tcl cts_post.tcl scan_reorder.tcl clock_report.tcl) $(LAYOUT_CONFIG)

.PHONY: layout-cts

layout-cts: $(LAYOUT_RESULTS)/4_cts.odb

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_CTS_SCRIPTS)
	$(LAYOUT_ORFS) do-cts

# global route with repair at both corners, detailed route and filler cells
.PHONY: layout-grt layout-detail layout-eco layout-final layout-views layout-image layout-units-image \
	layout-timing

layout-grt: $(LAYOUT_RESULTS)/5_1_grt.odb
layout-detail: $(LAYOUT_RESULTS)/5_3_fillcell.odb

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb
	$(LAYOUT_ORFS) do-5_1_grt

$(LAYOUT_RESULTS)/5_3_fillcell.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(LAYOUT_ORFS) do-5_2_route do-5_3_fillcell

# hold and setup repair on extracted wires, with the touched nets routed again
layout-eco: $(LAYOUT_RESULTS)/5_route.odb

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_3_fillcell.odb $(addprefix $(CURDIR)/flow/,eco.tcl clock_report.tcl)
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $@

# final database, DEF, netlist, SPEF and GDS, copied to build/layout/final.*
layout-final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v

$(LAYOUT_LOGS)/6_report.log: $(LAYOUT_RESULTS)/5_route.odb
	$(LAYOUT_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_LOGS)/6_report.log
	$(LAYOUT_ORFS) do-gds

$(LAYOUT_DIR)/final.def: $(LAYOUT_LOGS)/6_report.log
	cp $(LAYOUT_RESULTS)/6_final.def $@

$(LAYOUT_DIR)/final.v: $(LAYOUT_LOGS)/6_report.log
	cp $(LAYOUT_RESULTS)/6_final.v $@

$(LAYOUT_DIR)/final.gds: $(LAYOUT_RESULTS)/6_final.gds
	cp $< $@

# hand-off views from the final database:
# GDS, abstract, netlist with supplies, timing model of each mode and corner (one corner a
# session), SPEF and clock arrival of each corner, integration SDC of each mode and corner, and
# the pin order
LAYOUT_FINAL_DB = $(LAYOUT_RESULTS)/6_final.odb
LAYOUT_VIEWS = $(LAYOUT_DIR)/views
LAYOUT_VIEW = $(LAYOUT_VIEWS)/$(LAYOUT_DESIGN)
LAYOUT_VIEW_FILES = $(addprefix $(LAYOUT_VIEW),.gds .lef .v _slow.lib _fast.lib _shift_slow.lib _shift_fast.lib \
	_slow.spef _fast.spef _slow.arrival _fast.arrival _func_slow.sdc _func_fast.sdc _shift_slow.sdc _shift_fast.sdc \
	_pins.csv)

# releases up to 1.0.1 wrote one integration SDC a mode for both corners, which must not be
# handed off beside these
layout-views: $(LAYOUT_VIEW_FILES)
	rm -f $(LAYOUT_VIEW)_func.sdc $(LAYOUT_VIEW)_shift.sdc

$(LAYOUT_FINAL_DB): $(LAYOUT_LOGS)/6_report.log
	test -f $@

# a build may refine each model after its session: LAYOUT_MODEL_POST is then a command called
# with the mode and the corner (empty, the default, leaves the model as written)
LAYOUT_MODEL_POST ?=

$(LAYOUT_VIEW)_%.lib $(LAYOUT_VIEW)_%.spef $(LAYOUT_VIEW)_%.arrival: $(LAYOUT_FINAL_DB) $(CURDIR)/flow/views.tcl
	mkdir -p $(LAYOUT_VIEWS)
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$* \
		CORNERS=$* VIEWS_DIR=$(LAYOUT_VIEWS) VIEWS_MODE=func
	test -f $(LAYOUT_VIEW)_$*.lib && test -f $(LAYOUT_VIEW)_$*.spef && test -f $(LAYOUT_VIEW)_$*.arrival
	$(if $(LAYOUT_MODEL_POST),$(call LAYOUT_MODEL_POST,func,$*) || { rm -f $(LAYOUT_VIEW)_$*.lib; exit 1; })

# scan shift models, on the parasitics that the functional session of the corner wrote
$(LAYOUT_VIEW)_shift_%.lib: $(LAYOUT_VIEW)_%.spef $(LAYOUT_FINAL_DB) $(CURDIR)/flow/views.tcl \
		$(LAYOUT_SHIFT_SDC)
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_shift_$* \
		CORNERS=$* VIEWS_DIR=$(LAYOUT_VIEWS) VIEWS_MODE=shift VIEWS_SDC=$(LAYOUT_SHIFT_SDC)
	test -f $@
	$(if $(LAYOUT_MODEL_POST),$(call LAYOUT_MODEL_POST,shift,$*) || { rm -f $@; exit 1; })

$(LAYOUT_VIEW).v: $(LAYOUT_VIEW)_slow.lib
	test -f $@

# the abstract, cut open at each signal pin and over the supply pins
LAYOUT_OBJECTS = $(LAYOUT_DIR)/objects/asap7/$(LAYOUT_DESIGN)/$(LAYOUT_VARIANT)
LAYOUT_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(LAYOUT_OBJECTS)/$(LAYOUT_DESIGN)_bloated.lef: $(LAYOUT_VIEW)_slow.lib
	test -f $@

$(LAYOUT_VIEW).lef: $(LAYOUT_OBJECTS)/$(LAYOUT_DESIGN)_bloated.lef $(CURDIR)/flow/abstract_lef.py
	python3 $(CURDIR)/flow/abstract_lef.py $< --tech $(LAYOUT_TECH_LEF) --design $(LAYOUT_DESIGN) --out $@

$(LAYOUT_VIEW).gds: $(LAYOUT_FINAL_DB)
	mkdir -p $(LAYOUT_VIEWS)
	cp $(LAYOUT_RESULTS)/6_final.gds $@

$(LAYOUT_VIEW)_pins.csv: $(LAYOUT_FINAL_DB) $(CURDIR)/flow/pin_order.py
	mkdir -p $(LAYOUT_VIEWS)
	python3 $(CURDIR)/flow/pin_order.py $(LAYOUT_RESULTS)/6_final.def --out $@

# integration SDC of each mode and corner, with the budgets counted from the clock port at that corner
$(LAYOUT_VIEW)_func_%.sdc: $(LAYOUT_SDC) $(LAYOUT_VIEW)_%.arrival $(CURDIR)/flow/integration_sdc.py
	python3 $(CURDIR)/flow/integration_sdc.py $< --arrival $(word 2,$^) --corner $* --out $@

$(LAYOUT_VIEW)_shift_%.sdc: $(LAYOUT_SHIFT_SDC) $(LAYOUT_VIEW)_%.arrival $(CURDIR)/flow/integration_sdc.py
	python3 $(CURDIR)/flow/integration_sdc.py $< --arrival $(word 2,$^) --corner $* --out $@

# picture of the final layout, drawn by OpenROAD from the DEF
LAYOUT_IMAGE ?= $(CURDIR)/doc/layout.png
LAYOUT_UNITS_IMAGE ?= $(CURDIR)/doc/layout_units.png

layout-image: $(LAYOUT_IMAGE)

$(LAYOUT_IMAGE): $(LAYOUT_DIR)/final.def $(CURDIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ORFS) run OPENROAD_EXE=$(shell command -v $(LAYOUT_OPENROAD)) \
		RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_final PICTURE=$@ \
		PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_WIDTH=640

# placement of the final layout coloured by unit, drawn by KLayout's Python module
LAYOUT_UNITS_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeregfile_64x64.lef fakeregfile_128x64.lef)

layout-units-image: $(LAYOUT_UNITS_IMAGE)

$(LAYOUT_UNITS_IMAGE): $(LAYOUT_DIR)/final.def $(CURDIR)/flow/layout_units.py
	python3 $(CURDIR)/flow/layout_units.py $< --lef $(LAYOUT_UNITS_LEFS) --out $@ --width 1000

# sign-off's timing checks of the routed layout
layout-timing: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	signoff run signoff/fec_decoder.toml \
		--only slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics \
		--out build/signoff/layout-timing

# equivalence of the placed netlist with the RTL, scan held off: eqcheck proves the
# synthesized netlist equal to the RTL, then the placed one equal to the synthesized one

.PHONY: equivalence-place

equivalence-place: $(LAYOUT_RESULTS)/3_place.v
	$(MAKE) --no-print-directory eqcheck
	$(MAKE) --no-print-directory eqcheck-later EQ_LATER=$(LAYOUT_RESULTS)/3_place.v EQ_LATER_NAME=placed
