# MUTANT 96
# The mutant and the fault are one-line changes in copies of dlc_order.v.
# Each copy is joined with the RTL in a miter that the prover takes by
# k-induction. Only a full proof passes the mutant, and only a counterexample
# from the base case passes the fault.
MUTANT96_BUILD = build/formal/mutant96
MUTANT96_SHOW = u_grid.reading u_grid.sample_last u_grid.sample_axc u_grid.sample_index u_grid.read_start \
    u_grid.ring_read u_grid.ring_write
MUTANT96_LINE = 214
MUTANT96_OLD = read_start & read_pointer
MUTANT96_NEW = read_start & 1'b1
MUTANT96_FAULT_LINE = 213
MUTANT96_FAULT_OLD = strobe_taken & order_valid & ~fill
MUTANT96_FAULT_NEW = 1'b0

.PHONY: prove-mutant-96 prove-mutant-96-fault

# Arguments: folder, line, old text, new text, prover tasks
define mutant96_prove
	@rm -rf $(MUTANT96_BUILD)/$(1) && mkdir -p $(MUTANT96_BUILD)/$(1)
	python3 tools/equiv_rtl_mutant.py --rtl rtl --file dlc_order.v --line $(2) --old "$(3)" --new "$(4)" \
	    $(MUTANT96_BUILD)/$(1)/rtl
	MUTANT_RTL=$(MUTANT96_BUILD)/$(1)/rtl OUTPUT=$(MUTANT96_BUILD)/$(1)/copies \
	    yosys -q -l $(MUTANT96_BUILD)/$(1)/copies.log -c formal/mutant96/copies.tcl > /dev/null 2>&1 \
	    || { tail -20 $(MUTANT96_BUILD)/$(1)/copies.log; exit 1; }
	python3 formal/mutant96/pair.py $(MUTANT96_BUILD)/$(1)/copies.json $(MUTANT96_BUILD)/$(1)/pair.v \
	    --apart u_order.grid_ready $(addprefix --show ,$(MUTANT96_SHOW))
	cp formal/mutant96/miter.sv formal/mutant96/mutant96.sby $(MUTANT96_BUILD)/$(1)/
	cd $(MUTANT96_BUILD)/$(1) && { sby -j 3 -f mutant96.sby $(5) > sby.log 2>&1 || echo "prover exit $$?"; }
	@for task in $(5); do \
	    log=$(MUTANT96_BUILD)/$(1)/mutant96_$$task/logfile.txt; \
	    grep 'summary: \(Elapsed clock\|engine\|successful\|counterexample\|  failed\)' $$log | cut -d' ' -f4-; \
	    echo "$$task $$(grep -o 'DONE (.*' $$log)"; \
	done | tee $(MUTANT96_BUILD)/$(1)/results.txt
endef

prove-mutant-96:
	$(call mutant96_prove,mutant,$(MUTANT96_LINE),$(MUTANT96_OLD),$(MUTANT96_NEW),mutant)
	@grep -q '^mutant DONE (PASS, rc=0)' $(MUTANT96_BUILD)/mutant/results.txt || \
	    { echo "FAIL prove-mutant-96: no full proof"; exit 1; }
	@echo "PASS prove-mutant-96 (mutant 96 equivalent on dlc_order_grid from reset)"

# The fault first shows seven cycles after the reset, so the base case runs
# to a depth of 8. The second task keeps only the port and pin checks and
# must fail at a port.
prove-mutant-96-fault:
	$(call mutant96_prove,fault,$(MUTANT96_FAULT_LINE),$(MUTANT96_FAULT_OLD),$(MUTANT96_FAULT_NEW),fault fault_ports)
	@missed=0; \
	    grep -q '^fault DONE (FAIL, rc=2)' $(MUTANT96_BUILD)/fault/results.txt && \
	    grep -q 'counterexample trace \[basecase\]' $(MUTANT96_BUILD)/fault/mutant96_fault/logfile.txt || \
	    { echo "FAIL prove-mutant-96-fault: the proof gave no counterexample"; missed=1; }; \
	    grep -q '^fault_ports DONE (FAIL, rc=2)' $(MUTANT96_BUILD)/fault/results.txt && \
	    grep -q 'failed assertion dlc_order_grid_miter.ports ' $(MUTANT96_BUILD)/fault/mutant96_fault_ports/logfile.txt || \
	    { echo "FAIL prove-mutant-96-fault: no port differs"; missed=1; }; \
	    [ $$missed -eq 0 ]
	@echo "PASS prove-mutant-96-fault (fault 96_late found, at a port too)"
