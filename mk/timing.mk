TIMING_TEST_DIR := $(BUILD)/timing_test

$(TIMING_TEST_DIR)/obj/timing_unit_tb: rtl/common/board_pkg.sv rtl/core/timing_receiver.sv rtl/core/timing_unit.sv tests/unit/timing/timing_unit_tb.sv
	@mkdir -p $(TIMING_TEST_DIR)
	verilator --binary --timing -Wno-fatal -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD --top-module timing_unit_tb \
	  -Mdir $(TIMING_TEST_DIR)/obj -CFLAGS -O1 -o timing_unit_tb $^ > $(TIMING_TEST_DIR)/build.log

.PHONY: timing-test
timing-test: $(TIMING_TEST_DIR)/obj/timing_unit_tb ## timing unit test: crossing counter, event cycle, own accepts, slot delay, reset phases, settings applied at a crossing reset, accept offset writes
	set -o pipefail; for delay in 0 1 2; do for phase in 0 1 2; do \
	  $< +slot_delay=$$delay +release_phase=$$phase +seed=$$((delay * 3 + phase + 1)) | grep -E 'passed|Error|Fatal' | sed "s/^/slot delay $$delay, release phase $$phase: /" \
	  || exit 1; done; done
	set -o pipefail; for delay in 0 1 2; do \
	  $< +settings +slot_delay=$$delay +seed=$$((delay + 10)) | grep -E 'passed|Error|Fatal' | sed "s/^/slot delay $$delay, settings: /" \
	  || exit 1; done
	set -o pipefail; for delay in 0 1 2; do \
	  $< +offset +slot_delay=$$delay +seed=$$((delay + 20)) | grep -E 'passed|Error|Fatal|L1A|accept' | sed "s/^/slot delay $$delay, offset writes: /" \
	  || exit 1; done

SETTINGS_TEST_DIR := $(BUILD)/settings_test

.PHONY: settings-test
settings-test: ## settings: shadow set and commit, no mixed event, blocked or cut writes change no entry, and a planted late switch fails
	@mkdir -p $(SETTINGS_TEST_DIR)
	verilator --binary --timing -Wno-fatal -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD --top-module settings_tb \
	  -Mdir $(SETTINGS_TEST_DIR)/obj -CFLAGS -O1 -o settings_tb rtl/common/board_pkg.sv \
	  rtl/generated/tables_pkg.sv rtl/core/settings.sv tests/unit/settings/settings_tb.sv > $(SETTINGS_TEST_DIR)/build.log 2>&1
	$(SETTINGS_TEST_DIR)/obj/settings_tb > $(SETTINGS_TEST_DIR)/run.log 2>&1; \
	  grep -E '^[0-9]+ passed, 0 failed$$' $(SETTINGS_TEST_DIR)/run.log || { grep FAIL $(SETTINGS_TEST_DIR)/run.log; exit 1; }
	! $(SETTINGS_TEST_DIR)/obj/settings_tb +plant=late > $(SETTINGS_TEST_DIR)/planted.log 2>&1
	grep -q 'took effect with event' $(SETTINGS_TEST_DIR)/planted.log
	@echo "settings-test: passed, and the planted late switch failed"

# the timing unit with its receiver alone, core clock at 160 MHz, two seeds side by side
TIMING_OOC := $(BUILD)/timing_ooc
TIMING_RTL := rtl/common/board_pkg.sv rtl/core/timing_receiver.sv rtl/core/timing_unit.sv
TIMING_OOC_SEEDS ?= 1 2

.PHONY: ooc-timing
ooc-timing: ## the timing unit and its receiver placed and routed alone at 160 MHz, two seeds
	@mkdir -p $(TIMING_OOC)
	yosys -q -l $(TIMING_OOC)/yosys.log -p "read_slang $(TIMING_RTL) --top timing_unit; \
	  synth_ecp5 -top timing_unit -nowidelut -json $(TIMING_OOC)/timing_unit.json; \
	  tee -q -o $(TIMING_OOC)/utilization.txt stat"
	for seed in $(TIMING_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(TIMING_OOC)/timing_unit.json \
	    --pre-pack flow/ooc_sorter.py --seed $$seed --report $(TIMING_OOC)/seed$$seed.json \
	    --detailed-timing-report --log $(TIMING_OOC)/seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	status=0; for seed in $(TIMING_OOC_SEEDS); do \
	  $(PYTHON) tools/timing_summary.py $(TIMING_OOC)/seed$$seed.json $(TIMING_OOC)/seed$$seed.log \
	    > $(TIMING_OOC)/seed$$seed.summary || status=1; \
	  echo "seed $$seed: $$(grep -E '^core_clock' $(TIMING_OOC)/seed$$seed.summary | tr -s ' ')"; \
	done; grep -E 'LUT4|TRELLIS_FF' $(TIMING_OOC)/utilization.txt; exit $$status
