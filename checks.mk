# ============================================================================
# checks.mk    scan shift and reset simulation of the netlist
# ============================================================================
# Included by the top Makefile. Both checks read the netlist as built and
# never rebuild it.

CHECK_NETLIST ?= build/flow/$(VARIANT)/6_final.v
SCAN_CHAINS   ?= build/flow/$(VARIANT)/scan_chains_ordered.txt
CHECKS_BUILD  ?= build/checks/$(VARIANT)
CHECKS_TESTS  := $(CHECKS_BUILD)/tests

SCAN_SHIFT := python3 scripts/scan_shift.py --chains $(SCAN_CHAINS)
RESET_SIM  := python3 scripts/reset_sim.py
FAULTS     := python3 tests/cases/netlist_faults.py

# Chain that the failing case shortens by one flop
TEST_SCAN_CHAIN := 5

.PHONY: scan_shift reset_sim test_scan_shift test_reset_sim

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
scan_shift:
	@mkdir -p $(CHECKS_BUILD)
	@$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/scan_shift \
	    > $(CHECKS_BUILD)/scan_shift.rpt 2>&1; status=$$?; cat $(CHECKS_BUILD)/scan_shift.rpt; exit $$status

reset_sim:
	@mkdir -p $(CHECKS_BUILD)
	@$(RESET_SIM) --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/reset_sim \
	    > $(CHECKS_BUILD)/reset_sim.rpt 2>&1; status=$$?; cat $(CHECKS_BUILD)/reset_sim.rpt; exit $$status

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
# A chain that skips its middle flop must fail as exactly that chain, one
# flop shorter than listed.
test_scan_shift:
	@mkdir -p $(CHECKS_TESTS)
	$(FAULTS) scan-skip $(CHECK_NETLIST) $(CHECKS_TESTS)/scan_skip.v --chains $(SCAN_CHAINS) --chain $(TEST_SCAN_CHAIN)
	@report=$(CHECKS_TESTS)/scan_skip.rpt; \
	if $(SCAN_SHIFT) --netlist $(CHECKS_TESTS)/scan_skip.v --out $(CHECKS_TESTS)/scan_skip > $$report 2>&1; then \
	    cat $$report; echo "test_scan_shift: scan_shift passed a chain that skips a flop"; exit 1; \
	fi; \
	cat $$report; \
	grep -qx 'SCAN SHIFT FAIL' $$report && \
	test "$$(grep -c '^FAIL ' $$report)" -eq 1 && \
	grep -qx 'FAIL chain $(TEST_SCAN_CHAIN): length differs' $$report && \
	awk '$$1 == $(TEST_SCAN_CHAIN) && $$4 == $$3 - 1 { found = 1 } END { exit !found }' $$report || \
	{ echo "test_scan_shift: scan_shift failed for another reason"; exit 1; }; \
	echo "test_scan_shift: scan_shift failed the broken chain as it must"

# A link-ready flop without its reset must leave that output unknown after
# release, and nothing unknown while the reset holds the output at 0.
test_reset_sim:
	@mkdir -p $(CHECKS_TESTS)
	$(FAULTS) no-reset $(CHECK_NETLIST) $(CHECKS_TESTS)/no_reset.v
	@report=$(CHECKS_TESTS)/no_reset.rpt; \
	if $(RESET_SIM) --netlist $(CHECKS_TESTS)/no_reset.v --out $(CHECKS_TESTS)/no_reset > $$report 2>&1; then \
	    cat $$report; echo "test_reset_sim: reset_sim passed a flop without its reset"; exit 1; \
	fi; \
	cat $$report; \
	grep -qx 'RESET SIM FAIL' $$report && \
	grep -q '^FAIL dev_link_up bits 2 unknown after release,' $$report && \
	! grep -q '^FAIL .* in reset,' $$report || \
	{ echo "test_reset_sim: reset_sim failed for another reason"; exit 1; }; \
	echo "test_reset_sim: reset_sim failed the flop without its reset as it must"
