# board cases of the readout, playback, spy and holdover: the board testbench with the timing
# pair and host requests of each case, then the checks of its Ethernet capture and line logs
SIM_BOARD_CASES := dr7_holdover playback spy dr12_accept_burst dr3_accept_offset readout_records core_reset_accepts \
  slot_change_accepts eth_reset_records
SIM_BOARD_RUNS := $(SIM_BUILD)/board
SIM_BOARD_JOBS ?= 3
SIM_BOARD_TIMEOUT ?= 900
SIM_BOARD_ARGS ?=

# cases that fail on a listed design miss; each still runs and is reported, and the target fails
# if one of them passes or has no verdict
SIM_BOARD_KNOWN_MISSES :=

.PHONY: sim-board sim-board-selftest

# every case runs so that the report lists them all, and the target then fails on the first
sim-board: $(SIM_EXE) sim-board-selftest ## run the readout, playback, spy and holdover board cases and check them
	@mkdir -p $(SIM_BOARD_RUNS)
	@start=$$(date +%s); \
	printf '%s\n' $(SIM_BOARD_CASES) | SIM_TIMEOUT=$(SIM_BOARD_TIMEOUT) xargs -P $(SIM_BOARD_JOBS) -I{} \
	  sh -c 'sim/tb/run_board_case.sh $(SIM_EXE) {} $(SIM_BOARD_RUNS)/{} +preamble_frames=$(SIM_PREAMBLE_FRAMES) \
	    $(SIM_BOARD_ARGS) > $(SIM_BOARD_RUNS)/{}.out 2>&1'; \
	echo "sim-board: $(words $(SIM_BOARD_CASES)) cases, $(SIM_BOARD_JOBS) at a time, wall time $$(( $$(date +%s) - start )) s"
	@$(call sim-verdicts,$(SIM_BOARD_RUNS),$(filter-out $(SIM_BOARD_KNOWN_MISSES),$(SIM_BOARD_CASES)))
	@for run in $(SIM_BOARD_KNOWN_MISSES); do \
	  if grep -q ': pass,' $(SIM_BOARD_RUNS)/$$run/verdict 2>/dev/null; then \
	    echo "known miss $$run now passes: take it off SIM_BOARD_KNOWN_MISSES and the README"; exit 1; fi; \
	  test -s $(SIM_BOARD_RUNS)/$$run/verdict || { echo "known miss $$run: no verdict"; exit 1; }; \
	  echo "known miss (README known issues): $$(cat $(SIM_BOARD_RUNS)/$$run/verdict)"; \
	done

sim-board-selftest: ## show that the board checks pass a stand-in that follows the model and fail each planted fault
	$(PYTHON) sim/tb/board_selftest.py tests/cases $(SIM_BUILD)/board_selftest
