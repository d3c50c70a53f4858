BUS_SOURCES := rtl/common/board_pkg.sv rtl/generated/tables_pkg.sv rtl/core/settings.sv \
  $(sort $(wildcard rtl/bus/*.sv)) rtl/eth/register_protocol.sv
BUS_BUILD := $(BUILD)/bus
BUS_LINT := verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME

.PHONY: bus-lint bus-test

bus-lint: ## lint the register protocol and register bus RTL with Verilator -Wall, Icarus and Yosys
	$(foreach top,register_protocol register_bus core_registers lane_registers phy_receive_registers,\
	  $(BUS_LINT) --top-module $(top) $(BUS_SOURCES) &&) true
	@mkdir -p $(BUS_BUILD)
	iverilog -g2012 -o $(BUS_BUILD)/lint.vvp $(BUS_SOURCES) > $(BUS_BUILD)/icarus.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(BUS_BUILD)/icarus.log; exit 1; }
	yosys -q -p "read_slang $(BUS_SOURCES) --top register_bus --top register_protocol --top core_registers \
	  --top lane_registers --top phy_receive_registers; hierarchy -check"

# An ideal reset in simulation reaches every flip-flop at once, so no bench can tear a result.
# The target is synthesized alone instead, at both settle settings, and no register that loads
# a result may see the domain reset except through a flip-flop that samples it.
.PHONY: bus-target-crossings
bus-target-crossings:
	@mkdir -p $(BUS_BUILD)
	for edges in 0 2; do \
	  yosys -q -p "read_slang rtl/bus/handshake_target.sv -G SETTLE_EDGES=$$edges --top handshake_target; \
	    synth_ecp5 -nowidelut -top handshake_target -json $(BUS_BUILD)/target_$$edges.json" || exit 1; \
	  $(PYTHON) tools/reset_crossings.py $(BUS_BUILD)/target_$$edges.json --module handshake_target \
	    --resets reset,power_on_reset --list || exit 1; \
	done

# the bench passes only when its log carries its own PASS line
bus-test: bus-lint bus-target-crossings ## register protocol and bus against fake request source, transmitter and domains (Verilator)
	@mkdir -p $(BUS_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module bus_tb -Mdir $(BUS_BUILD)/verilator \
	  -Itests/unit/bus -o bus_tb $(BUS_SOURCES) tests/unit/bus/bus_tb.sv > $(BUS_BUILD)/verilator.build.log 2>&1 \
	  || { tail -30 $(BUS_BUILD)/verilator.build.log; exit 1; }
	$(BUS_BUILD)/verilator/bus_tb > $(BUS_BUILD)/bus_tb.log 2>&1; \
	  grep -q '^PASS bus_tb' $(BUS_BUILD)/bus_tb.log || { grep -m30 FAIL $(BUS_BUILD)/bus_tb.log; tail -3 $(BUS_BUILD)/bus_tb.log; exit 1; }
	@grep -E '^bus:' $(BUS_BUILD)/bus_tb.log

.PHONY: bus-mutants
bus-mutants: ## plant bugs in copies of the register protocol and bus and require the bus testbench to catch each, MUTANTS picks some (not in CI)
	tests/unit/bus/run_mutants.sh $(BUS_BUILD)/mutants 2 '$(or $(MUTANTS),.)'

HOST_BUILD := $(BUILD)/host

# pytest exits non-zero on a failure and on an empty collection
.PHONY: host-test
host-test: ## host package tests against a fake board on a local UDP socket
	@mkdir -p $(HOST_BUILD)
	PYTHONPYCACHEPREFIX=$(HOST_BUILD)/pycache $(PYTHON) -m pytest -q -o cache_dir=$(HOST_BUILD)/pytest_cache tests/host

# out-of-context timing a third above each clock
OOC_BUS_SEEDS := 1 2 3 4
OOC_BUS_SEED := 1
OOC_BUS_DIR := $(BUS_BUILD)/ooc

.PHONY: ooc-bus
ooc-bus: ## time register_protocol with register_bus (166 MHz), core_registers (160 MHz) and lane_registers (200 MHz) out of context, four seeds
	@mkdir -p $(OOC_BUS_DIR)
	yosys -q -l $(OOC_BUS_DIR)/ethernet_yosys.log -p "read_slang $(BUS_SOURCES) tests/unit/bus/ethernet_bus_ooc.sv \
	  --top ethernet_bus_ooc; synth_ecp5 -nowidelut -top ethernet_bus_ooc -json $(OOC_BUS_DIR)/ethernet.json; \
	  tee -o $(OOC_BUS_DIR)/ethernet_stat.txt stat"
	yosys -q -l $(OOC_BUS_DIR)/core_yosys.log -p "read_slang $(BUS_SOURCES) --top core_registers; \
	  synth_ecp5 -nowidelut -top core_registers -json $(OOC_BUS_DIR)/core.json; tee -o $(OOC_BUS_DIR)/core_stat.txt stat"
	yosys -q -l $(OOC_BUS_DIR)/lane_yosys.log -p "read_slang $(BUS_SOURCES) --top lane_registers; \
	  synth_ecp5 -nowidelut -top lane_registers -json $(OOC_BUS_DIR)/lane.json; tee -o $(OOC_BUS_DIR)/lane_stat.txt stat"
	for part in ethernet core lane; do \
	  for seed in $(OOC_BUS_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(OOC_BUS_DIR)/$$part.json \
	      --pre-pack flow/ooc_bus_$$part.py --seed $$seed --report $(OOC_BUS_DIR)/$${part}_report_$$seed.json \
	      --log $(OOC_BUS_DIR)/$${part}_nextpnr_$$seed.log > /dev/null 2>&1 & \
	    if [ $$seed = 2 ] || [ $$seed = 4 ]; then wait; fi; \
	  done; \
	done; wait
	@for part in ethernet core lane; do for seed in $(OOC_BUS_SEEDS); do \
	  grep -q "Max frequency for clock" $(OOC_BUS_DIR)/$${part}_nextpnr_$$seed.log \
	    || { echo "$$part seed $$seed: no timing report"; exit 1; }; \
	  echo "$$part seed $$seed: $$(grep 'Max frequency for clock' $(OOC_BUS_DIR)/$${part}_nextpnr_$$seed.log | tail -1 | sed 's/.*clock //')"; \
	done; done | tee $(OOC_BUS_DIR)/summary.txt
	@for part in ethernet core lane; do echo "$$part:"; \
	  grep -E 'logic LUTs|carry LUTs|RAM LUTs|RAMW LUTs|Total DFFs|DP16KD' $(OOC_BUS_DIR)/$${part}_nextpnr_$(OOC_BUS_SEED).log; \
	done | tee -a $(OOC_BUS_DIR)/summary.txt
	@! grep "seed $(OOC_BUS_SEED):" $(OOC_BUS_DIR)/summary.txt | grep -q FAIL || { echo "committed seed $(OOC_BUS_SEED) misses timing"; exit 1; }
	@for part in ethernet core lane; do \
	  test $$(grep -c "^$$part seed .*PASS" $(OOC_BUS_DIR)/summary.txt) -ge 2 || { echo "$$part: fewer than two seeds pass"; exit 1; }; \
	done
