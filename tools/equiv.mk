# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs in in/.
EQUIV_DIR := $(shell readlink -f $(BUILD))/equiv
EQUIV_IN = $(EQUIV_DIR)/in
EQUIV_WALL = 900
EQUIV_THREADS = 4
PLACE_DB = $(RESULTS)/3_place.odb

EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(foreach vt,LVT RVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
        $(foreach group,SIMPLE AO OA,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
    $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64,\
        $(EQUIV_LIB_DIR)/$(macro).lib)

.PHONY: equiv equiv-mutant

# REFERENCE
# scan_out is tied low in the RTL and carries the chain ends in the layout,
# so it is taken off both sides. The reference is rewritten on every call,
# because it must take the same parameter overrides as the synthesis run.
$(EQUIV_IN)/ref.v: $(RTL) tools/equiv.mk FORCE
	@mkdir -p $(EQUIV_IN)
	gatesyn ref --top dlc $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out \
	    --findings $(EQUIV_IN)/ref.findings -o $@ $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# PLACED NETLIST
# The check reads whatever placement is in the build folder and never starts
# the flow itself.
$(EQUIV_IN)/net.v: $(PLACE_DB) tools/equiv_netlist.tcl
	@mkdir -p $(EQUIV_IN)
	EQUIV_DB=$(CURDIR)/$(PLACE_DB) EQUIV_PLACED=$(EQUIV_DIR)/dlc_place.v EQUIV_NETLIST=$@ \
	    $(LAYOUT_EXE) -no_splash -exit $(CURDIR)/tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }

# HINTS
$(EQUIV_IN)/stages/hints.lec: $(SYNTH_DIR)/stages/hints.lec
	rm -rf $(EQUIV_IN)/stages
	@mkdir -p $(EQUIV_IN)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_IN)/stages

# JOBS
EQUIV_JOB = python3 tools/equiv_job.py --top dlc --boxes in/ref.v.boxes --golden in/ref.v \
    $(addprefix --lib ,$(EQUIV_LIBS)) --clock clk --constant scan_en=0 --hints in/stages \
    --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)

$(EQUIV_DIR)/job.yaml: tools/equiv_job.py tools/equiv.mk
	@mkdir -p $(EQUIV_DIR)
	$(EQUIV_JOB) --candidate in/net.v --report report.json --log eqcheck.log $@

$(EQUIV_DIR)/job_mutant.yaml: tools/equiv_job.py tools/equiv.mk
	@mkdir -p $(EQUIV_DIR)
	$(EQUIV_JOB) --candidate in/mutant.v --report report_mutant.json --log eqcheck_mutant.log $@

# CHECK
# Only exit 0 is a pass. Exit 2 (no answer) can hide a real difference.
equiv: $(EQUIV_IN)/ref.v $(EQUIV_IN)/net.v $(EQUIV_IN)/stages/hints.lec $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && status=0 && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	    grep -h 'Verdict:' eqcheck.out | cut -c1-600; \
	    if [ $$status -ne 0 ]; then tail -20 eqcheck.out; echo "FAIL equiv (eqcheck exit $$status)"; exit 1; fi; \
	    echo "PASS equiv"

# MUTANT
# In a copy of the netlist the AND in front of s_axil_arready becomes an OR.
# The check must find it, so this target passes only on exit 1.
$(EQUIV_IN)/mutant.v: $(EQUIV_IN)/net.v tools/equiv_mutant.py
	python3 tools/equiv_mutant.py --port s_axil_arready --cell AND2x2_ASAP7_75t_L --into OR2x2_ASAP7_75t_L $< $@

equiv-mutant: $(EQUIV_IN)/ref.v $(EQUIV_IN)/mutant.v $(EQUIV_IN)/stages/hints.lec $(EQUIV_DIR)/job_mutant.yaml
	@cd $(EQUIV_DIR) && status=0 && eqcheck --config job_mutant.yaml > eqcheck_mutant.out 2>&1 || status=$$?; \
	    grep -h 'Verdict:' eqcheck_mutant.out | cut -c1-600; \
	    if [ $$status -ne 1 ]; then tail -20 eqcheck_mutant.out; echo "FAIL equiv-mutant (eqcheck exit $$status, 1 expected)"; exit 1; fi; \
	    echo "PASS equiv-mutant (difference found)"


# MUTANTS
include tools/equiv_mutants.mk
