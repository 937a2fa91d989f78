# ============================================================================
# bench.mk    testbench build and runs under Verilator
# ============================================================================
# Included by the top Makefile. The design files, bench files, defines and
# runs come from designs/bir_slice_<variant>.json, so the bench runs here
# exactly as the sign-off runs it.

BENCH_VARIANTS ?= base blk
BENCH_THREADS  ?= 4
BENCH_PERIOD   ?= 1.0

# The clock-gate wrapper's ICG cell has its model in the platform. Its latch is
# a UDP that lives in the INVBUF file.
BENCH_CELLS       := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELL_MODELS := $(BENCH_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                     $(BENCH_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
               --top-module bir_slice_tb -j $(BENCH_THREADS)

# Prints one field of the design description, one item a line
BENCH_FIELD = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print("\n".join(eval(sys.argv[2], {"d": d})))'

.PHONY: bench
bench:
	@status=0; \
	for variant in $(BENCH_VARIANTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$variant || status=1; \
	done; \
	exit $$status

# Kept after a run, so that the next run does not build again
.PRECIOUS: build/tb/%/obj/bir_slice_tb

build/tb/%/obj/bir_slice_tb: designs/bir_slice_%.json tb/bir_slice_tb.sv tb/bir_ref_model.sv $(wildcard rtl/*.sv sim/*.sv)
	@mkdir -p build/tb/$*
	@files=$$($(BENCH_FIELD) $< 'd["files"] + d["bench"]["files"]' | tr '\n' ' '); \
	defines=$$($(BENCH_FIELD) $< '["+define+" + x for x in d["defines"] + d["bench"]["defines"]]' | sort -u | tr '\n' ' '); \
	echo "verilator $(BENCH_FLAGS) $$defines ... > build/tb/$*/build.log"; \
	verilator $(BENCH_FLAGS) $$defines --Mdir build/tb/$*/obj -o bir_slice_tb \
	  $(BENCH_CELL_MODELS) $$files > build/tb/$*/build.log 2>&1 || { tail -40 build/tb/$*/build.log; exit 1; }

# Every run of the variant; the runs go on after a failure and the target fails at the end
bench-%: build/tb/%/obj/bir_slice_tb
	@failed=0; index=0; \
	$(BENCH_FIELD) designs/bir_slice_$*.json 'd["bench"]["plusargs"]' > build/tb/$*/runs.txt; \
	while read -r args; do \
	  index=$$((index + 1)); \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=build/tb/$*/run_$$index.log; \
	  start=$$(date +%s%N); \
	  ./build/tb/$*/obj/bir_slice_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  millis=$$((($$(date +%s%N) - start) / 1000000)); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    printf '%-4s %-28s %6d ms  pass\n' $* "$$name" $$millis; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-4s %-28s %6d ms  FAIL  %s\n' $* "$$name" $$millis "$$(grep -m1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/     /'; \
	done < build/tb/$*/runs.txt; \
	echo "$*: $$((index - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
