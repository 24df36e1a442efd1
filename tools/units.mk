# unit benches, each run by Poppy for a few seeds, and by Verilator on request
# (UNIT_RTL_DIR=DIR and UNIT_TB_DIR=DIR run them on another copy of the RTL and benches)

UNITS_DIR ?= build/units
UNIT_RTL_DIR ?= rtl
UNIT_TB_DIR ?= tb
UNIT_SEEDS ?= 1 2 3 4 5
POPPY ?= poppy

.PHONY: unit-registers unit-registers-verilator

REGISTER_UNIT_DIR = $(UNITS_DIR)/registers
REGISTER_UNIT_FILES = $(UNIT_RTL_DIR)/sync_cell.v $(UNIT_RTL_DIR)/reset_sync.v $(UNIT_RTL_DIR)/register_block.v \
	$(UNIT_TB_DIR)/unit/frontend/register_tb.sv

# a seed passes only on exit 0 with BENCH PASS as the last verdict line of its log
define unit_verdict
	if [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
		grep -m 20 -E '^(ERROR|BENCH|.*(Error|Fatal|error))' $(1) | sed 's/^/    /'; \
		echo "$(2): seed $$seed failed, exit $$status, log $(1)"; failed=1; \
	else \
		echo "$(2): seed $$seed passed, $$(grep snapshots $(1))"; \
	fi
endef

unit-registers:
	mkdir -p $(REGISTER_UNIT_DIR)
	printf '%s\n' $(REGISTER_UNIT_FILES) > $(REGISTER_UNIT_DIR)/files.f
	@failed=0; \
	for seed in $(UNIT_SEEDS); do \
		$(POPPY) sim -f $(REGISTER_UNIT_DIR)/files.f --top register_tb --timescale 1ns/1ps --seed $$seed +seed=$$seed \
			> $(REGISTER_UNIT_DIR)/seed_$$seed.log 2>&1; status=$$?; \
		$(call unit_verdict,$(REGISTER_UNIT_DIR)/seed_$$seed.log,unit-registers); \
	done; \
	exit $$failed

# the same bench in sign-off's simulator
REGISTER_UNIT_VERILATOR = $(REGISTER_UNIT_DIR)/verilator

unit-registers-verilator:
	mkdir -p $(REGISTER_UNIT_VERILATOR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
		--top-module register_tb --Mdir $(REGISTER_UNIT_VERILATOR)/obj -o register_tb $(REGISTER_UNIT_FILES) \
		> $(REGISTER_UNIT_VERILATOR)/build.log 2>&1 || { tail -n 20 $(REGISTER_UNIT_VERILATOR)/build.log; exit 1; }
	@failed=0; \
	for seed in $(UNIT_SEEDS); do \
		$(REGISTER_UNIT_VERILATOR)/obj/register_tb +seed=$$seed > $(REGISTER_UNIT_VERILATOR)/seed_$$seed.log 2>&1; status=$$?; \
		$(call unit_verdict,$(REGISTER_UNIT_VERILATOR)/seed_$$seed.log,unit-registers-verilator); \
	done; \
	exit $$failed
