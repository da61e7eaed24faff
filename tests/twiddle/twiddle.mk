TWIDDLE_DIR = build/twiddle
TWIDDLE_SETTINGS = 2 3 4 5
TWIDDLE_CASES = workload stalls long_stall sizes small ordering core_reset axil_reset holdoff

.PHONY: twiddle-settings
.PRECIOUS: $(TWIDDLE_DIR)/%/dlc_tb.sv

# CASES
$(TWIDDLE_DIR)/%/cases/done: model/gen_cases.py model/dlc_model.py
	@mkdir -p $(dir $@)
	python3 model/gen_cases.py --twiddle-multipliers $* --out $(dir $@) > $(TWIDDLE_DIR)/$*/cases.log 2>&1 \
	    || { tail -5 $(TWIDDLE_DIR)/$*/cases.log; exit 1; }
	@touch $@

# BENCH
# Verilator takes -G for the top module only, and a defparam or config that
# reaches into the bench is unsupported, so each setting is built from a copy
# of the bench whose instance carries the parameter.
$(TWIDDLE_DIR)/%/dlc_tb.sv: tb/dlc_tb.sv
	@mkdir -p $(dir $@)
	sed 's/^\( *\)dlc dut (/\1dlc #(.TWIDDLE_MULTIPLIERS($*)) dut (/' $< > $@
	@test $$(grep -c 'dlc #(.TWIDDLE_MULTIPLIERS($*)) dut (' $@) -eq 1 \
	    || { echo "$@: the instance of dlc was not found"; rm -f $@; exit 1; }

$(TWIDDLE_DIR)/%/obj/dlc_tb: $(TWIDDLE_DIR)/%/dlc_tb.sv $(BENCH_RTL) $(BENCH_MODELS) design.json tb/bench.mk
	$(BENCH_VERILATOR) --Mdir $(dir $@) --top-module dlc_tb -o dlc_tb \
	    $(BENCH_MODELS) $(BENCH_RTL) $(filter-out tb/dlc_tb.sv,$(BENCH_FILES)) $< \
	    > $(TWIDDLE_DIR)/$*/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(TWIDDLE_DIR)/$*/build.log; exit 1; }

# RUNS
# The runs are the bench's own, picked by case name. Each build must also
# reject the sizes case of another setting, which shows that the parameter
# reached the transform.
twiddle-settings: $(foreach setting,$(TWIDDLE_SETTINGS),$(TWIDDLE_DIR)/$(setting)/obj/dlc_tb) \
                  $(foreach setting,$(sort $(TWIDDLE_SETTINGS) 2 3),$(TWIDDLE_DIR)/$(setting)/cases/done)
	@$(BENCH_JSON) '"\n".join(run for run in bench["bench"]["plusargs"] \
	    if run.split()[0] in ["+case=" + name for name in "$(TWIDDLE_CASES)".split()])' > $(TWIDDLE_DIR)/runs.txt
	@test $$(wc -l < $(TWIDDLE_DIR)/runs.txt) -eq $(words $(TWIDDLE_CASES)) \
	    || { echo "twiddle-settings: a case has no run in design.json"; exit 1; }
	@failed=0; total=0; \
	for setting in $(TWIDDLE_SETTINGS); do \
	    while IFS= read -r run; do \
	        name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	        log=$(TWIDDLE_DIR)/$$setting/run.$$name.log; \
	        start=$$(date +%s.%N); \
	        timeout 900 $(TWIDDLE_DIR)/$$setting/obj/dlc_tb $$run +cases=$(TWIDDLE_DIR)/$$setting/cases \
	            +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	        seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	        if ( $(call bench_judge,$$log) ); then \
	            printf 'PASS  %d  %-50s %7.2f s\n' $$setting "$$name" "$$seconds"; \
	        else \
	            printf 'FAIL  %d  %-50s %7.2f s  %s\n' $$setting "$$name" "$$seconds" \
	                "$$(grep -m 1 'BENCH FAIL\|ERROR\|%Error' $$log)"; \
	            failed=$$((failed + 1)); \
	        fi; \
	        total=$$((total + 1)); \
	    done < $(TWIDDLE_DIR)/runs.txt; \
	    other=$$((setting == 3 ? 2 : 3)); \
	    log=$(TWIDDLE_DIR)/$$setting/run.cross.log; \
	    timeout 900 $(TWIDDLE_DIR)/$$setting/obj/dlc_tb +case=sizes +cases=$(TWIDDLE_DIR)/$$other/cases \
	        +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	    if grep -q 'sample mismatch' $$log; then \
	        printf 'PASS  %d  %-50s %9s  %s\n' $$setting "case=sizes of setting $$other" "" "rejected as it must be"; \
	    else \
	        printf 'FAIL  %d  %-50s %9s  %s\n' $$setting "case=sizes of setting $$other" "" "not rejected by a sample mismatch"; \
	        failed=$$((failed + 1)); \
	    fi; \
	    total=$$((total + 1)); \
	done; \
	echo "twiddle-settings: $$((total - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
