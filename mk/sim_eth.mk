# Ethernet and register bus cases: the PHY model sends each case's frames while long_random runs on
# the links, whose first two events are compared; resets and settings changes wait until after them
SIM_ETH_CASES := eth_arp eth_icmp eth_ignored eth_registers eth_retained eth_sequence eth_ppm_fast eth_ppm_slow \
  dr8_access_reset_core dr8_access_reset_lane_left dr8_access_reset_lane_right dr8_access_reset_phy_receive dr8_access_reset_ethernet \
  reset_retained_write eth_register_map lane_reset_input_errors requested_core_reset
SIM_ETH_VECTORS := long_random
SIM_ETH_ARGS = +preamble_frames=$(SIM_PREAMBLE_FRAMES) +event_limit=2
SIM_ETH_RUN := sim/tb/run_eth_case.sh
SIM_ETH_TOOLS := sim/tb/eth_frames.py sim/tb/eth_host.py sim/tb/eth_cases.py sim/tb/eth_fake.py
SIM_LOOPBACK_EXE := $(SIM_BUILD)/loopback/obj/Vrgmii_loopback
SIM_ETH_FAKE_FAULTS := eth_arp:fcs eth_icmp:ip_checksum eth_registers:udp_checksum eth_sequence:replay \
  reset_retained_write:cut_effect dr8_access_reset_core:cut_effect eth_arp:extra_frame dr8_access_reset_core:no_monitor \
  dr8_access_reset_core:early_access eth_register_map:mdio_busy eth_register_map:event_rate \
  lane_reset_input_errors:input_errors

.PHONY: sim-eth sim-eth-selftest

$(SIM_LOOPBACK_EXE): sim/tb/tb_line_pkg.sv sim/tb/rgmii_phy.sv sim/tb/rgmii_loopback.sv
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal --top-module rgmii_loopback -Mdir $(@D) \
	  $^ -o Vrgmii_loopback > $(@D)/../build.log 2>&1 || { grep -E '^%Error' $(@D)/../build.log | head -20; exit 1; }

# every run goes ahead so that the report lists them all, and the target then fails on the first;
# the cases run SIM_ETH_JOBS at a time, each one simulator process
SIM_ETH_JOBS ?= 4

sim-eth: $(SIM_EXE) sim-eth-selftest ## Ethernet and register bus cases on the board, with DR-8 resets
	@start=$$(date +%s); \
	printf '%s\n' $(SIM_ETH_CASES) | xargs -P $(SIM_ETH_JOBS) -I '{}' $(SIM_ETH_RUN) $(SIM_EXE) '{}' \
	  $(SIM_BUILD)/eth/'{}' $(SIM_ETH_VECTORS) $(SIM_ETH_ARGS) || true; \
	echo "sim-eth: cases ran in $$(( $$(date +%s) - start )) s with $(SIM_ETH_JOBS) at a time"
	@$(call sim-verdicts,$(SIM_BUILD)/eth,$(SIM_ETH_CASES))

# the PHY model against an echo at both clock offsets, then the checks against a fake board that
# follows the specification; a flipped byte, a PHY clock on the data edges, a wrong expected value
# and each planted fault of the fake must fail
sim-eth-selftest: $(SIM_LOOPBACK_EXE) ## show that the PHY model works and that the Ethernet checks fail on bad input
	@rm -rf $(SIM_BUILD)/eth-selftest; mkdir -p $(SIM_BUILD)/eth-selftest
	@set -e; cd $(SIM_BUILD)/eth-selftest; tools=$(CURDIR)/sim/tb; \
	loopback() { mkdir -p $$1; $(PYTHON) $$tools/eth_cases.py frames eth_ignored $$1 > /dev/null; \
	  timeout 120 $(abspath $(SIM_LOOPBACK_EXE)) +phy_frames=$$1/phy_frames.txt +phy_capture=$$1/phy_capture.txt \
	    +phy_ppm=$$2 $${@:3} > $$1/sim.log 2>&1 || true; \
	  $(PYTHON) $$tools/eth_cases.py loopback - $$1 --ppm $$2 > $$1/check.log; }; \
	loopback fast 100 || { echo "loopback at +100 ppm fails"; exit 1; }; \
	loopback slow -100 || { echo "loopback at -100 ppm fails"; exit 1; }; \
	if loopback flipped 100 +loopback_flip=3; then echo "a flipped byte passed the loopback"; exit 1; fi; \
	if loopback edge_clock -100 +phy_clock_delay=0; then echo "a clock on the data edges passed"; exit 1; fi; \
	echo "loopback: both clock offsets pass, a flipped byte and a clock on the data edges fail"; \
	for name in $(SIM_ETH_CASES) $(SIM_RANDOM_CASE); do \
	  $(PYTHON) $$tools/eth_fake.py $$name fake_$$name; \
	  $(PYTHON) $$tools/eth_cases.py check $$name fake_$$name > fake_$$name/check.log \
	    || { echo "fake board: $$name fails"; tail -n 5 fake_$$name/check.log; exit 1; }; \
	done; \
	if $(PYTHON) $$tools/eth_cases.py check eth_registers fake_eth_registers --plant expected > planted_expected.log; \
	  then echo "a wrong expected value passed"; exit 1; fi; \
	for pair in $(SIM_ETH_FAKE_FAULTS); do \
	  name=$${pair%%:*}; fault=$${pair#*:}; \
	  $(PYTHON) $$tools/eth_fake.py $$name fault_$${fault}_$${name} --fault $$fault; \
	  if $(PYTHON) $$tools/eth_cases.py check $$name fault_$${fault}_$${name} > fault_$${fault}_$${name}.log; then \
	    echo "planted fault $$fault in $$name passed the checks"; exit 1; fi; \
	done; \
	echo "fake board: every case passes, a wrong expected value and $(words $(SIM_ETH_FAKE_FAULTS)) planted faults fail"

# Random start: every variable without an initial value in the RTL starts random, as a four-state
# run would leave it unknown, and each seed gives other values. power_on_start sends its first frame
# at the end of the power-on reset, and events 0 to 7 of long_random, which are compared, hold a
# jet in every eta row. The seeds are run-time options of the CI executable. Seeds 9, 11 and 12
# start the bank write strobe of the event image high, on rows 23, 13 and 17.
SIM_RANDOM_CASE := power_on_start
SIM_RANDOM_SEEDS := 1 9 11 12
SIM_RANDOM_ARGS = +preamble_frames=$(SIM_PREAMBLE_FRAMES) +event_limit=8 +verilator+rand+reset+2
SIM_RANDOM_JOBS ?= 2

.PHONY: sim-random-start

sim-random-start: $(SIM_EXE) ## the first frames after the power-on reset and events in every eta row, from random start values
	@start=$$(date +%s); \
	printf '%s\n' $(SIM_RANDOM_SEEDS) | xargs -P $(SIM_RANDOM_JOBS) -I '{}' $(SIM_ETH_RUN) $(SIM_EXE) $(SIM_RANDOM_CASE) \
	  $(SIM_BUILD)/random_start/seed_'{}' $(SIM_ETH_VECTORS) $(SIM_RANDOM_ARGS) +verilator+seed+'{}' || true; \
	echo "sim-random-start: seeds $(SIM_RANDOM_SEEDS) ran in $$(( $$(date +%s) - start )) s with $(SIM_RANDOM_JOBS) at a time"
	@$(call sim-verdicts,$(SIM_BUILD)/random_start,$(addprefix seed_,$(SIM_RANDOM_SEEDS)))
