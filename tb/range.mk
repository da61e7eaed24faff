# RANGE REGRESSION
# The range cases run on the bench program and judge of the sign-off runs.
# Every range case must have its run in the list, and a run that fails
# stays in it.
RANGE_RUNS = tb/range_runs.txt

.PHONY: regress-range

regress-range: $(BENCH_PROGRAM) $(RANGE_RUNS)
	@for stim in tests/cases/range_*.stim; do \
	    name=$$(basename $$stim .stim); \
	    grep -q "^+case=$$name " $(RANGE_RUNS) || { echo "regress-range: $$name has no run in $(RANGE_RUNS)"; exit 1; }; \
	done
	@failed=0; total=0; \
	while IFS= read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	    log=$(BENCH_DIR)/run.$$name.log; \
	    start=$$(date +%s.%N); \
	    timeout 900 $(BENCH_PROGRAM) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    if ( $(call bench_judge,$$log) ); then \
	        printf 'PASS  %-50s %6.2f s\n' "$$name" "$$seconds"; \
	    else \
	        printf 'FAIL  %-50s %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep -m 1 'BENCH FAIL\|ERROR\|%Error' $$log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	    total=$$((total + 1)); \
	done < $(RANGE_RUNS); \
	echo "regress-range: $$((total - failed)) passed, $$failed failed"; \
	test $$total -gt 0 && test $$failed -eq 0
