CONTROL_BUILD := build/control

CONTROL_SOURCES := \
	rtl/dlc_control.v \
	rtl/dlc_clock_gate.v \
	sim/ICGx2_ASAP7_75t_R.v \
	tests/unit/control/tb_control.sv

CONTROL_SEEDS := 1 2 3 4 5 6 7 8

.PHONY: unit-control

$(CONTROL_BUILD)/verilator/tb_control: $(CONTROL_SOURCES)
	@mkdir -p $(dir $@)
	verilator --binary --timing -j 2 --top-module tb_control -Mdir $(CONTROL_BUILD)/verilator -o tb_control \
		-Wno-fatal -Wno-lint -Wno-style $(CONTROL_SOURCES)

unit-control: $(CONTROL_BUILD)/verilator/tb_control
	@for seed in $(CONTROL_SEEDS); do \
		$(CONTROL_BUILD)/verilator/tb_control +verilator+quiet +seed=$$seed +strobes=3000 \
			> $(CONTROL_BUILD)/run.log 2>&1 || { cat $(CONTROL_BUILD)/run.log; exit 1; }; \
		grep '^tb_control:' $(CONTROL_BUILD)/run.log; \
	done
	@echo "PASS unit-control"
