# ============================================================================
# ci.mk    checks run on every landing
# ============================================================================

# ----------------------------------------------------------------------------
# Core budget
# ----------------------------------------------------------------------------
# Sized for the 15 cores of the CI machine. The function group, the flow and
# the hash proofs start together, and the early run and the floorplan checks
# start once the block is placed, so that no more than 6 + 7 + 2 cores are
# asked for at once. The early run times two modes at three corners on one
# core each, beside its placement survey. OpenROAD gets 2 threads since the
# power grid and the wire-length placement took as long with 1 to 6.
CI_FUNCTION_JOBS ?= 6
CI_EARLY_JOBS    ?= 7
CI_THREADS       ?= 2

CI_SIGNOFF  := signoff run signoff/bir_slice.toml
CI_OPENROAD := OPENROAD='openroad -no_init -exit -threads $(CI_THREADS)'
CI_STEPS    := ci-function ci-flow ci-early ci-floorplan ci-hash
CI_LOGS     := build/ci

.PHONY: ci $(CI_STEPS)

# ----------------------------------------------------------------------------
# All steps
# ----------------------------------------------------------------------------
# Every step runs, each into its own log, and the target fails at the end
# if any did, with the log of each step that failed.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@echo "ci: sign-off -j $(CI_FUNCTION_JOBS) and -j $(CI_EARLY_JOBS), OpenROAD $(CI_THREADS) threads, logs in $(CI_LOGS)"
	@$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) $(CI_STEPS:%=$(CI_LOGS)/%.log); \
	passed=0; failed=0; failures=; \
	for step in $(CI_STEPS); do \
	  set -- $$(cat $(CI_LOGS)/$$step.result 2>/dev/null || echo missing -); \
	  printf 'ci: %-13s %-7s %5s s\n' $$step $$1 $$2; \
	  if [ "$$1" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	for step in $$failures; do \
	  echo "ci: $$step FAILED, its log follows"; \
	  cat $(CI_LOGS)/$$step.log; \
	done; \
	test -z "$$failures" || echo "ci: failed:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A step's own make may fail, this rule never does, so that no failure
# keeps a later step from running
$(CI_LOGS)/%.log:
	@echo "ci: $* started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $@ 2>&1 < /dev/null; then result=passed; else result=FAILED; fi; \
	seconds=$$(($$(date +%s) - start)); \
	echo "$$result $$seconds" > $(CI_LOGS)/$*.result; \
	echo "ci: $* $$result after $$seconds s"

# Both read the placed database
$(CI_LOGS)/ci-early.log $(CI_LOGS)/ci-floorplan.log: $(CI_LOGS)/ci-flow.log

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
ci-function:
	$(CI_SIGNOFF) -j $(CI_FUNCTION_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

ci-flow:
	$(MAKE) $(CI_OPENROAD) flow_ci

ci-early:
	$(CI_SIGNOFF) -j $(CI_EARLY_JOBS) --early $(CI_BUILD)/3_1_place_global.odb --out build/signoff/ci_early

ci-floorplan:
	$(MAKE) $(CI_OPENROAD) check_ci
	$(MAKE) FLOW_BUILD=$(CI_BUILD) $(CI_OPENROAD) test_check_floorplan
	$(MAKE) FLOW_BUILD=$(CI_BUILD) $(CI_OPENROAD) check_rails
	$(MAKE) FLOW_BUILD=$(CI_BUILD) $(CI_OPENROAD) test_check_rails
	$(MAKE) FLOW_BUILD=$(CI_BUILD) CHECK_ODB=$(CI_BUILD)/3_1_place_global.odb $(CI_OPENROAD) check_lone_pins
	$(MAKE) FLOW_BUILD=$(CI_BUILD) $(CI_OPENROAD) test_check_lone_pins
	$(MAKE) FLOW_BUILD=$(CI_BUILD) MOVED_PIN_SOURCE=$(CI_BUILD)/2_1_floorplan.odb $(CI_OPENROAD) test_compare_revisions

ci-hash:
	$(MAKE) prove-hash prove-hash-bad-case
