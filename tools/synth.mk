SYNTH_DIR ?= build/synth
CELLS_DIR ?= $(SYNTH_DIR)/cells
ASAP7_DIR ?= /opt/orfs/flow/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM
SYNTH_THREADS ?= 8
TOOL_THREADS ?= 2

SYNTH_RTL := $(sort $(wildcard rtl/*.v))
SYNTH_NETLIST := $(SYNTH_DIR)/fec_decoder.v
SYNTH_MACRO_LIBS := $(ASAP7_LIB)/fakeregfile_64x64.lib $(ASAP7_LIB)/fakeregfile_128x64.lib
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA,$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))) $(SYNTH_MACRO_LIBS)
CELL_LIBS := $(foreach family,AO OA SIMPLE INVBUF SEQ,$(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(family)_$(vt)_$(corner)_nldm_*.lib*))))
CELL_LEFS := $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: cells synth check-cells eqcheck eqcheck-later FORCE

# a stamp changes only when the listed files change, so that dates alone never start a run
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# approved cell list
cells: $(CELLS_DIR)/approved.txt

$(CELLS_DIR)/inputs.sha256: FORCE
	$(call content_stamp,flow/cell_list.py $(CELL_LIBS) $(SYNTH_MACRO_LIBS) $(CELL_LEFS))

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt $(CELLS_DIR)/physical.txt &: $(CELLS_DIR)/inputs.sha256
	python3 flow/cell_list.py --liberty tests/cases/cells/sample.lib --out $(CELLS_DIR)/sample > $(CELLS_DIR)/sample.log
	diff $(CELLS_DIR)/sample/approved.txt tests/cases/cells/sample.approved.txt
	python3 flow/cell_list.py --lib-dir $(ASAP7_LIB) --macro-lib $(SYNTH_MACRO_LIBS) --lef $(CELL_LEFS) \
		--jobs $(TOOL_THREADS) --out $(CELLS_DIR)

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE | $(CELLS_DIR)/dont_use.txt
	$(call content_stamp,$(SYNTH_RTL) constraints/func.sdc tools/synth.tcl $(CELLS_DIR)/dont_use.txt $(SYNTH_LIBS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(ASAP7_LIB) $(CELLS_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04|PROOF-001|ERROR' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.tsv

# approved cells and SLVT share of a netlist
CHECK_NETLIST ?= $(SYNTH_NETLIST)
CHECK_FLAGS = --approved $(CELLS_DIR)/approved.txt --physical $(CELLS_DIR)/physical.txt

check-cells: $(CELLS_DIR)/approved.txt
	python3 flow/check_cells.py tests/cases/cells/good_netlist.v $(CHECK_FLAGS) > $(CELLS_DIR)/good.log
	! python3 flow/check_cells.py tests/cases/cells/bad_netlist.v $(CHECK_FLAGS) > $(CELLS_DIR)/bad.log
	! python3 flow/check_cells.py tests/cases/cells/slvt_netlist.v $(CHECK_FLAGS) > $(CELLS_DIR)/slvt.log
	mkdir -p $(SYNTH_DIR)/check
	python3 flow/check_cells.py $(CHECK_NETLIST) $(CHECK_FLAGS) --report $(SYNTH_DIR)/check/$(notdir $(CHECK_NETLIST)).tsv

# equivalence of a netlist with the RTL
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_GOLDEN_X ?=
EQ_BUDGET ?= 3600
EQ_REFERENCE := $(SYNTH_DIR)/reference/reference.v
EQ_RUN := $(SYNTH_DIR)/eqcheck/$(EQ_NAME)
comma := ,

$(SYNTH_DIR)/reference/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_RTL) $(SYNTH_LIBS))

$(EQ_REFERENCE): $(SYNTH_DIR)/reference/inputs.sha256
	gatesyn ref --top fec_decoder $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out --threads $(TOOL_THREADS) \
		-o $@ --findings $@.findings $(SYNTH_RTL) > $(@D)/reference.log 2>&1 || { cat $(@D)/reference.log; exit 1; }
	grep -E '^(x|undriven|full_case|parallel_case|latch|async|z) ' $@.findings || true

eqcheck: $(EQ_REFERENCE) $(EQ_NETLIST)
	rm -rf $(EQ_RUN)
	mkdir -p $(EQ_RUN)/in
	cp $(EQ_REFERENCE) $(EQ_REFERENCE).boxes $(EQ_RUN)/in/
	python3 tools/eqcheck/remove_ports.py $(EQ_NETLIST) $(EQ_RUN)/in/netlist.v --top fec_decoder --port scan_out
	# where the reference holds an x (a read past an array's end), the netlist may hold any value there
	golden_x=$(EQ_GOLDEN_X); \
	if [ -z "$$golden_x" ]; then \
		golden_x=free; \
		if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_REFERENCE).findings; then golden_x=dont_care; fi; \
	fi; \
	echo "golden_x: $$golden_x"; \
	sed -e "s|@LIBERTY@|$(subst $() ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))|" \
		-e "s|@HINTS@|$(if $(EQ_HINTS),'$(realpath $(EQ_HINTS))')|" -e "s|@GOLDEN_X@|$$golden_x|" \
		-e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" tools/eqcheck/job.yaml.in > $(EQ_RUN)/job.yaml
	cd $$(realpath $(EQ_RUN)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep -h 'Verdict' run.log; echo "eqcheck exit $$status"; exit $$status

# equivalence of a later netlist with the synthesized one, which eqcheck proves equal to the RTL
EQ_LATER ?=
EQ_LATER_NAME ?= placed
EQ_LATER_RUN := $(SYNTH_DIR)/eqcheck/$(EQ_LATER_NAME)-vs-synth

eqcheck-later: $(SYNTH_NETLIST)
	test -n "$(EQ_LATER)" && test -f "$(EQ_LATER)"
	rm -rf $(EQ_LATER_RUN)
	mkdir -p $(EQ_LATER_RUN)/in
	python3 tools/eqcheck/remove_ports.py $(SYNTH_NETLIST) $(EQ_LATER_RUN)/in/golden.v --top fec_decoder --port scan_out
	python3 tools/eqcheck/remove_ports.py $(EQ_LATER) $(EQ_LATER_RUN)/in/candidate.v --top fec_decoder --port scan_out
	# the lockup latches of the scan chains have no partner, so registers are matched freely
	sed -e "s|@LIBERTY@|$(subst $() ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))|" \
		-e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" tools/eqcheck/netlists.yaml.in > $(EQ_LATER_RUN)/job.yaml
	cd $$(realpath $(EQ_LATER_RUN)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep -h 'Verdict' run.log; echo "eqcheck exit $$status"; exit $$status

