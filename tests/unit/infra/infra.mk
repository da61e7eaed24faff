INFRA_DIR := tests/unit/infra
INFRA_BUILD := build/infra
INFRA_THREADS := 2
INFRA_BENCHES := tb_clock_gate tb_memories tb_clock tb_infra
INFRA_LINT_TOPS := dlc_clock dlc_regs dlc_control dlc_clock_gate \
	dlc_ram_256x256 dlc_ram_256x128 dlc_ram_256x64 dlc_ram_128x64 dlc_rf_64x64
INFRA_SOURCES := $(wildcard rtl/*.v) $(wildcard sim/*.v) $(wildcard $(INFRA_DIR)/*.sv)

VERILATOR ?= verilator
INFRA_VERILATOR_FLAGS := --timescale 1ps/1ps -y rtl -y sim

.PHONY: unit-infra unit-infra-lint unit-infra-four-state $(INFRA_BENCHES:%=unit-infra-%)

unit-infra: unit-infra-lint $(INFRA_BENCHES:%=unit-infra-%) unit-infra-four-state

# LINT
unit-infra-lint:
	@for top in $(INFRA_LINT_TOPS); do \
		echo "lint $$top"; \
		$(VERILATOR) --lint-only -Wall $(INFRA_VERILATOR_FLAGS) $(INFRA_DIR)/infra.vlt --top-module $$top rtl/$$top.v || exit 1; \
	done

# TWO-STATE RUNS
$(INFRA_BUILD)/%/tb: $(INFRA_SOURCES)
	@mkdir -p $(INFRA_BUILD)/$*
	$(VERILATOR) --binary --timing -j $(INFRA_THREADS) -Wno-WIDTH $(INFRA_VERILATOR_FLAGS) \
		-Mdir $(INFRA_BUILD)/$* --top-module $* -o tb $(INFRA_DIR)/$*.sv

$(INFRA_BENCHES:%=unit-infra-%): unit-infra-%: $(INFRA_BUILD)/%/tb
	$(INFRA_BUILD)/$*/tb

# FOUR-STATE RUNS
# FOUR_STATE_SIM is the four-state simulator's compile-and-run command, set in tools/.
unit-infra-four-state:
	@if [ -z "$(FOUR_STATE_SIM)" ]; then echo "FOUR_STATE_SIM is not set"; exit 1; fi
	@mkdir -p $(INFRA_BUILD)/four-state
	@for bench in $(INFRA_BENCHES); do \
		echo "four-state $$bench"; \
		(cd $(INFRA_BUILD)/four-state && $(FOUR_STATE_SIM) --timescale 1ps/1ps -y $(CURDIR)/rtl -y $(CURDIR)/sim \
			--top-module $$bench $(CURDIR)/$(INFRA_DIR)/$$bench.sv) > $(INFRA_BUILD)/four-state/$$bench.log 2>&1; \
		status=$$?; cat $(INFRA_BUILD)/four-state/$$bench.log; \
		if [ $$status -ne 0 ] || ! grep -q "^PASS $$bench" $(INFRA_BUILD)/four-state/$$bench.log; then exit 1; fi; \
	done
