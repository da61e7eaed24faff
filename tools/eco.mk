# FUNCTIONAL ECO PROOFS
# eqcheck runs in the real build folder, as for make equiv, in
# build/equiv/eco.
ECO_EQUIV_DIR = $(EQUIV_DIR)/eco
ECO_EQUIV_WALL = 900
ECO_CHANGE_DIR = $(ECO_EQUIV_DIR)/change

.PHONY: eco-equiv eco-equiv-rtl eco-identity eco-prove-unit

# CHANGED LAYOUT
# The netlist of the metal-only change against the patched RTL, with the
# settings of make equiv. The hints are the stages of the patched RTL's
# synthesis. With those of the release the search followed the old function
# of the changed register and ran out of budget (exit 2 after 839 s).
$(ECO_CHANGE_DIR)/in/ref.v: $(ECO_RTL_DIR)/files.txt tools/eco.mk
	@mkdir -p $(dir $@)
	gatesyn ref --top dlc $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(dir $@)ref.findings -o $@ $(eco_rtl) > $(ECO_CHANGE_DIR)/ref.log 2>&1 \
	    || { tail -20 $(ECO_CHANGE_DIR)/ref.log; exit 1; }

$(ECO_CHANGE_DIR)/in/net.v: $(ECO_CHANGE_DB) tools/equiv_netlist.tcl
	@mkdir -p $(dir $@)
	EQUIV_DB=$(CURDIR)/$(ECO_CHANGE_DB) EQUIV_PLACED=$(ECO_CHANGE_DIR)/dlc_change.v EQUIV_NETLIST=$@ \
	    $(LAYOUT_EXE) -no_splash -exit $(CURDIR)/tools/equiv_netlist.tcl > $(ECO_CHANGE_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(ECO_CHANGE_DIR)/netlist.log; exit 1; }

$(ECO_CHANGE_DIR)/in/stages/hints.lec: $(ECO_SYNTH_DIR)/dlc.v
	rm -rf $(ECO_CHANGE_DIR)/in/stages
	@mkdir -p $(ECO_CHANGE_DIR)/in
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_CHANGE_DIR)/in/stages

$(ECO_CHANGE_DIR)/job.yaml: tools/equiv_job.py tools/eco.mk
	@mkdir -p $(dir $@)
	python3 tools/equiv_job.py --top dlc --boxes in/ref.v.boxes --golden in/ref.v --candidate in/net.v \
	    $(addprefix --lib ,$(EQUIV_LIBS)) --clock clk --constant scan_en=0 --hints in/stages \
	    --threads $(EQUIV_THREADS) --wall $(ECO_EQUIV_WALL) --report report.json --log eqcheck.log $@

# Each proof leaves one line in result.txt: name, exit, seconds and verdict.
define eco_prove
	@cd $(1) && rm -f report.json result.txt && start=$$(date +%s) && status=0 && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	    verdict=$$(grep -h 'Verdict:' eqcheck.out | sed 's/^.*Verdict: //' | cut -c1-400); \
	    printf '%-14s exit %s  %4s s  %s\n' $(2) $$status $$(( $$(date +%s) - start )) "$${verdict:-none}" > result.txt; \
	    cat result.txt
endef

# Only exit 0 is a pass.
eco-equiv: $(ECO_CHANGE_DIR)/in/ref.v $(ECO_CHANGE_DIR)/in/net.v $(ECO_CHANGE_DIR)/in/stages/hints.lec \
        $(ECO_CHANGE_DIR)/job.yaml
	$(call eco_prove,$(ECO_CHANGE_DIR),change)
	@grep -q ' exit 0 ' $(ECO_CHANGE_DIR)/result.txt || { tail -20 $(ECO_CHANGE_DIR)/eqcheck.out; \
	    echo "FAIL eco-equiv"; exit 1; }
	@echo "PASS eco-equiv"

# CHANGED UNITS
# The patched RTL against the release's, unit by unit as in equiv-release,
# since the whole design does not pair register by register. Every file
# outside ECO_UNIT_FILES must be identical. Each unit of ECO_UNITS is
# synthesized alone from the release's RTL, with its flops named after the
# registers of each reference, and proved twice: against the release's RTL
# (link, exit 0), which shows that every register pairs, and against the
# patched RTL (patch, exit 1), whose registers that differ must be exactly
# those of eco/cones.txt in the unit.
ECO_UNITS = regs control egress
ECO_UNIT_FILES = dlc_regs.v dlc_control.v dlc_egress.v
ECO_UNIT_DIR = $(ECO_EQUIV_DIR)/units
ECO_UNIT_THREADS = 4
ECO_UNIT_WALL = 600
eco_unit_clock = $(if $(filter regs,$(1)),clk_cfg,clk)

eco-identity: $(ECO_RTL_DIR)/files.txt
	@mkdir -p $(ECO_UNIT_DIR)
	@python3 tools/equiv_identical.py --release rtl --current $(ECO_RTL_DIR) \
	    $(addprefix --require ,$(filter-out $(ECO_UNIT_FILES),$(notdir $(ECO_RELEASE_RTL)))) \
	    --table $(ECO_UNIT_DIR)/identity.tsv

$(ECO_UNIT_DIR)/%/synth/net.v: $(ECO_RELEASE_RTL) tools/synth_unit.tcl
	@mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(ECO_UNIT_THREADS) \
	    gatesyn tools/synth_unit.tcl $(dir $@) dlc_$* $(ECO_RELEASE_RTL) > $(ECO_UNIT_DIR)/$*/synth.log 2>&1 \
	    || { tail -20 $(ECO_UNIT_DIR)/$*/synth.log; exit 1; }

$(ECO_UNIT_DIR)/%/link/in/ref.v: $(ECO_RELEASE_RTL)
	@mkdir -p $(dir $@)
	gatesyn ref --top dlc_$* $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(dir $@)ref.findings -o $@ \
	    $(ECO_RELEASE_RTL) > $(ECO_UNIT_DIR)/$*/link/ref.log 2>&1 || { tail -20 $(ECO_UNIT_DIR)/$*/link/ref.log; exit 1; }

$(ECO_UNIT_DIR)/%/patch/in/ref.v: $(ECO_RTL_DIR)/files.txt
	@mkdir -p $(dir $@)
	gatesyn ref --top dlc_$* $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(dir $@)ref.findings -o $@ \
	    $(eco_rtl) > $(ECO_UNIT_DIR)/$*/patch/ref.log 2>&1 || { tail -20 $(ECO_UNIT_DIR)/$*/patch/ref.log; exit 1; }

# Bits that synthesis removed as unread are read as x in cut.v.
define eco_pair_names
	python3 tools/equiv_pair_names.py --reference $(1)/in/ref.v --pairs $(1)/pairs.tsv --cut-reference $(1)/in/cut.v \
	    $(2)/synth/net.v $(1)/in/net.v
	rm -rf $(1)/in/stages
	cp -r $(2)/synth/stages $(1)/in/stages
endef

$(ECO_UNIT_DIR)/%/link/in/net.v: $(ECO_UNIT_DIR)/%/link/in/ref.v $(ECO_UNIT_DIR)/%/synth/net.v tools/equiv_pair_names.py
	$(call eco_pair_names,$(ECO_UNIT_DIR)/$*/link,$(ECO_UNIT_DIR)/$*)

$(ECO_UNIT_DIR)/%/patch/in/net.v: $(ECO_UNIT_DIR)/%/patch/in/ref.v $(ECO_UNIT_DIR)/%/synth/net.v tools/equiv_pair_names.py
	$(call eco_pair_names,$(ECO_UNIT_DIR)/$*/patch,$(ECO_UNIT_DIR)/$*)

$(ECO_UNIT_DIR)/%/job.yaml: tools/equiv_job.py tools/eco.mk
	@mkdir -p $(dir $@)
	python3 tools/equiv_job.py --top dlc_$(firstword $(subst /, ,$*)) --boxes in/ref.v.boxes --golden in/cut.v \
	    --candidate in/net.v $(addprefix --lib ,$(EQUIV_LIBS)) --clock $(call eco_unit_clock,$(firstword $(subst /, ,$*))) \
	    --mode none --registers paired --polarity either --controls plain --hints in/stages --differences 128 \
	    --threads $(ECO_UNIT_THREADS) --wall $(ECO_UNIT_WALL) --report report.json --log eqcheck.log $@

.PRECIOUS: $(ECO_UNIT_DIR)/%/synth/net.v $(ECO_UNIT_DIR)/%/link/in/ref.v $(ECO_UNIT_DIR)/%/patch/in/ref.v \
    $(ECO_UNIT_DIR)/%/link/in/net.v $(ECO_UNIT_DIR)/%/patch/in/net.v $(ECO_UNIT_DIR)/%/job.yaml

eco_unit_inputs = $(foreach proof,link patch,$(addprefix $(ECO_UNIT_DIR)/$(1)/$(proof)/,in/ref.v in/net.v job.yaml))

eco-equiv-rtl: eco-identity $(foreach unit,$(ECO_UNITS),$(call eco_unit_inputs,$(unit)))
	@failed=0; for unit in $(ECO_UNITS); do \
	    $(MAKE) --no-print-directory eco-prove-unit ECO_UNIT=$$unit || failed=1; \
	done; test $$failed -eq 0 && echo "PASS eco-equiv-rtl"

eco-prove-unit:
	$(call eco_prove,$(ECO_UNIT_DIR)/$(ECO_UNIT)/link,$(ECO_UNIT)-link)
	$(call eco_prove,$(ECO_UNIT_DIR)/$(ECO_UNIT)/patch,$(ECO_UNIT)-patch)
	@grep -q ' exit 0 ' $(ECO_UNIT_DIR)/$(ECO_UNIT)/link/result.txt || { \
	    echo "FAIL eco-equiv-rtl: $(ECO_UNIT) netlist is not proved equal to the release's RTL"; exit 1; }
	@python3 tools/equiv_points.py --report $(ECO_UNIT_DIR)/$(ECO_UNIT)/patch/report.json \
	    --pairs $(ECO_UNIT_DIR)/$(ECO_UNIT)/patch/pairs.tsv --instance u_$(ECO_UNIT) --expect $(ECO_CONES_EXPECT)
