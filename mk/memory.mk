# the DP16KD model alone against a reference, and the design's block RAM patterns against their netlists
MEMORY_BUILD := $(BUILD)/memory
MEMORY_TESTS := tests/unit/memory
MEMORY_MODEL := sim/ecp5/memory_models.sv
MEMORY_PATTERNS := playback_pattern spy_pattern readout_pattern
MEMORY_PATTERN_RTL := rtl/playback/tower_memory.sv rtl/readout/readout_memory.sv $(MEMORY_TESTS)/mapped_memories.sv
MEMORY_VERILATOR := verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 4

# flip-flops that the flow moves into the RAM output registers of each pattern, as in the design:
# 24 blocks of 4 and 16-bit ports, 24 blocks read at 4 bits, and 8 blocks of the readout memory
memory_moved_playback_pattern := 480
memory_moved_spy_pattern := 96
memory_moved_readout_pattern := 256

# Faults planted in copies of the model: the narrow words over the parity bits, no output
# register, the halves of a 36-bit word swapped, and the DOA half of a 36-bit read past the output
# register. Each line is the text and its replacement.
define MEMORY_PLANTS
index < 8 ? index : index + 1|index
wire [35:0] port_b = REGMODE_B == "OUTREG" ? register_b : latch_b;|wire [35:0] port_b = latch_b;
word = {rows[{address[13:5], 1'b1}], rows[{address[13:5], 1'b0}]};|word = {rows[{address[13:5], 1'b0}], rows[{address[13:5], 1'b1}]};
data_out_a = WIDE_READ ? port_b[17:0] :|data_out_a = WIDE_READ ? latch_b[17:0] :
endef
export MEMORY_PLANTS

# a copy of the model with plant $(2) (a line number of MEMORY_PLANTS) in file $(1)
memory-plant = mkdir -p $(dir $(1)) && $(PYTHON) -c 'import os, sys; \
  old, new = os.environ["MEMORY_PLANTS"].splitlines()[int(sys.argv[3]) - 1].split("|"); text = open(sys.argv[1]).read(); \
  assert text.count(old) == 1, "a plant does not match the model once"; open(sys.argv[2], "w").write(text.replace(old, new))' \
  $(MEMORY_MODEL) $(1) $(2)

$(MEMORY_BUILD)/%.json: $(MEMORY_PATTERN_RTL) tools/ram_outreg.py
	@mkdir -p $(@D)
	yosys -q -l $(MEMORY_BUILD)/$*.log -p "read_slang $(MEMORY_PATTERN_RTL) --top $*; \
	  synth_ecp5 -top $* -nowidelut -json $(MEMORY_BUILD)/$*.inferred.json" > /dev/null
	$(PYTHON) tools/ram_outreg.py $(MEMORY_BUILD)/$*.inferred.json $@ --module $* --expect $(memory_moved_$*)

$(MEMORY_BUILD)/patterns_netlist.v: $(foreach pattern,$(MEMORY_PATTERNS),$(MEMORY_BUILD)/$(pattern).json)
	rm -f $@
	$(foreach pattern,$(MEMORY_PATTERNS),yosys -q -p "read_json $(MEMORY_BUILD)/$(pattern).json; \
	  rename $(pattern) $(pattern)_netlist; write_verilog -noattr $(MEMORY_BUILD)/$(pattern)_netlist.v" && \
	  cat $(MEMORY_BUILD)/$(pattern)_netlist.v >> $@ &&) true
	$(PYTHON) sim/netlist/cell_library.py $@ --project $(SIM_MODELS) --fallback sim/netlist/embedded_cells.sv \
	  --yosys $$(yosys-config --datdir)/ecp5/cells_sim.v --output $(MEMORY_BUILD)/patterns_library.v \
	  --report $(MEMORY_BUILD)/patterns_cells.txt > /dev/null

# the mapped patterns with the model $(2), in folder $(1)
memory-patterns = $(MEMORY_VERILATOR) --x-initial 0 --x-assign 0 --top-module mapped_memories_tb -Mdir $(1) \
  -o mapped_memories_tb $(filter-out $(MEMORY_MODEL),$(SIM_MODELS)) $(2) $(MEMORY_BUILD)/patterns_library.v \
  $(MEMORY_BUILD)/patterns_netlist.v $(MEMORY_PATTERN_RTL) $(MEMORY_TESTS)/mapped_memories_tb.sv > $(1).build.log 2>&1 \
  || { tail -n 20 $(1).build.log; exit 1; }; $(1)/mapped_memories_tb > $(1).log 2>&1

.PHONY: memory-model-test

memory-model-test: $(MEMORY_BUILD)/patterns_netlist.v ## DP16KD model at every port width and register mode, planted model faults, and the design's RAM patterns against their netlists
	$(MEMORY_VERILATOR) --top-module memory_models_tb -Mdir $(MEMORY_BUILD)/model -o memory_models_tb $(MEMORY_MODEL) \
	  $(MEMORY_TESTS)/memory_models_tb.sv > $(MEMORY_BUILD)/model.build.log 2>&1 || { tail -n 20 $(MEMORY_BUILD)/model.build.log; exit 1; }
	$(MEMORY_BUILD)/model/memory_models_tb > $(MEMORY_BUILD)/model.log 2>&1; grep -q '^PASS memory_models_tb' $(MEMORY_BUILD)/model.log \
	  || { grep -m 10 -E 'DP16KD|FAIL' $(MEMORY_BUILD)/model.log; echo "memory_models_tb failed in Verilator"; exit 1; }
	iverilog -g2012 -s memory_models_tb -o $(MEMORY_BUILD)/model.vvp $(MEMORY_MODEL) $(MEMORY_TESTS)/memory_models_tb.sv
	vvp -n $(MEMORY_BUILD)/model.vvp +cycles=2000 > $(MEMORY_BUILD)/model_icarus.log 2>&1; \
	  grep -q '^PASS memory_models_tb' $(MEMORY_BUILD)/model_icarus.log \
	  || { grep -m 10 -E 'DP16KD|FAIL' $(MEMORY_BUILD)/model_icarus.log; echo "memory_models_tb failed in Icarus"; exit 1; }
	@for plant in 1 2 3 4; do \
	  $(call memory-plant,$(MEMORY_BUILD)/plant_$$plant/memory_models.sv,$$plant) || exit 1; \
	  iverilog -g2012 -s memory_models_tb -o $(MEMORY_BUILD)/plant_$$plant/model.vvp \
	    $(MEMORY_BUILD)/plant_$$plant/memory_models.sv $(MEMORY_TESTS)/memory_models_tb.sv || exit 1; \
	  vvp -n $(MEMORY_BUILD)/plant_$$plant/model.vvp +cycles=500 > $(MEMORY_BUILD)/plant_$$plant/model.log 2>&1; \
	  grep -q '^FAIL memory_models_tb' $(MEMORY_BUILD)/plant_$$plant/model.log \
	    || { echo "memory_models_tb missed planted fault $$plant"; exit 1; }; \
	  grep -h 'errors in' $(MEMORY_BUILD)/plant_$$plant/model.log | sed "s/^/planted fault $$plant: /"; \
	done
	@$(call memory-patterns,$(MEMORY_BUILD)/patterns,$(MEMORY_MODEL)); grep -q '^PASS mapped_memories_tb' $(MEMORY_BUILD)/patterns.log \
	  || { head -n 8 $(MEMORY_BUILD)/patterns.log; echo "mapped_memories_tb failed"; exit 1; }
	@$(call memory-plant,$(MEMORY_BUILD)/patterns_plant/memory_models.sv,1)
	@$(call memory-patterns,$(MEMORY_BUILD)/patterns_plant/obj,$(MEMORY_BUILD)/patterns_plant/memory_models.sv); \
	  grep -q '^FAIL mapped_memories_tb' $(MEMORY_BUILD)/patterns_plant/obj.log \
	  || { echo "mapped_memories_tb missed the narrow words planted over the parity bits"; exit 1; }
	@grep -h -E 'checks' $(MEMORY_BUILD)/model.log $(MEMORY_BUILD)/patterns.log $(MEMORY_BUILD)/patterns_plant/obj.log
	@echo "memory-model-test: the model and the three RAM patterns pass, and every planted fault fails"
