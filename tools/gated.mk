# the gated die signed off at the product's 1.0 GHz limits (release 1.4 for the die of release
# 1.3, release 1.5 for the die with the register block's mend), with hand-off views of its own at
# 1.0 GHz; include after fast.mk, whose variables it reads

GATED_DIR := build/gated
GATED_PERIOD_NS := 1.0
GATED_DESIGN := $(GATED_DIR)/design.json
GATED_SIGNOFF_CONFIG := signoff/fec_decoder_gated.toml
GATED_SIGNOFF_OUT := $(SIGNOFF_OUT)/gated

# the grade's copy, described at 1.0 ns with the frozen constraints
.PHONY: gated-design gated-bench gated-early-place

gated-design: $(GATED_DESIGN)

$(GATED_DESIGN): $(FAST_DESIGN) FORCE
	mkdir -p $(GATED_DIR)
	python3 fast/design.py design.json --copy $(FAST_COPY) --period-ns $(GATED_PERIOD_NS) \
		--sdc constraints/func.sdc --config $(FAST_CONFIG_MK) --out $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

gated-bench: $(GATED_DESIGN)
	signoff run $(GATED_SIGNOFF_CONFIG) --only lock,design,bench --out $(GATED_SIGNOFF_OUT)/bench

# sign-off's early checks of the frozen constraints on the grade's placement
gated-early-place: fast-place $(GATED_DESIGN)
	signoff run $(GATED_SIGNOFF_CONFIG) --early $(FAST_RESULTS)/3_place.def --out $(GATED_SIGNOFF_OUT)/early-place

# hand-off views of the die at 1.0 GHz, in a folder of their own: the grade's GDS, abstract,
# netlist, parasitics, clock arrivals, pin order and timing models, byte for byte, with
# integration SDCs written from the frozen constraints. The grade's functional models were
# timed under its 0.909 ns SDC, so the views check below must hold them true at 1.0 ns.
GATED_VIEWS := $(GATED_DIR)/views
GATED_VIEW := $(GATED_VIEWS)/$(LAYOUT_DESIGN)
GATED_COPIED := $(LAYOUT_DESIGN).gds $(LAYOUT_DESIGN).lef $(LAYOUT_DESIGN).v $(LAYOUT_DESIGN)_pins.csv \
	$(foreach corner,slow fast,$(addprefix $(LAYOUT_DESIGN)_,$(corner).spef $(corner).arrival $(corner).lib shift_$(corner).lib))
GATED_SDC_func := constraints/func.sdc
GATED_SDC_shift := constraints/shift.sdc
GATED_VIEW_FILES = $(addprefix $(GATED_VIEWS)/,$(GATED_COPIED)) \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(GATED_VIEW)_$(mode)_$(corner).sdc))

.PHONY: gated-views gated-views-check gated-trial gated-checks

gated-views: fast-final
	$(FAST_MAKE) layout-views
	rm -rf $(GATED_VIEWS) && mkdir -p $(GATED_VIEWS)
	cp $(addprefix $(FAST_DIR)/views/,$(GATED_COPIED)) $(GATED_VIEWS)/
	for mode in func shift; do for corner in slow fast; do \
		sdc=$(GATED_SDC_func); [ $$mode = shift ] && sdc=$(GATED_SDC_shift); \
		python3 flow/integration_sdc.py $$sdc --arrival $(GATED_VIEW)_$$corner.arrival --corner $$corner \
			--out $(GATED_VIEW)_$${mode}_$$corner.sdc || exit 1; done; done
	cd $(GATED_VIEWS) && sha256sum $(GATED_COPIED) > ../views_copied.sha256
	cd $(FAST_DIR)/views && sha256sum --check --strict --quiet $(CURDIR)/$(GATED_DIR)/views_copied.sha256
	@echo "gated-views: $(words $(GATED_COPIED)) files equal to the grade's, byte for byte"
	@grep -H create_clock $(GATED_VIEW)_*.sdc $(FAST_DIR)/views/$(LAYOUT_DESIGN)_*.sdc | sed 's|^$(CURDIR)/||'

# the views check with the block timed under the frozen constraints, and the integration trial
GATED_VIEWS_MAKE = $(FAST_MAKE) LAYOUT_VIEWS=$(CURDIR)/$(GATED_VIEWS) LAYOUT_SDC=$(CURDIR)/$(GATED_SDC_func) \
	LAYOUT_SHIFT_SDC=$(CURDIR)/$(GATED_SDC_shift) $(addprefix -o $(CURDIR)/,$(GATED_VIEW_FILES))

gated-views-check:
	$(GATED_VIEWS_MAKE) views-check

gated-trial:
	$(GATED_VIEWS_MAKE) integration-trial TRIAL_VIEWS=$(GATED_VIEWS) TRIAL_DIR=$(GATED_DIR)/trial

# the die's masks against release 1.5's first build: the DEF, and the GDS with its dates
# cleared; first a copy of the GDS with one byte of its library name changed must fail
GATED_DIGESTS := fast/die_1_5.sha256
GATED_DIGEST_DIR := $(GATED_DIR)/digests
gated_digests = python3 fast/die_digests.py --def $(FAST_DIR)/final.def --expected $(GATED_DIGESTS) --gds

.PHONY: gated-digests

gated-digests: fast-final
	mkdir -p $(GATED_DIGEST_DIR)
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[38] ^= 1; \
		open(sys.argv[2], "wb").write(data)' $(FAST_DIR)/final.gds $(GATED_DIGEST_DIR)/damaged.gds
	! $(gated_digests) $(GATED_DIGEST_DIR)/damaged.gds > $(GATED_DIGEST_DIR)/damaged.log
	grep -q '^MISS die.gds' $(GATED_DIGEST_DIR)/damaged.log
	sed 's/^/    damaged GDS: /' $(GATED_DIGEST_DIR)/damaged.log | grep -E 'MISS|DIGESTS'
	rm $(GATED_DIGEST_DIR)/damaged.gds
	$(gated_digests) $(FAST_DIR)/final.gds

# the own checks of the die at 1.0 GHz, after its sign-off run: its masks, the targets with the
# product's limits and this run's bench, the views, the views check and the integration trial.
# The netlist and the RTL copy are the grade's, so the grade's other own checks stand for both.
GATED_TARGETS = TARGETS_START_NETLIST=$(CURDIR)/$(FAST_SYNTH) TARGETS_LIMITS=signoff/fec_decoder.limits.toml \
	TARGETS_SOURCES=$(FAST_COPY) TARGETS_NETLIST=$(FAST_DIR)/final.v TARGETS_DEF=$(FAST_DIR)/final.def \
	TARGETS_REPORTS=$(GATED_SIGNOFF_OUT) CHECKS_DIR=$(GATED_DIR)/checks

gated-checks: fast-final
	status=0; \
	$(MAKE) --no-print-directory gated-digests || status=1; \
	$(FAST_MAKE) targets-check $(GATED_TARGETS) || status=1; \
	$(MAKE) --no-print-directory gated-views || status=1; \
	$(MAKE) --no-print-directory gated-views-check || status=1; \
	$(MAKE) --no-print-directory gated-trial || status=1; \
	exit $$status

# what the swap of release 1.1.2's die for the gated die changes for the SoC at 1.0 GHz: each
# port's timing in the models at the integration loads and slews, clock insertion, the scan
# chains and the spare cells; each script first on a damaged input, which must fail
GATED_SWAP_DIR := $(GATED_DIR)/swap
GATED_SWAP_CELLS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
swap_timing = python3 fast/swap_timing.py --old $(ECO_DIR)/views --old-name 1.1.2 --new-name gated \
	--slow-cells $(call GATED_SWAP_CELLS,SS) --fast-cells $(call GATED_SWAP_CELLS,FF) --threads 4 --jobs 2
swap_chains = python3 fast/scan_chains.py --cells $(CHECK_CELL_SUMMARY)
swap_spares = python3 fast/swap_spares.py --die 1.1.2 $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(BASE_RESULTS)/spares.csv \
	--patch-table $(ECO_PATCH)
GATED_SWAP_DAMAGED := $(GATED_SWAP_DIR)/damaged

.PHONY: gated-swap

gated-swap: $(CHECK_CELL_SUMMARY)
	rm -rf $(GATED_SWAP_DIR) && mkdir -p $(GATED_SWAP_DAMAGED)/views $(GATED_SWAP_DIR)/timing $(GATED_SWAP_DIR)/scan \
		$(GATED_SWAP_DIR)/spares
	test -f $(ECO_DIR)/views/$(LAYOUT_DESIGN)_slow.lib && test -f $(GATED_VIEW)_slow.lib

# damaged inputs: out_valid renamed in the die's slow model, chain 3 cut, one spare left out of the record
	ln -s $(abspath $(GATED_VIEWS))/* $(GATED_SWAP_DAMAGED)/views/
	rm $(GATED_SWAP_DAMAGED)/views/$(LAYOUT_DESIGN)_slow.lib
	sed 's/pin("out_valid")/pin("out_valix")/' $(GATED_VIEW)_slow.lib > $(GATED_SWAP_DAMAGED)/views/$(LAYOUT_DESIGN)_slow.lib
	! $(swap_timing) --new $(GATED_SWAP_DAMAGED)/views --out $(GATED_SWAP_DAMAGED)/timing > $(GATED_SWAP_DAMAGED)/timing.log 2>&1
	tail -n 1 $(GATED_SWAP_DAMAGED)/timing.log | sed 's/^/    damaged model: /'
	python3 tests/scan/break_chain.py $(FAST_DIR)/final.v --cells $(CHECK_CELL_SUMMARY) --damage cut --chain 3 \
		--out $(GATED_SWAP_DAMAGED)/final.v > $(GATED_SWAP_DAMAGED)/break.log
	! $(swap_chains) $(GATED_SWAP_DAMAGED)/final.v --names damaged > $(GATED_SWAP_DAMAGED)/scan.log 2>&1
	grep -m 1 '^MISS' $(GATED_SWAP_DAMAGED)/scan.log | sed 's/^/    damaged netlist: /'
	sed '$$d' $(FAST_RESULTS)/spares.csv > $(GATED_SWAP_DAMAGED)/spares.csv
	! $(swap_spares) --die gated $(FAST_DIR)/final.def $(FAST_DIR)/final.v $(GATED_SWAP_DAMAGED)/spares.csv \
		--out $(GATED_SWAP_DAMAGED) > $(GATED_SWAP_DAMAGED)/spares.log 2>&1
	grep -m 1 '^MISS' $(GATED_SWAP_DAMAGED)/spares.log | sed 's/^/    damaged record: /'
	rm -f $(GATED_SWAP_DAMAGED)/final.v

# the two dies
	$(swap_timing) --new $(GATED_VIEWS) --out $(GATED_SWAP_DIR)/timing > $(GATED_SWAP_DIR)/timing.log 2>&1 \
		|| { tail -n 20 $(GATED_SWAP_DIR)/timing.log; exit 1; }
	tail -n 5 $(GATED_SWAP_DIR)/timing.log
	$(swap_chains) $(ECO_DIR)/final.v $(FAST_DIR)/final.v --names 1.1.2 gated --out $(GATED_SWAP_DIR)/scan \
		--find 'gate_reset$$_DFF_P_' 'u_registers.drop_seen$$_DFF_P_' 'u_registers.dropped_full$$_DFF_P_' \
		'u_registers.status_hold[33]$$_DFFE_PP_' > $(GATED_SWAP_DIR)/scan.log 2>&1 || { tail -n 20 $(GATED_SWAP_DIR)/scan.log; exit 1; }
	tail -n 8 $(GATED_SWAP_DIR)/scan.log
	$(swap_spares) --die gated $(FAST_DIR)/final.def $(FAST_DIR)/final.v $(FAST_RESULTS)/spares.csv \
		--out $(GATED_SWAP_DIR)/spares
