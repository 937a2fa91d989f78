# ============================================================================
# ci.mk    checks run on every landing
# ============================================================================

# ----------------------------------------------------------------------------
# Core budget
# ----------------------------------------------------------------------------
# Sized for the 15 cores of the CI machine, with both revisions through the
# same steps side by side. The function groups, the two flows and the hash
# proofs start together (6 + 6 + 1 + 1 + 1 cores). Each early run starts
# once its revision is placed, by which time the function groups have ended, beside
# the floorplan checks (6 + 6 + 2). An early run times two modes at three
# corners on one core each, and its short tap survey waits for a free one.
# Most flow stages set 8 OpenROAD threads of their own but keep about one
# core busy, and CI_THREADS holds the floorplan checks to 2.
CI_FUNCTION_JOBS ?= 6
CI_EARLY_JOBS    ?= 6
CI_THREADS       ?= 2

CI_SIGNOFF  := signoff run signoff/bir_slice.toml
CI_FUNCTION := lock,design,bench,mutants,coverage
CI_OPENROAD := OPENROAD='openroad -no_init -exit -threads $(CI_THREADS)'
CI_STEPS    := ci-function ci-function-blk ci-flow ci-flow-blk ci-early ci-early-blk ci-floorplan ci-hash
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
	  printf 'ci: %-16s %-7s %5s s\n' $$step $$1 $$2; \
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

# Each reads its revision's placed database
$(CI_LOGS)/ci-early.log $(CI_LOGS)/ci-floorplan.log: $(CI_LOGS)/ci-flow.log
$(CI_LOGS)/ci-early-blk.log: $(CI_LOGS)/ci-flow-blk.log

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
ci-function:
	$(CI_SIGNOFF) -D variant=base -j $(CI_FUNCTION_JOBS) --only $(CI_FUNCTION) --out build/signoff/ci_function

ci-function-blk:
	$(CI_SIGNOFF) -D variant=blk -j $(CI_FUNCTION_JOBS) --only $(CI_FUNCTION) --out build/signoff/ci_function_blk

ci-flow:
	$(MAKE) $(CI_OPENROAD) flow_ci

ci-flow-blk:
	$(MAKE) $(CI_OPENROAD) flow_ci_blk

ci-early:
	$(CI_SIGNOFF) -D variant=base -j $(CI_EARLY_JOBS) --early $(CI_BUILD)/3_1_place_global.odb --out build/signoff/ci_early

ci-early-blk:
	$(CI_SIGNOFF) -D variant=blk -j $(CI_EARLY_JOBS) --early $(CI_BLK_BUILD)/3_1_place_global.odb --out build/signoff/ci_early_blk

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
