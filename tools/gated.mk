# release 1.4: the die of release 1.3 signed off at the product's 1.0 GHz limits, with hand-off
# views of its own at 1.0 GHz; include after fast.mk, whose variables it reads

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

# the die's masks against release 1.3's: the DEF, and the GDS with its dates cleared; first a
# copy of the GDS with one byte of its library name changed must fail
GATED_DIGESTS := fast/die_1_3.sha256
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
