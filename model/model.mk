# ==========================================================================
# model.mk  Murphi models of the ordering protocol
# ==========================================================================

MODEL_OUT     ?= build/model
MODEL_THREADS ?= 2
MODEL_RUN     := MODEL_OUT=$(MODEL_OUT) MODEL_THREADS=$(MODEL_THREADS) sh model/check.sh
MODEL_MSG     := model/bir_msg.m
MODEL_BANK    := model/bir_bank.m

.PHONY: model model-msg model-bank

model: model-msg model-bank
	@echo; cat $(MODEL_OUT)/summary-msg.txt $(MODEL_OUT)/summary-bank.txt

# --------------------------------------------------------------------------
# Message level
# --------------------------------------------------------------------------

# The first six runs must pass. The next six leave out one rule each,
# or add the overtake count, and must stop on the named counterexample.
# The last four break one line of the model to show each check firing.
model-msg:
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT); rm -f $(MODEL_OUT)/summary.txt; status=0; \
	$(MODEL_RUN) $(MODEL_MSG) msg               pass || status=1; \
	$(MODEL_RUN) $(MODEL_MSG) msg_credit2       pass SNP_CREDITS=2 || status=1; \
	$(MODEL_RUN) $(MODEL_MSG) msg_depth2        pass LINK_DEPTH=2 PLACEMENTS=2 || status=1; \
	$(MODEL_RUN) $(MODEL_MSG) msg_line_order    pass LINK_DEPTH=2 PLACEMENTS=2 ORDER_BY_LINE=true || status=1; \
	$(MODEL_RUN) $(MODEL_MSG) msg_set_full      pass LINE_COUNT=3 SNP_BUDGET=1 PLACEMENTS=2 || status=1; \
	$(MODEL_RUN) $(MODEL_MSG) msg_endless       pass LINE_COUNT=3 TAG_COUNT=1 ENDLESS=true || status=1; \
	$(MODEL_RUN) $(MODEL_MSG) msg_starve        "victim overtaken" LINE_COUNT=3 TAG_COUNT=1 ENDLESS=true STARVE_LIMIT=3 || status=1; \
	$(MODEL_RUN) $(MODEL_MSG) msg_device_waits  deadlock DEVICE_WAITS=true || status=1; \
	$(MODEL_RUN) $(MODEL_MSG) msg_order_across  deadlock ORDER_ACROSS_CLASSES=true || status=1; \
	$(MODEL_RUN) $(MODEL_MSG) msg_no_reserve    deadlock NO_CREDIT_RESERVE=true || status=1; \
	$(MODEL_RUN) $(MODEL_MSG) msg_reserve_any   deadlock LINK_DEPTH=2 PLACEMENTS=1 RESERVE_ANY_SLOT=true || status=1; \
	$(MODEL_RUN) $(MODEL_MSG) msg_share_lines   "route table" HOSTS_SHARE_LINES=true || status=1; \
	$(MODEL_RUN) $(MODEL_MSG) msg_mut_owner     "per line" 's|      return V_WAIT;|      return V_ALLOCATE;|' || status=1; \
	$(MODEL_RUN) $(MODEL_MSG) msg_mut_data      "wrong LD-ID" 's|      message.ld := entry.waiterLd;|      message.ld := 0;|' || status=1; \
	$(MODEL_RUN) $(MODEL_MSG) msg_mut_order     "ahead of an earlier" LINK_DEPTH=2 's|       & (ORDER_ACROSS_CLASSES|       \& false \& (ORDER_ACROSS_CLASSES|' || status=1; \
	$(MODEL_RUN) $(MODEL_MSG) msg_mut_credit    "(credit[route" 's|^  & credit\[route\[deviceLink.*> 0$$|  \& true|' || status=1; \
	mv $(MODEL_OUT)/summary.txt $(MODEL_OUT)/summary-msg.txt; exit $$status

# --------------------------------------------------------------------------
# Cycle level
# --------------------------------------------------------------------------

# The three-line run checks safety only, because its progress check runs
# past the time limit.
model-bank:
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT); rm -f $(MODEL_OUT)/summary.txt; status=0; \
	$(MODEL_RUN) $(MODEL_BANK) bank                pass EGRESS_STALLS=false CHECK_PROGRESS=false || status=1; \
	$(MODEL_RUN) $(MODEL_BANK) bank_progress       pass LINE_COUNT=2 || status=1; \
	$(MODEL_RUN) $(MODEL_BANK) bank_one_set        pass SET_COUNT=1 || status=1; \
	$(MODEL_RUN) $(MODEL_BANK) bank_no_bypass      "misses an earlier change" LINE_COUNT=2 NO_BYPASS=true || status=1; \
	$(MODEL_RUN) $(MODEL_BANK) bank_no_reserve     "result buffer overflow" LINE_COUNT=2 NO_FLIGHT_RESERVE=true || status=1; \
	$(MODEL_RUN) $(MODEL_BANK) bank_issue_past     "ahead of an earlier lookup" LINE_COUNT=2 CLASS_DEPTH=2 ISSUE_PAST_FLIGHT=true || status=1; \
	$(MODEL_RUN) $(MODEL_BANK) bank_short_walk     "SRAM equals the reference" LINE_COUNT=2 SHORT_WALK=true || status=1; \
	$(MODEL_RUN) $(MODEL_BANK) bank_mut_verdict    "verdict differs" LINE_COUNT=2 's|      outcome.verdict := V_WAIT;|      outcome.verdict := V_RETRY;|' || status=1; \
	$(MODEL_RUN) $(MODEL_BANK) bank_mut_lost_write "SRAM equals the reference" LINE_COUNT=2 's|        writeHeld := false;|        writeB := false;|' || status=1; \
	mv $(MODEL_OUT)/summary.txt $(MODEL_OUT)/summary-bank.txt; exit $$status
