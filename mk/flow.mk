# lint, whole-design synthesis, placement and routing, packing

DEVICE_FLAGS := --85k --package CABGA381 --speed 8
LPF := constraints/jet_board.lpf
FLOORPLAN := constraints/floorplan.py
TOP := jet_board_top
SEED ?= 1
SEEDS ?= 1 2 3 4
# the heap placer of nextpnr-ecp5 0.11.1 does not legalise the whole design within the regions
# of the floorplan, the static placer does
PLACER ?= static
# router2 of the same release does not converge on the whole design, router1 does
ROUTER ?= router1
# exploratory runs only; a release run leaves it empty
PNR_EXTRA ?=
LINT_FLAGS := -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --timing --timescale 1ps/1ps flow/lint.vlt

STAMP = $(PYTHON) tools/stamp.py
# Primitives are read as empty blackboxes by slang so that their parameters survive. DP16KD is
# declared only in the simulation library, so its blackbox is cut from there.
DP16KD_BLACKBOX = $(abspath $(BUILD))/primitives/dp16kd_blackbox.v
ECP5_BLACKBOXES = $(shell yosys-config --datdir)/ecp5/cells_bb.v $(DP16KD_BLACKBOX)

$(DP16KD_BLACKBOX):
	@mkdir -p $(@D)
	awk '/^module DP16KD\(/ { print "(* blackbox *)"; keep = 1 } keep { print } keep && /^endmodule/ { exit }' \
	  $$(yosys-config --datdir)/ecp5/cells_sim.v > $@
	@grep -q '^endmodule' $@ || { rm -f $@; echo "no DP16KD in the Yosys simulation library"; exit 1; }

.PHONY: lint
lint: $(DP16KD_BLACKBOX) ## Verilator lint, Icarus compile and Yosys read_slang parse of the whole RTL
	$(call require,rtl/top/jet_board_top.sv,lint)
	@mkdir -p $(BUILD)/lint
	verilator --lint-only $(LINT_FLAGS) --top-module $(TOP) $(RTL_ALL) $(SIM_MODELS)
	iverilog -g2012 -DSIM_LINT -s $(TOP) -o $(BUILD)/lint/top.vvp $(RTL_ALL) $(SIM_MODELS)
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang --empty-blackboxes $(ECP5_BLACKBOXES) $(RTL_ALL) --top $(TOP); hierarchy -check -top $(TOP)"

$(BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_ALL) mk/flow.mk tools/small_resets.py tools/ram_outreg.py -- $(TOP) $(SMALL_RESET_GROUP)

# Adders and comparators of up to 10 result bits are built from LUTs: nextpnr adds a carry cell at
# each end of every chain, so a short chain costs more sites than its logic in LUTs
LUT_ARITHMETIC_BITS := 10

# Yosys infers block RAM without its output register; the flip-flop behind every read port is
# moved into it after synthesis, and the count of those flip-flops is checked
RAM_OUTPUT_REGISTERS := 2624

# Optional, off in the release flow: flip-flops that share a synchronous reset net with fewer than
# SMALL_RESET_GROUP others get the reset in LUT logic instead, so that they can share logic tiles with
# plain flip-flops (an ECP5 tile has one set/reset net for its eight flip-flops). It did not make
# the whole design legalise and costs LUTs (runs/placement_legalise).
SMALL_RESET_GROUP ?= 0

small_reset_steps = $(if $(filter-out 0,$(SMALL_RESET_GROUP)), \
  "synth_ecp5 -top $(TOP) -nowidelut -run map_gates:map_ffs" \
  "select $(TOP)" "write_json -selected $(1)/gates.json" "select -clear" \
  "! $(PYTHON) tools/small_resets.py $(1)/gates.json $(1)/small_resets.sel --module $(TOP) --minimum $(SMALL_RESET_GROUP)" \
  "select -read $(1)/small_resets.sel" "dffunmap -srst-only" "select -clear" \
  "synth_ecp5 -top $(TOP) -nowidelut -run map_ffs: -json $(1)/$(TOP).inferred.json", \
  "synth_ecp5 -top $(TOP) -nowidelut -run map_gates: -json $(1)/$(TOP).inferred.json")

# synthesis of the top level with the parameters $(1) into folder $(2), with $(3) RAM output
# registers expected
define synthesize
	@mkdir -p $(2)
	@rm -f $(2)/small_resets.sel $(2)/gates.json
	printf '%s\n' "read_slang $(1) --empty-blackboxes $(ECP5_BLACKBOXES) $(RTL_ALL) --top $(TOP)" \
	  "synth_ecp5 -top $(TOP) -nowidelut -run :map_gates" \
	  "techmap -map +/techmap.v t:\$$alu r:Y_WIDTH<=$(LUT_ARITHMETIC_BITS) %i" \
	  $(call small_reset_steps,$(2)) \
	  "tee -o $(2)/utilization.txt stat" > $(2)/synth.ys
	yosys -l $(2)/yosys.log -s $(2)/synth.ys > /dev/null
	@rm -f $(2)/gates.json
	$(PYTHON) tools/check_synth.py $(2)/yosys.log $(2)/utilization.txt
	$(PYTHON) tools/ram_outreg.py $(2)/$(TOP).inferred.json $(2)/$(TOP).json --module $(TOP) --expect $(3)
	$(PYTHON) tools/unit_area.py $(2)/$(TOP).json > $(2)/units.txt
	@tail -n 1 $(2)/units.txt
endef

$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/inputs.sha $(DP16KD_BLACKBOX)
	$(call require,rtl/top/jet_board_top.sv,synth)
	$(call synthesize,,$(BUILD)/synth,$(RAM_OUTPUT_REGISTERS))

.PHONY: synth
synth: $(BUILD)/synth/$(TOP).json ## synthesize the whole design with synth_ecp5

# The second run drops a listed register, a register without a reset and an open crossing from
# the plan, and must fail on each of them.
.PHONY: reset-crossing-check
reset-crossing-check: $(BUILD)/synth/$(TOP).json ## reset-domain crossings of the synthesized design against the clock and reset plan
	$(PYTHON) tools/reset_crossings.py $< doc/clocks_resets.rst --list > $(BUILD)/synth/reset_crossings.txt \
	  || { grep -E '^(FAIL|reset-domain)' $(BUILD)/synth/reset_crossings.txt; exit 1; }
	! $(PYTHON) tools/reset_crossings.py $< doc/clocks_resets.rst \
	  --omit 'settings.sv:*,event_ring.sv,output_lane.sv' > $(BUILD)/synth/reset_crossings_planted.txt
	for group in settings.sv: event_ring.sv output_lane.sv; do \
	  grep -q "^FAIL: unlisted crossing: $$group" $(BUILD)/synth/reset_crossings_planted.txt \
	    || { echo "planted omission of $$group not found"; exit 1; }; done
	@tail -n 1 $(BUILD)/synth/reset_crossings.txt

PNR_DIR = $(BUILD)/pnr/seed$(SEED)

$(BUILD)/pnr/seed%/inputs.sha: FORCE
	@$(STAMP) $@ $(BUILD)/synth/$(TOP).json $(LPF) $(FLOORPLAN) mk/flow.mk -- $* $(PLACER) $(ROUTER) $(PNR_EXTRA)

$(BUILD)/pnr/seed%/$(TOP).config: $(BUILD)/synth/$(TOP).json $(BUILD)/pnr/seed%/inputs.sha
	$(call require,$(LPF),pnr)
	@mkdir -p $(@D)
	@rm -f $(@D)/report.json $(@D)/summary.txt
	# nextpnr exits non-zero on a missed clock after writing its report; the summary is kept
	# either way, and only a run that meets timing leaves the config behind
	status=0; nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LPF) --pre-place $(FLOORPLAN) --seed $* \
	  --placer $(PLACER) --router $(ROUTER) $(PNR_EXTRA) \
	  --textcfg $@.partial --report $(@D)/report.json --detailed-timing-report \
	  --log $(@D)/nextpnr.log --placed-svg $(@D)/placement.svg > /dev/null 2>&1 || status=$$?; \
	test -s $(@D)/report.json || { tail -n 30 $(@D)/nextpnr.log; exit 1; }; \
	$(PYTHON) tools/timing_summary.py $(@D)/report.json $(@D)/nextpnr.log > $(@D)/summary.txt; \
	cat $(@D)/summary.txt; test $$status -eq 0 && grep -q '^timing: met' $(@D)/summary.txt
	mv $@.partial $@
	$(PYTHON) tools/crossing_check.py $(@D)/report.json doc/clocks_resets.rst > $(@D)/crossings.txt || { cat $(@D)/crossings.txt; exit 1; }

.PHONY: pnr
pnr: $(BUILD)/pnr/seed$(SEED)/$(TOP).config ## place and route the whole design on the real LPF (SEED=n)

$(BUILD)/pack/$(TOP).bit: $(BUILD)/pnr/seed$(SEED)/$(TOP).config
	@mkdir -p $(@D)
	ecppack --compress $< $@
	@test -s $@ || { echo "pack: empty bitstream"; exit 1; }

.PHONY: pack
pack: $(BUILD)/pack/$(TOP).bit ## pack the routed design into a bitstream

.PHONY: release-runs
release-runs: synth ## every seed of SEEDS side by side, all four reported, then the pack
	$(MAKE) -k -j3 $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)/$(TOP).config) || true
	status=0; $(PYTHON) tools/seed_table.py $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)) > $(BUILD)/pnr/seeds.txt \
	  || status=$$?; cat $(BUILD)/pnr/seeds.txt; test $$status -eq 0
	$(MAKE) pack SEED=$(firstword $(SEEDS))

.PHONY: FORCE
FORCE:

# CI place-and-route: the same flow and a pack at the end; timing is reported but
# does not stop the pack, since closure is judged by the release runs without that option
CI_PNR_DIR = $(BUILD)/pnr/ci

# The whole design needs 74 % of the logic sites and neither placer legalizes it. This target
# places, routes and packs the design without playback, spy and readout (READOUT_AND_PLAYBACK = 0),
# which places at 67 % and had not routed after 109 router iterations (runs/placement_legalise), so
# CI runs only the whole-design synthesis.
CI_SYNTH_DIR = $(BUILD)/synth_ci
RAM_OUTPUT_REGISTERS_CI := 1376

$(CI_SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_ALL) mk/flow.mk tools/small_resets.py tools/ram_outreg.py -- $(TOP) ci $(SMALL_RESET_GROUP)

$(CI_SYNTH_DIR)/$(TOP).json: $(CI_SYNTH_DIR)/inputs.sha $(DP16KD_BLACKBOX)
	$(call require,rtl/top/jet_board_top.sv,synth)
	$(call synthesize,-G READOUT_AND_PLAYBACK=0,$(CI_SYNTH_DIR),$(RAM_OUTPUT_REGISTERS_CI))

.PHONY: pack-ci
pack-ci: $(CI_SYNTH_DIR)/$(TOP).json ## place and route without playback, spy and readout (timing reported, not gating) and pack
	@mkdir -p $(CI_PNR_DIR)
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LPF) --pre-place $(FLOORPLAN) --seed 1 --placer $(PLACER) \
	  --router $(ROUTER) --timing-allow-fail --textcfg $(CI_PNR_DIR)/$(TOP).config --report $(CI_PNR_DIR)/report.json \
	  --log $(CI_PNR_DIR)/nextpnr.log > /dev/null 2>&1 || { tail -n 30 $(CI_PNR_DIR)/nextpnr.log; exit 1; }
	-$(PYTHON) tools/timing_summary.py $(CI_PNR_DIR)/report.json $(CI_PNR_DIR)/nextpnr.log
	$(PYTHON) tools/crossing_check.py $(CI_PNR_DIR)/report.json doc/clocks_resets.rst
	! $(PYTHON) tools/crossing_check.py $(CI_PNR_DIR)/report.json doc/clocks_resets.rst --scale 0.01 > $(CI_PNR_DIR)/crossings_planted.txt
	$(PYTHON) tools/pinplan.py config $(LPF) $(CI_PNR_DIR)/$(TOP).config > $(CI_PNR_DIR)/pins.txt 2>&1 || { cat $(CI_PNR_DIR)/pins.txt; exit 1; }
	ecppack --compress $(CI_PNR_DIR)/$(TOP).config $(CI_PNR_DIR)/$(TOP).bit
	@test -s $(CI_PNR_DIR)/$(TOP).bit || { echo "pack: empty bitstream"; exit 1; }
	@echo "pack-ci: $$(stat -c %s $(CI_PNR_DIR)/$(TOP).bit) byte bitstream"
