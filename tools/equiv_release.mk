# RELEASE EQUIVALENCE
# The RTL is compared with release 1.0 unit by unit. A file that is identical
# in both releases needs no proof, and each changed unit is synthesized alone
# and proved twice: its netlist against the current RTL (link) and against
# the RTL of release 1.0 (release), both with the unit as the top.
RELEASE_COMMIT = 812aa14
RELEASE_DIR = $(EQUIV_DIR)/release
RELEASE_RTL = $(RELEASE_DIR)/rtl
RELEASE_WALL = 600
RELEASE_THREADS = 4

# UNITS
# Registers are paired by name where each register of release 1.0 has one
# partner. In the other units they are left free (mode replace): the hold
# flags of the order RAMs are gone, and in grid, egress and ifft a new gate on
# clk replaces an enable behind another gate, which the pairing cannot follow.
RELEASE_PAIRED = control ingress
RELEASE_FREE = order grid egress ifft
RELEASE_UNITS = $(RELEASE_PAIRED) $(RELEASE_FREE)

# Files of the units that no proof covers. They have to be identical.
RELEASE_SAME = dlc.v dlc_clock.v dlc_clock_gate.v dlc_regs.v dlc_enable.v dlc_rotate.v \
    dlc_twiddle_rom.v dlc_complex_multiplier.v

RELEASE_MUTANT_UNIT = control
RELEASE_MUTANT_REGISTER = closed_number[2]

.PHONY: equiv-release equiv-release-mutant release-identity
.NOTPARALLEL: equiv-release equiv-release-mutant

# RELEASE RTL
# A shallow clone can lack the release commit. The check then has nothing to
# compare against and must stop.
$(RELEASE_DIR)/rtl.tar: tools/equiv_release.mk FORCE
	@mkdir -p $(RELEASE_DIR)
	@git cat-file -e '$(RELEASE_COMMIT)^{commit}' 2>/dev/null || { \
	    echo "ERROR: commit $(RELEASE_COMMIT) of release 1.0 is not in this clone, so equiv-release has no reference."; \
	    echo "Fetch it (git fetch --unshallow, or git fetch origin $(RELEASE_COMMIT)) and run again."; exit 1; }
	git archive -o $@.new $(RELEASE_COMMIT) rtl
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -rf $(RELEASE_RTL); tar -x -C $(RELEASE_DIR) -f $@; fi

# IDENTICAL FILES
release-identity: $(RELEASE_DIR)/rtl.tar
	@python3 tools/equiv_identical.py --release $(RELEASE_RTL) --current rtl \
	    $(addprefix --require ,$(RELEASE_SAME)) --table $(RELEASE_DIR)/identity.tsv

# UNIT NETLISTS
# Only the parameter overrides of the transform reach a unit.
release_parameters = $(if $(filter ifft,$(1)),$(SYNTH_PARAMETERS))

$(RELEASE_DIR)/%/synth/net.v: $(RTL) tools/synth_unit.tcl
	@mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(RELEASE_THREADS) SYNTH_PARAMETERS="$(call release_parameters,$*)" \
	    gatesyn tools/synth_unit.tcl $(dir $@) dlc_$* $(RTL) > $(RELEASE_DIR)/$*/synth.log 2>&1 \
	    || { tail -20 $(RELEASE_DIR)/$*/synth.log; exit 1; }

# REFERENCES
$(RELEASE_DIR)/%/in/ref.v: $(RELEASE_DIR)/rtl.tar
	@mkdir -p $(dir $@)
	gatesyn ref --top dlc_$* $(addprefix -G ,$(call release_parameters,$*)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --findings $(dir $@)ref.findings -o $@ $(sort $(wildcard $(RELEASE_RTL)/*.v)) \
	    > $(RELEASE_DIR)/$*/ref.log 2>&1 || { tail -20 $(RELEASE_DIR)/$*/ref.log; exit 1; }

$(RELEASE_DIR)/%/link/in/ref.v: $(RTL)
	@mkdir -p $(dir $@)
	gatesyn ref --top dlc_$* $(addprefix -G ,$(call release_parameters,$*)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --findings $(dir $@)ref.findings -o $@ $(RTL) \
	    > $(RELEASE_DIR)/$*/link/ref.log 2>&1 || { tail -20 $(RELEASE_DIR)/$*/link/ref.log; exit 1; }

# CANDIDATES
# For a paired unit the flops are named after the registers of release 1.0
# (pairs.tsv), and the bits that synthesis removed as unread are read as x in
# cut.v. A free unit is compared with the whole reference.
$(RELEASE_DIR)/%/in/net.v: $(RELEASE_DIR)/%/synth/net.v $(RELEASE_DIR)/%/in/ref.v tools/equiv_pair_names.py
	python3 tools/equiv_pair_names.py --reference $(RELEASE_DIR)/$*/in/ref.v --pairs $(RELEASE_DIR)/$*/pairs.tsv \
	    --cut-reference $(RELEASE_DIR)/$*/in/cut.v $< $@
	rm -rf $(dir $@)stages
	cp -r $(RELEASE_DIR)/$*/synth/stages $(dir $@)stages

$(RELEASE_DIR)/%/link/in/net.v: $(RELEASE_DIR)/%/synth/net.v
	@mkdir -p $(dir $@)
	rm -rf $(dir $@)stages
	cp $< $@
	cp -r $(RELEASE_DIR)/$*/synth/stages $(dir $@)stages

# JOBS
# The gates of release 1.1 take gate_test on their test enable, and a gate
# that replaces an enable matches it only while gate_test is low. The release
# proof therefore holds gate_test at 0 and covers the functional mode only.
# The link proof holds nothing.
RELEASE_JOB = python3 tools/equiv_job.py --boxes in/ref.v.boxes $(addprefix --lib ,$(EQUIV_LIBS)) --clock clk \
    --hints in/stages --threads $(RELEASE_THREADS) --wall $(RELEASE_WALL)
RELEASE_CLAIM_PAIRED = --golden in/cut.v --mode none --registers paired --polarity either
RELEASE_CLAIM_FREE = --golden in/ref.v --mode replace
release_claim = $(if $(filter $(1),$(RELEASE_PAIRED)),$(RELEASE_CLAIM_PAIRED),$(RELEASE_CLAIM_FREE))

$(RELEASE_DIR)/%/job.yaml: tools/equiv_job.py tools/equiv_release.mk
	@mkdir -p $(dir $@)
	$(RELEASE_JOB) --top dlc_$* $(call release_claim,$*) --constant gate_test=0 --clock-gates as_enables --controls plain \
	    --candidate in/net.v --report report.json --log eqcheck.log $@

$(RELEASE_DIR)/%/link/job.yaml: tools/equiv_job.py tools/equiv_release.mk
	@mkdir -p $(dir $@)
	$(RELEASE_JOB) --top dlc_$* --golden in/ref.v \
	    --candidate in/net.v --report report.json --log eqcheck.log $@

# PROOFS
# Each proof leaves one line in result.txt: unit, proof, exit, seconds and
# verdict. A proof always runs again, and its exit is judged only when every
# proof has run, so that one report lists them all.
define release_prove
	@cd $(1) && start=$$(date +%s) && status=0 && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	    verdict=$$(grep -h 'Verdict:' eqcheck.out | sed 's/^.*Verdict: //' | cut -c1-400); \
	    printf '%-8s %-8s exit %s  %4s s  %s\n' $(2) $(3) $$status $$(( $$(date +%s) - start )) "$${verdict:-none}" > result.txt; \
	    cat result.txt
endef

$(RELEASE_DIR)/%/result.txt: $(RELEASE_DIR)/%/in/ref.v $(RELEASE_DIR)/%/in/net.v $(RELEASE_DIR)/%/job.yaml FORCE
	$(call release_prove,$(RELEASE_DIR)/$*,$*,release)

$(RELEASE_DIR)/%/link/result.txt: $(RELEASE_DIR)/%/link/in/ref.v $(RELEASE_DIR)/%/link/in/net.v $(RELEASE_DIR)/%/link/job.yaml FORCE
	$(call release_prove,$(RELEASE_DIR)/$*/link,$*,link)

.PRECIOUS: $(RELEASE_DIR)/%/synth/net.v $(RELEASE_DIR)/%/in/ref.v $(RELEASE_DIR)/%/in/net.v \
    $(RELEASE_DIR)/%/link/in/ref.v $(RELEASE_DIR)/%/link/in/net.v $(RELEASE_DIR)/%/job.yaml $(RELEASE_DIR)/%/link/job.yaml

RELEASE_RESULTS = $(foreach unit,$(RELEASE_UNITS),$(RELEASE_DIR)/$(unit)/result.txt $(RELEASE_DIR)/$(unit)/link/result.txt)

# CHECK
# Only exit 0 is a pass. Exit 2 (no answer) can hide a real difference.
equiv-release: release-identity $(RELEASE_RESULTS)
	@cat $(RELEASE_RESULTS) > $(RELEASE_DIR)/results.txt
	@if grep -v ' exit 0 ' $(RELEASE_DIR)/results.txt > /dev/null; then \
	    echo "FAIL equiv-release: $$(grep -vc ' exit 0 ' $(RELEASE_DIR)/results.txt) of $(words $(RELEASE_RESULTS)) proofs did not pass"; exit 1; fi
	@echo "PASS equiv-release ($(words $(RELEASE_UNITS)) units proved, $(words $(RELEASE_SAME)) required files identical)"

# MUTANT
# One flop of a paired unit takes the inverse of its D input, and nothing
# inverts its output back. polarity: either must not hide that, so this target
# passes only on exit 1.
RELEASE_MUTANT_DIR = $(RELEASE_DIR)/mutant

$(RELEASE_MUTANT_DIR)/in/net.v: $(RELEASE_DIR)/$(RELEASE_MUTANT_UNIT)/synth/net.v \
        $(RELEASE_DIR)/$(RELEASE_MUTANT_UNIT)/in/ref.v tools/equiv_invert_register.py tools/equiv_pair_names.py
	@mkdir -p $(dir $@)
	python3 tools/equiv_invert_register.py --register '$(RELEASE_MUTANT_REGISTER)' --inverter INVx1_ASAP7_75t_L \
	    $< $(RELEASE_MUTANT_DIR)/mutant.v
	cp $(RELEASE_DIR)/$(RELEASE_MUTANT_UNIT)/in/ref.v $(RELEASE_DIR)/$(RELEASE_MUTANT_UNIT)/in/ref.v.boxes $(dir $@)
	rm -rf $(dir $@)stages
	cp -r $(RELEASE_DIR)/$(RELEASE_MUTANT_UNIT)/synth/stages $(dir $@)stages
	python3 tools/equiv_pair_names.py --reference $(dir $@)ref.v --pairs $(RELEASE_MUTANT_DIR)/pairs.tsv \
	    --cut-reference $(dir $@)cut.v $(RELEASE_MUTANT_DIR)/mutant.v $@

$(RELEASE_MUTANT_DIR)/job.yaml: tools/equiv_job.py tools/equiv_release.mk
	@mkdir -p $(dir $@)
	$(RELEASE_JOB) --top dlc_$(RELEASE_MUTANT_UNIT) $(call release_claim,$(RELEASE_MUTANT_UNIT)) --constant gate_test=0 \
	    --clock-gates as_enables --controls plain --candidate in/net.v --report report.json --log eqcheck.log $@

equiv-release-mutant: $(RELEASE_MUTANT_DIR)/in/net.v $(RELEASE_MUTANT_DIR)/job.yaml
	$(call release_prove,$(RELEASE_MUTANT_DIR),$(RELEASE_MUTANT_UNIT),mutant)
	@if ! grep -q ' exit 1 ' $(RELEASE_MUTANT_DIR)/result.txt; then \
	    tail -20 $(RELEASE_MUTANT_DIR)/eqcheck.out; echo "FAIL equiv-release-mutant (exit 1 expected)"; exit 1; fi
	@echo "PASS equiv-release-mutant (difference found)"
