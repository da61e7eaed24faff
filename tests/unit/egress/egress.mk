EGRESS_BUILD := build/egress

EGRESS_SOURCES := \
	rtl/dlc_egress.v \
	rtl/dlc_egress_fifo.v \
	rtl/dlc_enable.v \
	rtl/dlc_clock_gate.v \
	rtl/dlc_ram_256x64.v \
	sim/fakeram_256x64.v \
	sim/ICGx2_ASAP7_75t_R.v \
	tests/unit/egress/tb_egress.sv

# Late stop of 0 to 3 cycles against each framer pattern, then one reset in mid-traffic
EGRESS_RUNS := \
	$(foreach delay,0 1 2 3,$(foreach ready,0 1 2 3,+delay=$(delay)+ready=$(ready)+seed=1$(delay)$(ready))) \
	+delay=1+ready=2+seed=7+reset=20000

.PHONY: unit-egress

$(EGRESS_BUILD)/verilator/tb_egress: $(EGRESS_SOURCES)
	verilator --binary --timing -j 2 --top-module tb_egress -Mdir $(EGRESS_BUILD)/verilator -o tb_egress \
		-Wno-fatal -Wno-lint -Wno-style $(EGRESS_SOURCES)

unit-egress: $(EGRESS_BUILD)/verilator/tb_egress
	@for run in $(EGRESS_RUNS); do \
		$(EGRESS_BUILD)/verilator/tb_egress +verilator+quiet +symbols=12 $$(echo $$run | sed 's/+/ +/g') \
			> $(EGRESS_BUILD)/run.log 2>&1 || { cat $(EGRESS_BUILD)/run.log; exit 1; }; \
		grep '^tb_egress:' $(EGRESS_BUILD)/run.log; \
	done
	@echo "PASS unit-egress"
