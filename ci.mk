# ============================================================================
# ci.mk    checks run on every landing
# ============================================================================

CI_SIGNOFF := signoff run signoff/bir_slice.toml -j 8
CI_STEPS   := ci-function ci-flow ci-early ci-floorplan ci-hash

.PHONY: ci $(CI_STEPS)

# Every step runs, and the target fails at the end if any did
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
ci-function:
	$(CI_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

ci-flow:
	$(MAKE) flow_ci

ci-early:
	$(CI_SIGNOFF) --early $(CI_BUILD)/3_1_place_global.odb --out build/signoff/ci_early

ci-floorplan:
	$(MAKE) check_ci
	$(MAKE) FLOW_BUILD=$(CI_BUILD) test_check_floorplan
	$(MAKE) FLOW_BUILD=$(CI_BUILD) check_rails
	$(MAKE) FLOW_BUILD=$(CI_BUILD) test_check_rails

ci-hash:
	$(MAKE) prove-hash prove-hash-bad-case
