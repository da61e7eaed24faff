BENCH_DIR = build/bench
BENCH_PROGRAM = $(BENCH_DIR)/obj/dlc_tb
BENCH_JSON = python3 -c 'import json, sys; bench = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_RTL = $(shell $(BENCH_JSON) '" ".join(bench["files"])')
BENCH_FILES = $(shell $(BENCH_JSON) '" ".join(bench["bench"]["files"])')
BENCH_PERIOD = $(shell $(BENCH_JSON) 'bench["clocks"][0]["period_ns"]')
BENCH_MODELS = sim/fakeram7_256x256.v sim/fakeram_256x128.v sim/fakeram_256x64.v \
               sim/fakeram7_128x64.v sim/fakeregfile_64x64.v sim/ICGx2_ASAP7_75t_R.v

# The model stays single-threaded, and only the C++ compile runs on four cores.
BENCH_VERILATOR = verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY

# A run passes when its last line, Verilator's own report aside, is BENCH PASS.
define bench_judge
	grep -q 'BENCH FAIL\|%Error' $(1) && exit 1; \
	grep -v '^- \|^FIGURE \|^SIGNOFF \|^ *$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS'
endef

.PHONY: bench bench-build bench-run

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) design.json tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --Mdir $(BENCH_DIR)/obj --top-module dlc_tb -o dlc_tb \
	    $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_PROGRAM)
	@$(BENCH_JSON) '"\n".join(bench["bench"]["plusargs"])' > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while IFS= read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	    log=$(BENCH_DIR)/run.$$name.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_PROGRAM) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    if ( $(call bench_judge,$$log) ); then \
	        printf 'PASS  %-50s %6.2f s\n' "$$name" "$$seconds"; \
	    else \
	        printf 'FAIL  %-50s %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep -m 1 'BENCH FAIL\|ERROR\|%Error' $$log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	    grep '^FIGURE ' $$log || true; \
	done < $(BENCH_DIR)/runs.txt; \
	total=$$(wc -l < $(BENCH_DIR)/runs.txt); \
	echo "bench: $$((total - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

bench-run: $(BENCH_PROGRAM)
	@test -n "$(RUN)" || { echo "usage: make bench-run RUN='+case=NAME ...'"; exit 1; }
	@$(BENCH_PROGRAM) $(RUN) +period_ns=$(BENCH_PERIOD) 2>&1 < /dev/null | tee $(BENCH_DIR)/run.log
	@$(call bench_judge,$(BENCH_DIR)/run.log)

# REGRESSION
# Runs outside the sign-off list, one per line of the run list, on the same
# bench program and judge. Up to four runs go at a time.
REGRESS_RUNS ?= tb/regress.txt
REGRESS_DIR = $(BENCH_DIR)/regress
REGRESS_JOBS = 4

.PHONY: regress

regress: $(BENCH_PROGRAM)
	@test -s $(REGRESS_RUNS) || { echo "regress: no runs in $(REGRESS_RUNS)"; exit 1; }
	@rm -rf $(REGRESS_DIR) && mkdir -p $(REGRESS_DIR)
	@start=$$(date +%s.%N); \
	xargs -d '\n' -P $(REGRESS_JOBS) -I RUN sh -c ' \
	    name=$$(echo "RUN" | sed "s/^+//; s/ +/,/g"); \
	    log=$(REGRESS_DIR)/run.$$name.log; \
	    start=$$(date +%s.%N); \
	    timeout 900 $(BENCH_PROGRAM) RUN +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	    awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }" > $$log.seconds' < $(REGRESS_RUNS); \
	failed=0; \
	while IFS= read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	    log=$(REGRESS_DIR)/run.$$name.log; \
	    seconds=$$(cat $$log.seconds 2>/dev/null || echo -); \
	    if test -f $$log && ( $(call bench_judge,$$log) ); then \
	        printf 'PASS  %-50s %6s s\n' "$$name" "$$seconds"; \
	    else \
	        printf 'FAIL  %-50s %6s s  %s\n' "$$name" "$$seconds" "$$(grep -m 1 'BENCH FAIL\|ERROR\|%Error' $$log 2>/dev/null)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < $(REGRESS_RUNS); \
	total=$$(wc -l < $(REGRESS_RUNS)); \
	echo "regress: $$((total - failed)) passed, $$failed failed, $$(awk "BEGIN { printf \"%.0f\", $$(date +%s.%N) - $$start }") s"; \
	test $$failed -eq 0

-include tb/range.mk
