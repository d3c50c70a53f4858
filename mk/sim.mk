SIM_BUILD := $(BUILD)/sim
SIM_TB := sim/tb/tb_line_pkg.sv sim/tb/frame_checker.sv sim/tb/rgmii_phy.sv sim/tb/register_monitor.sv sim/tb/mdio_phy.sv \
  sim/tb/tb_top.sv
SIM_MAIN := sim/tb/tb_main.cpp
SIM_RUN := sim/tb/run_case.sh
SIM_TIMEOUT ?= 300
export SIM_TIMEOUT PYTHON

CASE ?= random_pileup
SIM_ARGS ?=
SIM_CI_CASES := random_pileup dr1_uniform_row dr1_uniform_image dr1_every_fourth_phi seam_plateau \
  dr2_edge saturated_towers no_jets many_jets et_ties dr6_slip_row0 dr6_slip_row12 dr6_slip_row23 \
  dr6_crc_only

# scenarios on long_random: one domain reset alone, a relock of PLL_R at each start phase of its
# 300 MHz output and of the right lane divider, and a board in slot 17; the links need about 56
# frames to scan their delay taps after a lane reset, so those runs allow 64 frames to realign
SIM_SCENARIO_CASE := long_random
SIM_SCENARIO_ARGS = +reset_event=3 +preamble_frames=$(SIM_PREAMBLE_FRAMES)
SIM_SCENARIOS := core_reset lane_right_reset lane_left_reset relock_0 relock_1 relock_2 relock_3 slot_17
SIM_REALIGN_ARGS := +recovery_frames=64
sim_scenario_core_reset := +scenario=core_reset +event_limit=20
sim_scenario_lane_right_reset := +scenario=lane_right_reset +event_limit=80 $(SIM_REALIGN_ARGS)
sim_scenario_lane_left_reset := +scenario=lane_left_reset +event_limit=80 $(SIM_REALIGN_ARGS)
sim_relock_args := +scenario=relock +event_limit=100 $(SIM_REALIGN_ARGS)
sim_scenario_relock_0 := $(sim_relock_args) +pll_right_start=0 +divider_right_start=0
sim_scenario_relock_1 := $(sim_relock_args) +pll_right_start=1 +divider_right_start=0
sim_scenario_relock_2 := $(sim_relock_args) +pll_right_start=0 +divider_right_start=1
sim_scenario_relock_3 := $(sim_relock_args) +pll_right_start=1 +divider_right_start=1
sim_scenario_slot_17 := +geographic_slot=17 +event_limit=20

# crossing resets that move the schedule onto the links' own: the first one, one with an orbit error
# and one that applies INPUT_DELAY, each landing at a k of 66 or more and at one below 66 (the name
# gives it), and a first one whose error frame for event 0 starts 141 core cycles after the crossing
# reset; sim/tb/check_move.py checks the line around each from its edges
SIM_MOVES := move_first_k99 move_first_k63 move_first_k45 move_orbit_k99 move_orbit_k6 move_delay_k87 \
  move_delay_k54
SIM_MOVE_RUN := sim/tb/run_move_case.sh
SIM_MOVE_ARGS := +scenario=schedule_move +move_event=1 +event_limit=6
sim_move_first_k99 = +preamble_frames=$(SIM_PREAMBLE_FRAMES) +move=first +geographic_slot=5
sim_move_first_k63 = +preamble_frames=$(SIM_PREAMBLE_FRAMES) +move=first +geographic_slot=17
sim_move_first_k45 = +preamble_frames=$(SIM_PREAMBLE_FRAMES) +move=first +geographic_slot=23
sim_move_orbit_k99 = +preamble_frames=$(SIM_PREAMBLE_FRAMES) +move=orbit +geographic_slot=5
sim_move_orbit_k6 = +preamble_frames=$(SIM_PREAMBLE_FRAMES) +move=orbit +geographic_slot=0
# the regular crossing reset that applies INPUT_DELAY comes an orbit after the first, so these runs
# need 24 more preamble frames
sim_move_delay_k87 = +preamble_frames=104 +move=input_delay +input_delay=12 +geographic_slot=5
sim_move_delay_k54 = +preamble_frames=104 +move=input_delay +input_delay=45 +geographic_slot=5

# the testbench starts its crossing reset once the reset tree of the board has released, and
# preamble frames give the receivers time to scan their delay taps before the case starts
SIM_TOP_DEFINES := -DTB_READY='!dut.core_reset && !dut.lane_left_reset && !dut.lane_right_reset' \
  -DRIGHT_LANE_CLOCK=dut.lane_right_clock
# probes of the register bus and inside units, and the start of the reset tree, which the RTL builds
# have and a synthesized netlist need not keep
SIM_PROBE_DEFINES := -DREGISTER_BUS=dut -DRESET_REQUESTS=dut.register_reset_request -DRESET_TREE \
  -DRETAINED_WRITE_ENABLE='(dut.core_register_block.settings_block.write_lands \
    || dut.core_register_block.settings_block.table_write_enable || dut.core.image.table_enable_held)'
SIM_PREAMBLE_FRAMES ?= 80

# --x-initial unique (Verilator's default, stated because runs depend on it) leaves every variable
# without an initial value at zero, or at random with +verilator+rand+reset+2 and +verilator+seed+N
SIM_VERILATOR := verilator --cc --exe --build --timing --timescale 1ps/1ps -j 0 -O3 -Wno-fatal --x-initial unique \
  --top-module tb_top \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" -CFLAGS "-DVL_USER_FINISH -DVL_USER_STOP" \
  -o Vtb_top
SIM_TOP_SOURCES = $(RTL_ALL) $(SIM_MODELS) $(SIM_TB)
SIM_STANDIN_SOURCES := rtl/common/line_code_pkg.sv $(SIM_TB) sim/tb/standin_board.sv
SIM_EXE := $(SIM_BUILD)/top/obj/Vtb_top
SIM_STANDIN_EXE := $(SIM_BUILD)/standin/obj/Vtb_top
SIM_COVERAGE_EXE := $(SIM_BUILD)/coverage/obj/Vtb_top
SIM_COVERAGE_MIN ?= 90

# verdict lines of a list of runs, and the first one that did not pass
sim-verdicts = cat $(foreach run,$(2),$(1)/$(run)/verdict) 2>/dev/null; \
  for run in $(2); do \
    grep -q ': pass,' $(1)/$$run/verdict 2>/dev/null || { echo "first failure: $$run"; exit 1; }; \
  done

.PHONY: sim sim-build sim-ci sim-scenarios sim-moves sim-selftest sim-long sim-icarus sim-coverage

$(SIM_EXE): $(SIM_TOP_SOURCES) $(SIM_MAIN)
	$(call require,rtl/top/jet_board_top.sv,sim)
	@mkdir -p $(@D)
	@echo "verilator build of the board testbench, log in $(@D)/../build.log"
	@start=$$EPOCHREALTIME; \
	$(SIM_VERILATOR) $(SIM_TOP_DEFINES) $(SIM_PROBE_DEFINES) -Mdir $(@D) $(SIM_TOP_SOURCES) $(SIM_MAIN) > $(@D)/../build.log 2>&1 \
	  || { grep -E '^%Error' $(@D)/../build.log | head -20; exit 1; }; \
	awk -v start=$$start -v stop=$$EPOCHREALTIME 'BEGIN { printf "build wall time %.0f s\n", stop - start }'

$(SIM_STANDIN_EXE): $(SIM_STANDIN_SOURCES) $(SIM_MAIN)
	@mkdir -p $(@D)
	$(SIM_VERILATOR) -DSTANDIN -Mdir $(@D) $(SIM_STANDIN_SOURCES) $(SIM_MAIN) > $(@D)/../build.log 2>&1 \
	  || { grep -E '^%Error' $(@D)/../build.log | head -20; exit 1; }

$(SIM_COVERAGE_EXE): $(SIM_TOP_SOURCES) $(SIM_MAIN)
	$(call require,rtl/top/jet_board_top.sv,sim-coverage)
	@mkdir -p $(@D)
	$(SIM_VERILATOR) --coverage-line $(SIM_TOP_DEFINES) $(SIM_PROBE_DEFINES) -Mdir $(@D) $(SIM_TOP_SOURCES) $(SIM_MAIN) \
	  > $(@D)/../build.log 2>&1 || { grep -E '^%Error' $(@D)/../build.log | head -20; exit 1; }

sim-build: $(SIM_EXE) $(SIM_STANDIN_EXE) ## build the board testbench and its stand-in board

sim: $(SIM_EXE) ## run one vector case on the board: make sim CASE=name [SIM_ARGS=+plusargs]
	$(SIM_RUN) $(SIM_EXE) $(CASE) $(SIM_BUILD)/runs/$(CASE) +preamble_frames=$(SIM_PREAMBLE_FRAMES) $(SIM_ARGS)

# every run goes ahead, the scenarios and moves first because they are the longest, SIM_CI_JOBS at a
# time, so that the report lists them all; the target then fails on the first and shows the end of its
# log
SIM_CI_JOBS ?= 4
SIM_CI_RUNS = $(SIM_CI_CASES) $(SIM_SCENARIOS) $(SIM_MOVES)

sim-ci: $(SIM_EXE) sim-selftest ## run the CI vector cases, the reset and relock scenarios and the schedule moves
	@mkdir -p $(SIM_BUILD)/runs
	@{ $(foreach run,$(SIM_SCENARIOS),echo "$(SIM_RUN) $(SIM_EXE) $(SIM_SCENARIO_CASE) $(SIM_BUILD)/runs/$(run) \
	    $(SIM_SCENARIO_ARGS) $(sim_scenario_$(run))";) \
	  $(foreach run,$(SIM_MOVES),echo "$(SIM_MOVE_RUN) $(SIM_EXE) $(SIM_SCENARIO_CASE) $(SIM_BUILD)/runs/$(run) \
	    $(sim_$(run)) $(SIM_MOVE_ARGS)";) \
	  $(foreach run,$(SIM_CI_CASES),echo "$(SIM_RUN) $(SIM_EXE) $(run) $(SIM_BUILD)/runs/$(run) \
	    +preamble_frames=$(SIM_PREAMBLE_FRAMES)";) } > $(SIM_BUILD)/ci_commands
	@start=$$(date +%s); \
	xargs -P $(SIM_CI_JOBS) -d '\n' -I{} sh -c '{} > /dev/null 2>&1' < $(SIM_BUILD)/ci_commands || true; \
	echo "sim-ci: $(words $(SIM_CI_RUNS)) runs, $(SIM_CI_JOBS) at a time, wall time $$(( $$(date +%s) - start )) s"
	@for run in $(SIM_CI_RUNS); do grep -q ': pass,' $(SIM_BUILD)/runs/$$run/verdict 2>/dev/null \
	  || { echo "---- end of $$run"; tail -n 20 $(SIM_BUILD)/runs/$$run/sim.log 2>/dev/null; \
	       tail -n 20 $(SIM_BUILD)/runs/$$run/check.log 2>/dev/null; break; }; done
	@$(call sim-verdicts,$(SIM_BUILD)/runs,$(SIM_CI_RUNS))
sim-scenarios: $(SIM_EXE) ## reset each domain alone in mid-traffic and relock PLL_R at each output phase
	-@$(foreach run,$(SIM_SCENARIOS),$(SIM_RUN) $(SIM_EXE) $(SIM_SCENARIO_CASE) $(SIM_BUILD)/runs/$(run) \
	  $(SIM_SCENARIO_ARGS) $(sim_scenario_$(run));)
	@$(call sim-verdicts,$(SIM_BUILD)/runs,$(SIM_SCENARIOS))

sim-moves: $(SIM_EXE) ## crossing resets that move the schedule: the frame in progress completed, no frame lost
	-@$(foreach run,$(SIM_MOVES),$(SIM_MOVE_RUN) $(SIM_EXE) $(SIM_SCENARIO_CASE) $(SIM_BUILD)/runs/$(run) \
	  $(sim_$(run)) $(SIM_MOVE_ARGS);)
	@$(call sim-verdicts,$(SIM_BUILD)/runs,$(SIM_MOVES))

sim-selftest: $(SIM_STANDIN_EXE) ## on a stand-in board, show that good frames pass and bad ones fail
	@mkdir -p $(SIM_BUILD)/selftest
	$(SIM_RUN) $(SIM_STANDIN_EXE) many_jets $(SIM_BUILD)/selftest/clean
	$(PYTHON) sim/tb/corrupt_symbol.py tests/cases/many_jets/expected_output.hex 300 \
	  $(SIM_BUILD)/selftest/corrupted_expected.hex
	! $(SIM_RUN) $(SIM_STANDIN_EXE) many_jets $(SIM_BUILD)/selftest/corrupted \
	  +standin_expected=$(abspath tests/cases/many_jets/expected_output.hex) \
	  +checker_expected=$(abspath $(SIM_BUILD)/selftest/corrupted_expected.hex)
	! $(SIM_RUN) $(SIM_STANDIN_EXE) many_jets $(SIM_BUILD)/selftest/late +late_bits=1
	iverilog -g2012 -o $(SIM_BUILD)/selftest/standin.vvp -s tb_top -Ptb_top.MAX_WORDS=2048 \
	  -Ptb_top.MAX_EVENTS=16 -DSTANDIN $(SIM_STANDIN_SOURCES)
	$(SIM_RUN) "vvp -n $(SIM_BUILD)/selftest/standin.vvp" no_jets $(SIM_BUILD)/selftest/known +xcheck
	! $(SIM_RUN) "vvp -n $(SIM_BUILD)/selftest/standin.vvp" no_jets $(SIM_BUILD)/selftest/unknown +xcheck \
	  +standin_unknown
	@echo "sim-selftest: the clean runs passed and the three bad runs failed"

sim-long: $(SIM_EXE) ## run long_random at full rate (outside CI) and report simulated events per wall second
	-SIM_TIMEOUT=3600 $(SIM_RUN) $(SIM_EXE) long_random $(SIM_BUILD)/runs/long_random_full \
	  +preamble_frames=$(SIM_PREAMBLE_FRAMES)
	@awk '/ events in / { events = $$1 } /wall time/ { wall = $$(NF - 1) } END { \
	  printf "%d events, one every 36 crossings (1.113 MHz at 601.2 Mb/s a link): %.1f events per wall second\n", \
	  events, events / wall }' $(SIM_BUILD)/runs/long_random_full/sim.log $(SIM_BUILD)/runs/long_random_full/verdict
	@grep -q ': pass,' $(SIM_BUILD)/runs/long_random_full/verdict

sim-icarus: ## short four-state run in Icarus: no unknown control output once the reset tree has released
	$(call require,rtl/top/jet_board_top.sv,sim-icarus)
	@mkdir -p $(SIM_BUILD)/icarus
	iverilog -g2012 -o $(SIM_BUILD)/icarus/tb_top.vvp -s tb_top -Ptb_top.MAX_WORDS=2048 -Ptb_top.MAX_EVENTS=16 \
	  $(SIM_TOP_DEFINES) $(SIM_TOP_SOURCES)
	$(SIM_RUN) "vvp -n $(SIM_BUILD)/icarus/tb_top.vvp" no_jets $(SIM_BUILD)/icarus/no_jets +xcheck

# every board run that CI makes, longest first and SIM_COVERAGE_JOBS at a time, each writing its own
# coverage file; the report merges them and fails on a run that did not finish or did not pass
SIM_COVERAGE_RUNS := $(SIM_BUILD)/coverage/runs
SIM_COVERAGE_JOBS ?= 4
SIM_COVERAGE_TIMEOUT ?= 1800
SIM_COVERAGE_NAMES = $(SIM_BOARD_CASES) $(SIM_ETH_CASES) $(SIM_SCENARIOS) $(SIM_MOVES) $(SIM_CI_CASES) \
  $(addprefix random_start_,$(SIM_RANDOM_SEEDS))
sim_coverage_file = +verilator+coverage+file+$(abspath $(SIM_COVERAGE_RUNS))/$(1)/coverage.dat
sim_coverage_command = $(SIM_RUN) $(SIM_COVERAGE_EXE) $(1) $(SIM_COVERAGE_RUNS)/$(1) \
  +preamble_frames=$(SIM_PREAMBLE_FRAMES) $(call sim_coverage_file,$(1))

sim-coverage: $(SIM_COVERAGE_EXE) ## RTL line coverage merged over every board run of CI: sim-ci, sim-eth and sim-board
	@rm -rf $(SIM_COVERAGE_RUNS); mkdir -p $(SIM_COVERAGE_RUNS)
	@{ $(foreach run,$(SIM_BOARD_CASES),echo "sim/tb/run_board_case.sh $(SIM_COVERAGE_EXE) $(run) \
	    $(SIM_COVERAGE_RUNS)/$(run) +preamble_frames=$(SIM_PREAMBLE_FRAMES) $(SIM_BOARD_ARGS) \
	    $(call sim_coverage_file,$(run))";) \
	  $(foreach run,$(SIM_ETH_CASES),echo "$(SIM_ETH_RUN) $(SIM_COVERAGE_EXE) $(run) $(SIM_COVERAGE_RUNS)/$(run) \
	    $(SIM_ETH_VECTORS) $(SIM_ETH_ARGS) $(call sim_coverage_file,$(run))";) \
	  $(foreach seed,$(SIM_RANDOM_SEEDS),echo "$(SIM_ETH_RUN) $(SIM_COVERAGE_EXE) $(SIM_RANDOM_CASE) \
	    $(SIM_COVERAGE_RUNS)/random_start_$(seed) $(SIM_ETH_VECTORS) $(SIM_RANDOM_ARGS) +verilator+seed+$(seed) \
	    $(call sim_coverage_file,random_start_$(seed))";) \
	  $(foreach run,$(SIM_SCENARIOS),echo "$(SIM_RUN) $(SIM_COVERAGE_EXE) $(SIM_SCENARIO_CASE) \
	    $(SIM_COVERAGE_RUNS)/$(run) $(SIM_SCENARIO_ARGS) $(sim_scenario_$(run)) $(call sim_coverage_file,$(run))";) \
	  $(foreach run,$(SIM_MOVES),echo "$(SIM_MOVE_RUN) $(SIM_COVERAGE_EXE) $(SIM_SCENARIO_CASE) \
	    $(SIM_COVERAGE_RUNS)/$(run) $(sim_$(run)) $(SIM_MOVE_ARGS) $(call sim_coverage_file,$(run))";) \
	  $(foreach run,$(SIM_CI_CASES),echo "$(call sim_coverage_command,$(run))";) } > $(SIM_BUILD)/coverage/commands
	@start=$$(date +%s); \
	SIM_TIMEOUT=$(SIM_COVERAGE_TIMEOUT) xargs -P $(SIM_COVERAGE_JOBS) -d '\n' -I{} sh -c '{} > /dev/null 2>&1' \
	  < $(SIM_BUILD)/coverage/commands || true; \
	echo "sim-coverage: $(words $(SIM_COVERAGE_NAMES)) runs, $(SIM_COVERAGE_JOBS) at a time, wall time $$(( $$(date +%s) - start )) s"
	$(PYTHON) sim/tb/coverage_report.py $(SIM_COVERAGE_RUNS) $(SIM_COVERAGE_NAMES) \
	  $(addprefix --known-miss ,$(SIM_BOARD_KNOWN_MISSES)) --info $(SIM_BUILD)/coverage/rtl.info \
	  --uncovered $(SIM_BUILD)/coverage/uncovered.txt --minimum $(SIM_COVERAGE_MIN)
