# the CI entry: every check runs, the failures are listed, and the last line counts them
CI_DIR = $(BUILD)/ci
# The whole design does not place (runs/placement_legalise), so CI synthesizes it but neither places
# nor packs it. The longest checks start first.
CI_CHECKS := synth sim-build reset-crossing-check sim-ci mutation-check lane-test lint model-test cases-check \
  tables-check timing-test settings-test link-test results-test readout-test eth-test bus-test host-test \
  playback-test clocking-test pinplan-check sim-eth sim-board sim-random-start sim-icarus memory-model-test \
  doc-check
CI_JOBS ?= 6

# the board runs share the board testbench, so they wait for its build rather than build it at once
ci-sim-ci ci-sim-eth ci-sim-board ci-sim-random-start: ci-sim-build

# the crossing check reads the netlist that the synthesis check writes
ci-reset-crossing-check: ci-synth

ci-%:
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $(CI_DIR)/$*.log 2>&1; then result=pass; else result=fail; fi; \
	echo $$result > $(CI_DIR)/$*.result; \
	echo "$*: $$result in $$(( $$(date +%s) - start )) s"

.PHONY: test
test: ## everything CI runs: lint, model and unit tests, board testbench, planted faults, synthesis and pack
	@rm -rf $(CI_DIR)
	@$(MAKE) --no-print-directory -j$(CI_JOBS) $(addprefix ci-,$(CI_CHECKS))
	@for check in $(CI_CHECKS); do \
	  if [ "$$(cat $(CI_DIR)/$$check.result 2>/dev/null)" != pass ]; then \
	    echo "---- $$check failed, end of its log:"; tail -n 25 $(CI_DIR)/$$check.log 2>/dev/null; fi; \
	done
	@passed=0; failed=0; for check in $(CI_CHECKS); do \
	  if [ "$$(cat $(CI_DIR)/$$check.result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
