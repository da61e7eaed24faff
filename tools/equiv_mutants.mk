# MUTANTS PROVED EQUIVALENT
# Each mutant is a one-line change in a copy of the RTL. The unit that holds
# the whole argument is synthesized from the copy and proved twice: against
# the mutant RTL (link) and against the RTL (mutant).
MUTANTS_DIR = $(EQUIV_DIR)/mutants
MUTANTS_WALL = 900
MUTANTS_THREADS = 4
EQUIV_MUTANTS = 20 26 96
EQUIV_MUTANT_FAULTS = 20_zero 26_zero 96_late

# Mutant 20: read_pending of u_delay10 loses its reset. Line 30 also resets
# hold_valid, so the change is made where read_pending takes its reset value.
# The wrapper alone is not enough, because a read issued while reset_n is low
# sets the flag, and only the transform keeps chip_enable low in reset.
MUTANT_20_TOP = dlc_ifft
MUTANT_20_FILE = dlc_ram_256x128.v
MUTANT_20_LINE = 31
MUTANT_20_OLD = read_pending <= 1'b0;
MUTANT_20_NEW = read_pending <= chip_enable & ~write_enable;

# Mutant 26: ~advance stuck at 1 in the enable of the hold gate. The
# argument needs only the wrapper, so the proof covers every instance.
MUTANT_26_TOP = dlc_ram_256x256
MUTANT_26_FILE = dlc_ram_256x256.v
MUTANT_26_LINE = 54
MUTANT_26_OLD = ~advance & read_pending
MUTANT_26_NEW = 1'b1 & read_pending

# Mutant 96: grid 1 is handed over a cycle late when a read of grid 0
# starts, a cycle in which the read side does not look at grid_ready. The
# proof needs both units, so it is made on the pair as the top joins them.
MUTANT_96_TOP = dlc_order_grid
MUTANT_96_SOURCES = formal/dlc_order_grid.v
MUTANT_96_FILE = dlc_order.v
MUTANT_96_LINE = 214
MUTANT_96_OLD = read_start & read_pointer
MUTANT_96_NEW = read_start & 1'b1

# Faults that the proofs must find
MUTANT_20_zero_TOP = dlc_ifft
MUTANT_20_zero_FILE = dlc_ram_256x128.v
MUTANT_20_zero_LINE = 34
MUTANT_20_zero_OLD = read_pending <= chip_enable & ~write_enable;
MUTANT_20_zero_NEW = read_pending <= 1'b0;

MUTANT_26_zero_TOP = dlc_ram_256x256
MUTANT_26_zero_FILE = dlc_ram_256x256.v
MUTANT_26_zero_LINE = 54
MUTANT_26_zero_OLD = ~advance & read_pending
MUTANT_26_zero_NEW = 1'b0 & read_pending

# read_pointer stuck at 0 in the same place changes nothing, even at the
# order unit's ports, so this fault delays the first hand-over of grid 0
# instead, while the read side may be waiting for it.
MUTANT_96_late_TOP = dlc_order_grid
MUTANT_96_late_SOURCES = formal/dlc_order_grid.v
MUTANT_96_late_FILE = dlc_order.v
MUTANT_96_late_LINE = 213
MUTANT_96_late_OLD = strobe_taken & order_valid & ~fill
MUTANT_96_late_NEW = 1'b0

.PHONY: equiv-mutants equiv-mutants-fault
.NOTPARALLEL: equiv-mutants equiv-mutants-fault

mutant_top = $(or $(MUTANT_$(1)_TOP),$(error mutant $(1) is not defined in tools/equiv_mutants.mk))
mutant_parameters = $(if $(filter dlc_ifft,$(call mutant_top,$(1))),$(SYNTH_PARAMETERS))
mutant_sources = $(MUTANT_$(1)_SOURCES)

# MUTANT RTL
$(MUTANTS_DIR)/%/change.txt: $(RTL) tools/equiv_rtl_mutant.py tools/equiv_mutants.mk
	@mkdir -p $(dir $@)
	python3 tools/equiv_rtl_mutant.py --rtl rtl --file $(MUTANT_$*_FILE) --line $(MUTANT_$*_LINE) \
	    --old "$(MUTANT_$*_OLD)" --new "$(MUTANT_$*_NEW)" $(MUTANTS_DIR)/$*/rtl > $@.new
	@mv $@.new $@
	@cat $@

# UNIT NETLISTS
$(MUTANTS_DIR)/%/synth/net.v: $(MUTANTS_DIR)/%/change.txt tools/synth_unit.tcl $(wildcard formal/*.v)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(MUTANTS_THREADS) SYNTH_PARAMETERS="$(call mutant_parameters,$*)" \
	    gatesyn tools/synth_unit.tcl $(dir $@) $(call mutant_top,$*) $(MUTANTS_DIR)/$*/rtl/*.v $(call mutant_sources,$*) \
	    > $(MUTANTS_DIR)/$*/synth.log 2>&1 || { tail -20 $(MUTANTS_DIR)/$*/synth.log; exit 1; }

# REFERENCES
$(MUTANTS_DIR)/%/mutant/in/ref.v: $(RTL) tools/equiv_mutants.mk $(wildcard formal/*.v)
	@mkdir -p $(dir $@)
	gatesyn ref --top $(call mutant_top,$*) $(addprefix -G ,$(call mutant_parameters,$*)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --findings $(dir $@)ref.findings -o $@ $(RTL) $(call mutant_sources,$*) \
	    > $(MUTANTS_DIR)/$*/mutant/ref.log 2>&1 || { tail -20 $(MUTANTS_DIR)/$*/mutant/ref.log; exit 1; }

$(MUTANTS_DIR)/%/link/in/ref.v: $(MUTANTS_DIR)/%/change.txt $(wildcard formal/*.v)
	@mkdir -p $(dir $@)
	gatesyn ref --top $(call mutant_top,$*) $(addprefix -G ,$(call mutant_parameters,$*)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --findings $(dir $@)ref.findings -o $@ $(MUTANTS_DIR)/$*/rtl/*.v $(call mutant_sources,$*) \
	    > $(MUTANTS_DIR)/$*/link/ref.log 2>&1 || { tail -20 $(MUTANTS_DIR)/$*/link/ref.log; exit 1; }

# CANDIDATES
$(MUTANTS_DIR)/%/mutant/in/net.v: $(MUTANTS_DIR)/%/synth/net.v
	@mkdir -p $(dir $@)
	rm -rf $(dir $@)stages
	cp $< $@
	cp -r $(MUTANTS_DIR)/$*/synth/stages $(dir $@)stages

$(MUTANTS_DIR)/%/link/in/net.v: $(MUTANTS_DIR)/%/synth/net.v
	@mkdir -p $(dir $@)
	rm -rf $(dir $@)stages
	cp $< $@
	cp -r $(MUTANTS_DIR)/$*/synth/stages $(dir $@)stages

# JOBS
# Both designs start from one clock of reset_n low and are compared from
# then on. Without a named reset the search finds no relation for mutant 26,
# whose hold_data differs between the designs while hold_valid is clear.
MUTANTS_JOB = python3 tools/equiv_job.py --boxes in/ref.v.boxes $(addprefix --lib ,$(EQUIV_LIBS)) --clock clk \
    --mode reset --reset reset_n=0 --reset-cycles 1 --golden in/ref.v --candidate in/net.v \
    --hints in/stages --threads $(MUTANTS_THREADS) --wall $(MUTANTS_WALL) --report report.json --log eqcheck.log

$(MUTANTS_DIR)/%/mutant/job.yaml: tools/equiv_job.py tools/equiv_mutants.mk
	@mkdir -p $(dir $@)
	$(MUTANTS_JOB) --top $(call mutant_top,$*) $@

$(MUTANTS_DIR)/%/link/job.yaml: tools/equiv_job.py tools/equiv_mutants.mk
	@mkdir -p $(dir $@)
	$(MUTANTS_JOB) --top $(call mutant_top,$*) $@

# PROOFS
# Each proof writes one line: mutant, proof, exit status, seconds, verdict.
define release_prove
	@cd $(1) && start=$$(date +%s) && status=0 && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	    verdict=$$(grep -h 'Verdict:' eqcheck.out | sed 's/^.*Verdict: //' | cut -c1-400); \
	    printf '%-8s %-8s exit %s  %4s s  %s\n' $(2) $(3) $$status $$(( $$(date +%s) - start )) "$${verdict:-none}" > result.txt; \
	    cat result.txt
endef

$(MUTANTS_DIR)/%/mutant/result.txt: $(MUTANTS_DIR)/%/mutant/in/ref.v $(MUTANTS_DIR)/%/mutant/in/net.v $(MUTANTS_DIR)/%/mutant/job.yaml FORCE
	$(call release_prove,$(MUTANTS_DIR)/$*/mutant,$*,mutant)

$(MUTANTS_DIR)/%/link/result.txt: $(MUTANTS_DIR)/%/link/in/ref.v $(MUTANTS_DIR)/%/link/in/net.v \
        $(MUTANTS_DIR)/%/link/job.yaml FORCE
	$(call release_prove,$(MUTANTS_DIR)/$*/link,$*,link)

.PRECIOUS: $(MUTANTS_DIR)/%/change.txt $(MUTANTS_DIR)/%/synth/net.v $(MUTANTS_DIR)/%/mutant/in/ref.v \
    $(MUTANTS_DIR)/%/link/in/ref.v $(MUTANTS_DIR)/%/mutant/in/net.v $(MUTANTS_DIR)/%/link/in/net.v \
    $(MUTANTS_DIR)/%/mutant/job.yaml $(MUTANTS_DIR)/%/link/job.yaml

mutant_results = $(foreach mutant,$(1),$(MUTANTS_DIR)/$(mutant)/link/result.txt $(MUTANTS_DIR)/$(mutant)/mutant/result.txt)

# MUTANT 96 BY INDUCTION
# eqcheck ends without an answer on mutant 96 (824 s, 2242 s with a longer
# budget), so its mutant proof is taken from the k-induction proof on the
# same pair (make prove-mutant-96). The link proof stays with eqcheck. Only a
# full proof gives exit 0.
$(MUTANTS_DIR)/96/mutant/result.txt: FORCE
	@mkdir -p $(dir $@)
	@start=$$(date +%s); status=0; \
	    $(MAKE) --no-print-directory prove-mutant-96 > $(dir $@)induction.log 2>&1 || status=$$?; \
	    printf '%-8s %-8s exit %s  %4s s  %s\n' 96 mutant $$status $$(( $$(date +%s) - start )) \
	        "$$(tail -1 $(dir $@)induction.log | cut -c1-400)" > $@; \
	    cat $@

# CHECK
# Only exit 0 is a pass. Exit 2 (no answer) can hide a real difference.
equiv-mutants: $(call mutant_results,$(EQUIV_MUTANTS))
	@cat $^ > $(MUTANTS_DIR)/results.txt
	@if grep -v ' exit 0 ' $(MUTANTS_DIR)/results.txt > /dev/null; then \
	    echo "FAIL equiv-mutants: $$(grep -vc ' exit 0 ' $(MUTANTS_DIR)/results.txt) of $(words $^) proofs did not pass"; exit 1; fi
	@echo "PASS equiv-mutants (mutants $(EQUIV_MUTANTS) proved equivalent, 96 by induction)"

# FAULTS
# Each fault's link proof must pass and its mutant proof must end as not
# equivalent (exit 1).
equiv-mutants-fault: $(call mutant_results,$(EQUIV_MUTANT_FAULTS))
	@cat $^ > $(MUTANTS_DIR)/results_fault.txt
	@missed=0; for fault in $(EQUIV_MUTANT_FAULTS); do \
	    grep -q ' exit 0 ' $(MUTANTS_DIR)/$$fault/link/result.txt || { echo "FAIL link proof of $$fault"; missed=1; }; \
	    grep -q ' exit 1 ' $(MUTANTS_DIR)/$$fault/mutant/result.txt || { echo "FAIL $$fault was not found"; missed=1; }; \
	done; [ $$missed -eq 0 ] || exit 1
	@echo "PASS equiv-mutants-fault (faults $(EQUIV_MUTANT_FAULTS) found)"
