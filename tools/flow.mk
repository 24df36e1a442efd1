# layout stages: OpenROAD-flow-scripts driven by laypnr, from the synthesized netlist
# through global and detailed placement, then one global route, the floorplan check
# and a picture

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

LAYOUT_FLOOR_SCRIPTS = $(addprefix $(CURDIR)/flow/,plan.tcl outline.tcl scan_swap.tcl macros.tcl \
	tapcell.tcl pdn.tcl layer_rc.tcl) $(LAYOUT_CONFIG)
LAYOUT_PLACE_SCRIPTS = $(addprefix $(CURDIR)/flow/,pins.tcl scan_stitch.tcl place_netlist.tcl)

.PHONY: layout-synth layout-floorplan layout-place layout-route layout-check layout-picture layout

layout: layout-place layout-route layout-check layout-picture

layout-synth: $(LAYOUT_RESULTS)/1_synth.odb
layout-floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
layout-place: $(LAYOUT_RESULTS)/3_place.odb
layout-route: $(LAYOUT_RESULTS)/5_1_grt.odb
layout-picture: $(LAYOUT_DIR)/$(LAYOUT_DESIGN)_$(LAYOUT_VARIANT).png

# the netlist and SDC stand in for the flow's own synthesis
$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_DONT_USE) $(LAYOUT_CONFIG)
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
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/3_place.odb $(CURDIR)/flow/global_route.tcl
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_global_route

layout-check: $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

$(LAYOUT_DIR)/$(LAYOUT_DESIGN)_$(LAYOUT_VARIANT).png: $(LAYOUT_RESULTS)/5_1_grt.odb $(CURDIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ORFS) run OPENROAD_EXE=$(shell command -v $(LAYOUT_OPENROAD)) \
		RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture PICTURE=$@
