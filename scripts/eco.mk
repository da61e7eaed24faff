# FUNCTIONAL ECO
# A metal-only release keeps rtl/ as the release built it, so that make
# still rebuilds the release's database. Its RTL change is eco/rtl.patch,
# a diff against rtl/, and the matching model and bench changes are
# eco/bench.patch, a diff against the repository. Both are applied with
# patch -p1 to copies in the build folder and may grow by further fixes.
ECO_RTL_PATCH = eco/rtl.patch
ECO_BENCH_PATCH = eco/bench.patch
ECO_RTL_DIR = $(BUILD)/eco_rtl
ECO_SYNTH_DIR = $(BUILD)/eco_synth
ECO_BENCH_DIR = $(BUILD)/eco_bench
ECO_RELEASE_RTL = $(sort $(wildcard rtl/*.v))
eco_rtl = $(shell cat $(ECO_RTL_DIR)/files.txt 2>/dev/null)

# The change file of the release, which make spare-eco runs on the release's
# database when it is given as SPARE_ECO_CHANGE.
ECO_CHANGE = eco/metal1.change
ECO_CHANGE_DB = $(FLOW_DIR)/results/asap7/dlc/spare_$(basename $(notdir $(ECO_CHANGE)))/6_final.odb

# The proofs' rules take these folders as prerequisites.
include tools/eco.mk

.PHONY: eco-design eco-rtl eco-synth eco-cones eco-cones-change eco-cones-faults eco-bench-copy eco-model eco-unit-infra \
    eco-unit-control eco-unit-egress eco-bench eco-regress-range

# PATCHED RTL
# The copy is made afresh from rtl/ whenever rtl/ or the patch changes, and
# files.txt lists what it holds, new files of the patch included.
eco-rtl: $(ECO_RTL_DIR)/files.txt

$(ECO_RTL_DIR)/rtl.sha256: FORCE
	$(call stamp,$(ECO_RELEASE_RTL) $(ECO_RTL_PATCH))

$(ECO_RTL_DIR)/files.txt: $(ECO_RTL_DIR)/rtl.sha256
	rm -f $@ $(ECO_RTL_DIR)/*.v $(ECO_RTL_DIR)/*.rej
	cp $(ECO_RELEASE_RTL) $(ECO_RTL_DIR)/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_RTL_DIR) < $(ECO_RTL_PATCH)
	ls $(ECO_RTL_DIR)/*.v | sort > $@

# SYNTHESIS OF THE PATCHED RTL
# The release's synthesis command and settings, with the folder and the RTL
# list set for this target alone (private, so that its prerequisites keep
# their own).
eco-synth: $(ECO_SYNTH_DIR)/dlc.v

$(ECO_SYNTH_DIR)/synth.sha256: $(ECO_RTL_DIR)/files.txt FORCE
	$(call stamp,$(eco_rtl) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)

$(ECO_SYNTH_DIR)/dlc.v: private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/dlc.v: private RTL = $(eco_rtl)
$(ECO_SYNTH_DIR)/dlc.v: $(ECO_SYNTH_DIR)/synth.sha256
	@mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_COMMAND)

# CHANGED CONES
# The patched netlist is compared with the release's synthesized and routed
# netlists, end by end, and must differ at exactly the ends listed in
# eco/cones.txt. The scan outputs carry the chains only in the layout, and
# the spare cells are in no cone of the release.
ECO_CONES_DIR = $(BUILD)/eco_cones
ECO_CONES_EXPECT = eco/cones.txt
ECO_CONES = python3 scripts/eco_cones.py $(addprefix --liberty ,$(EQUIV_LIBS)) --constant scan_en=0 \
    --ignore 'port scan_out*' --ignore 'spare_g*'

eco-cones: $(ECO_SYNTH_DIR)/dlc.v
	@mkdir -p $(ECO_CONES_DIR)
	$(ECO_CONES) --expect $(ECO_CONES_EXPECT) --report $(ECO_CONES_DIR)/synth.rpt $(SYNTH_DIR)/dlc.v $<
	$(ECO_CONES) --expect $(ECO_CONES_EXPECT) --report $(ECO_CONES_DIR)/views.rpt $(VIEWS)/dlc.v $<

# The netlist of the change's database must act as the patched netlist at
# every end.
ECO_CHANGE_NETLIST = $(BUILD)/eco/$(basename $(notdir $(ECO_CHANGE)))/dlc.v

eco-cones-change: $(ECO_SYNTH_DIR)/dlc.v
	@mkdir -p $(ECO_CONES_DIR)
	@test -f $(ECO_CHANGE_NETLIST) || { echo "FAIL eco-cones-change: no $(ECO_CHANGE_NETLIST); run make spare-eco SPARE_ECO_CHANGE=$(ECO_CHANGE)"; exit 1; }
	$(ECO_CONES) --expect /dev/null --report $(ECO_CONES_DIR)/change.rpt $< $(ECO_CHANGE_NETLIST)

# A netlist cut off in the middle of a cell, and the release netlist against
# itself, where none of the listed ends can differ. Each must fail.
eco-cones-faults: $(ECO_SYNTH_DIR)/dlc.v
	@mkdir -p $(ECO_CONES_DIR)
	head -c 3000000 $(SYNTH_DIR)/dlc.v > $(ECO_CONES_DIR)/cut.v
	@failed=0; \
	if $(ECO_CONES) $(ECO_CONES_DIR)/cut.v $< > $(ECO_CONES_DIR)/cut.log 2>&1; then \
	    echo "FAIL eco-cones-faults: the cut netlist was read"; failed=1; \
	else echo "cut netlist: $$(tail -1 $(ECO_CONES_DIR)/cut.log)"; fi; \
	if $(ECO_CONES) --expect $(ECO_CONES_EXPECT) $(SYNTH_DIR)/dlc.v $(SYNTH_DIR)/dlc.v > $(ECO_CONES_DIR)/same.log 2>&1; then \
	    echo "FAIL eco-cones-faults: the release against itself passed"; failed=1; \
	else echo "release against itself: $$(tail -1 $(ECO_CONES_DIR)/same.log)"; fi; \
	test $$failed -eq 0 && echo "PASS eco-cones-faults"

# PATCHED MODEL AND BENCH
# The copy holds the patched RTL and eco/bench.patch applied to the model,
# the benches and the tests. The cases are written again by the patched
# model, and cases.txt lists those that changed.
ECO_BENCH_FROM = design.json model sim tb tests

eco-bench-copy: $(ECO_BENCH_DIR)/cases.txt

$(ECO_BENCH_DIR)/bench.sha256: $(ECO_RTL_DIR)/files.txt FORCE
	$(call stamp,$(eco_rtl) $(ECO_BENCH_PATCH) $(shell git ls-files $(ECO_BENCH_FROM)))

$(ECO_BENCH_DIR)/cases.txt: $(ECO_BENCH_DIR)/bench.sha256
	rm -rf $@ $(addprefix $(ECO_BENCH_DIR)/,rtl $(ECO_BENCH_FROM))
	mkdir -p $(ECO_BENCH_DIR)/rtl
	cp -r $(ECO_BENCH_FROM) $(ECO_BENCH_DIR)/
	cp $(eco_rtl) $(ECO_BENCH_DIR)/rtl/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_BENCH_DIR) < $(ECO_BENCH_PATCH)
	cd $(ECO_BENCH_DIR) && python3 model/gen_cases.py --out tests/cases > gen_cases.log
	cd $(ECO_BENCH_DIR) && for file in tests/cases/*.stim tests/cases/*.expect; do \
	    cmp -s $$file $(CURDIR)/$$file || echo $$file; done > cases.new
	mv $(ECO_BENCH_DIR)/cases.new $@
	@echo "cases changed by the patched model:"; cat $@

# The model's tests, the unit benches of the changed units and the top-level
# testbench run in the copy with its own make rules.
eco-model: $(ECO_BENCH_DIR)/cases.txt
	cd $(ECO_BENCH_DIR) && python3 -m pytest -q tests/model

eco-unit-infra: $(ECO_BENCH_DIR)/cases.txt
	$(MAKE) --no-print-directory -C $(ECO_BENCH_DIR) -f tests/unit/infra/infra.mk unit-infra-tb_infra

eco-unit-control: $(ECO_BENCH_DIR)/cases.txt
	$(MAKE) --no-print-directory -C $(ECO_BENCH_DIR) -f tests/unit/control/control.mk unit-control

eco-unit-egress: $(ECO_BENCH_DIR)/cases.txt
	$(MAKE) --no-print-directory -C $(ECO_BENCH_DIR) -f tests/unit/egress/egress.mk unit-egress

eco-bench: $(ECO_BENCH_DIR)/cases.txt
	$(MAKE) --no-print-directory -C $(ECO_BENCH_DIR) -f tb/bench.mk bench

# The range cases on the patched RTL, which holds their fix. On the RTL of
# release 2.1 four of them fail (make regress-range).
eco-regress-range: $(ECO_BENCH_DIR)/cases.txt
	$(MAKE) --no-print-directory -C $(ECO_BENCH_DIR) -f tb/bench.mk regress-range

-include scripts/eco_views.mk

# The sign-off command's description of the patched design: RTL, bench,
# cases and model of the copy.
eco-design: $(ECO_BENCH_DIR)/design_signoff.json

$(ECO_BENCH_DIR)/design_signoff.json: $(ECO_BENCH_DIR)/cases.txt scripts/eco_design.py design.json
	python3 scripts/eco_design.py design.json $(ECO_BENCH_DIR) $@
