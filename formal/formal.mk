# ============================================================================
# formal.mk    line hash proofs
# ============================================================================

FORMAL_BANKS := 7 8 9 10
FORMAL_BUILD := build/formal

# $(1) package, $(2) bank count, $(3) log
prove_hash_run = TMPDIR=/tmp yosys -q -l $(3) -p " \
  read_slang $(1) formal/bir_hash_check.sv --top bir_hash_check -G NUM_BANKS=$(2); \
  prep -top bir_hash_check; \
  flatten; \
  chformal -lower; \
  sat -prove-asserts -verify -show-ports"

.PHONY: prove-hash prove-hash-bad-case $(FORMAL_BANKS:%=prove-hash-%)

# ----------------------------------------------------------------------------
# One-to-one line hash at every bank count
# ----------------------------------------------------------------------------
prove-hash: $(FORMAL_BANKS:%=prove-hash-%)

$(FORMAL_BANKS:%=prove-hash-%): prove-hash-%:
	@mkdir -p $(FORMAL_BUILD)
	$(call prove_hash_run,rtl/bir_pkg.sv,$*,$(FORMAL_BUILD)/hash_$*.log)
	@grep -q "Import proof for assert" $(FORMAL_BUILD)/hash_$*.log
	@grep -q "no model found: SUCCESS" $(FORMAL_BUILD)/hash_$*.log
	@echo "prove-hash NUM_BANKS=$*: PASS"

# ----------------------------------------------------------------------------
# Broken hash, must fail
# ----------------------------------------------------------------------------
prove-hash-bad-case:
	@mkdir -p $(FORMAL_BUILD)/bad_case
	patch -s -o - rtl/bir_pkg.sv tests/cases/hash_tag_shift.patch > $(FORMAL_BUILD)/bad_case/bir_pkg.sv
	@for banks in 7 9 10; do \
	  log=$(FORMAL_BUILD)/bad_case/hash_$$banks.log; \
	  if $(call prove_hash_run,$(FORMAL_BUILD)/bad_case/bir_pkg.sv,$$banks,$$log) > /dev/null 2>&1; then \
	    echo "prove-hash-bad-case NUM_BANKS=$$banks: proof passed on the broken hash"; exit 1; \
	  fi; \
	  grep -q "model found: FAIL" $$log || { echo "prove-hash-bad-case NUM_BANKS=$$banks: no counterexample in $$log"; exit 1; }; \
	  echo "prove-hash-bad-case NUM_BANKS=$$banks: FAIL as expected"; \
	done
