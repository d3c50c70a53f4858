# readout: unit testbench against records decoded in Python, and out-of-context timing
READOUT_BUILD := $(BUILD)/readout
READOUT_RTL := rtl/common/board_pkg.sv rtl/clock/bit_synchronizer.sv $(sort $(wildcard rtl/readout/*.sv))
READOUT_TEST := tests/unit/readout
READOUT_TB_RTL := $(READOUT_RTL) $(addprefix rtl/eth/,byte_select.sv checksum_adder.sv crc32.sv saturating_counter.sv \
  transmit_arbiter.sv rgmii_transmit.sv)
READOUT_SEEDS ?= 1 2 3 4
READOUT_JOBS ?= 2

# the registers behind the RAM read ports go into the RAMs, as tools/ram_outreg.py does for the
# whole design; a wrong count must be refused
READOUT_RAM_OUTPUT_REGISTERS := 640

.PHONY: ooc-readout
ooc-readout: ## readout_top alone with the core clock at 160 MHz and Ethernet at 166 MHz, four seeds, two at a time
	$(foreach file,$(READOUT_RTL) flow/ooc_readout.py,$(call require,$(file),ooc-readout))
	@mkdir -p $(READOUT_BUILD)/ooc
	yosys -q -l $(READOUT_BUILD)/ooc/yosys.log -p "read_slang $(READOUT_RTL) --top readout_top; \
	  synth_ecp5 -top readout_top -nowidelut -json $(READOUT_BUILD)/ooc/readout_top.json; \
	  tee -q -o $(READOUT_BUILD)/ooc/utilization.txt stat"
	$(PYTHON) tools/ram_outreg.py $(READOUT_BUILD)/ooc/readout_top.json $(READOUT_BUILD)/ooc/readout_top_outreg.json \
	  --module readout_top --expect $(READOUT_RAM_OUTPUT_REGISTERS)
	! $(PYTHON) tools/ram_outreg.py $(READOUT_BUILD)/ooc/readout_top.json $(READOUT_BUILD)/ooc/refused.json \
	  --module readout_top --expect $$(( $(READOUT_RAM_OUTPUT_REGISTERS) - 1 ))
	for seed in $(READOUT_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(READOUT_BUILD)/ooc/readout_top_outreg.json \
	    --pre-pack flow/ooc_readout.py --seed $$seed --report $(READOUT_BUILD)/ooc/seed$$seed.json \
	    --detailed-timing-report --log $(READOUT_BUILD)/ooc/seed$$seed.log > /dev/null 2>&1 & \
	  if [ $$(jobs -r | wc -l) -ge $(READOUT_JOBS) ]; then wait -n; fi; \
	done; wait
	status=0; for seed in $(READOUT_SEEDS); do \
	  $(PYTHON) tools/timing_summary.py $(READOUT_BUILD)/ooc/seed$$seed.json $(READOUT_BUILD)/ooc/seed$$seed.log \
	    > $(READOUT_BUILD)/ooc/seed$$seed.summary || status=1; \
	  echo "seed $$seed: $$(grep -E '^(core|eth)_clock' $(READOUT_BUILD)/ooc/seed$$seed.summary | tr -s ' ' | tr '\n' ' ')"; \
	done; exit $$status

READOUT_SIM := verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module readout_tb

.PHONY: readout-test
readout-test: ## readout_top testbench in Verilator and Icarus: offsets, bursts, a full derandomizer, core and Ethernet resets, records decoded in Python
	$(foreach file,$(READOUT_TB_RTL) $(READOUT_TEST)/readout_tb.sv $(READOUT_TEST)/readout_cases.py,$(call require,$(file),readout-test))
	@mkdir -p $(READOUT_BUILD)/cases
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module readout_top $(READOUT_RTL)
	iverilog -g2012 -o $(READOUT_BUILD)/readout_tb.vvp $(READOUT_TB_RTL) $(READOUT_TEST)/readout_tb.sv \
	  > $(READOUT_BUILD)/icarus.log 2>&1 || { cat $(READOUT_BUILD)/icarus.log; exit 1; }
	$(READOUT_SIM) -Mdir $(READOUT_BUILD)/verilator $(READOUT_TB_RTL) $(READOUT_TEST)/readout_tb.sv \
	  > $(READOUT_BUILD)/verilator.log 2>&1 || { tail -n 20 $(READOUT_BUILD)/verilator.log; exit 1; }
	rm -rf $(READOUT_BUILD)/cases $(READOUT_BUILD)/icarus
	mkdir -p $(READOUT_BUILD)/icarus
	$(PYTHON) $(READOUT_TEST)/readout_cases.py generate $(READOUT_BUILD)/cases
	for name in $$(cat $(READOUT_BUILD)/cases/cases.txt); do \
	  $(READOUT_BUILD)/verilator/Vreadout_tb +script=$(READOUT_BUILD)/cases/$$name.script \
	    +log=$(READOUT_BUILD)/cases/$$name.log > $(READOUT_BUILD)/cases/$$name.out 2>&1 & \
	  vvp -n $(READOUT_BUILD)/readout_tb.vvp +script=$(READOUT_BUILD)/cases/$$name.script \
	    +log=$(READOUT_BUILD)/icarus/$$name.log > $(READOUT_BUILD)/icarus/$$name.out 2>&1 & \
	  wait; \
	done
	$(PYTHON) $(READOUT_TEST)/readout_cases.py check $(READOUT_BUILD)/cases
	$(PYTHON) $(READOUT_TEST)/readout_cases.py check $(READOUT_BUILD)/cases --logs $(READOUT_BUILD)/icarus
	$(PYTHON) $(READOUT_TEST)/readout_cases.py planted $(READOUT_BUILD)/cases
	$(MAKE) --no-print-directory readout-proof

.PHONY: readout-proof
readout-proof: ## k-induction proof that no accept counter wraps, and a bounded check that every drop is carried once
	$(foreach file,rtl/readout/accept_counters.sv $(READOUT_TEST)/accept_counters_check.sv $(READOUT_TEST)/accept_counters.sby \
	  rtl/readout/accept_copy.sv rtl/readout/gray_to_binary.sv $(READOUT_TEST)/drop_count_check.sv $(READOUT_TEST)/drop_count.sby,\
	  $(call require,$(file),readout-proof))
	@command -v sby > /dev/null || { echo "readout-proof: sby not found"; exit 1; }
	@mkdir -p $(READOUT_BUILD)
	rm -rf $(READOUT_BUILD)/accept_proof $(READOUT_BUILD)/drop_proof
	sby -f -d $(READOUT_BUILD)/accept_proof $(READOUT_TEST)/accept_counters.sby > $(READOUT_BUILD)/accept_proof.log 2>&1 \
	  || { tail -n 20 $(READOUT_BUILD)/accept_proof.log; exit 1; }
	grep -q 'DONE (PASS' $(READOUT_BUILD)/accept_proof.log || { echo "readout-proof: no PASS verdict"; exit 1; }
	sby -f -d $(READOUT_BUILD)/drop_proof $(READOUT_TEST)/drop_count.sby > $(READOUT_BUILD)/drop_proof.log 2>&1 \
	  || { tail -n 20 $(READOUT_BUILD)/drop_proof.log; exit 1; }
	grep -q 'DONE (PASS' $(READOUT_BUILD)/drop_proof.log || { echo "readout-proof: no PASS verdict for the drop count"; exit 1; }
