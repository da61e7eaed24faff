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

# Late stop of 0 to 3 cycles against each framer pattern with some late
# symbols, the same patterns without them, scheduled releases with and without
# one long port stall (with a one-word prefix, the next symbol's replay read
# is pending when a symbol is dropped, and at 2048 points a sample every nine
# cycles fills the period), releases spaced by each symbol's own length at
# one sample in nine cycles (long-prefix symbols among normal ones, and
# random sizes and prefixes), and resets in mid-traffic
EGRESS_RUNS := \
	$(foreach delay,0 1 2 3,$(foreach ready,0 1 2 3,+delay=$(delay)+ready=$(ready)+seed=1$(delay)$(ready))) \
	$(foreach ready,0 1 2 3,+delay=3+ready=$(ready)+late=0+seed=4$(ready)) \
	+ready=0+period=6000+seed=51 \
	$(foreach seed,52 53 54 55,+ready=0+period=6000+stall=20000+seed=$(seed)) \
	+ready=2+period=12000+stall=40000+delay=2+seed=56 \
	+ready=0+period=6000+stall=6500+stall_start=8300+seed=57 \
	$(foreach seed,60 61 62,+ready=2+period=12000+stall=40000+prefix=1+seed=$(seed)) \
	+ready=0+period=6000+stall=4020+stall_start=10180+prefix=1+seed=1420 \
	+size=2048+prefix=144+ready=1+period=40000+stall=120000+seed=70 \
	+size=2048+prefix=144+ready=1+pace=9+long=7+seed=71 \
	+size=128+prefix=9+ready=1+pace=9+long=3+long_prefix=11+seed=77 \
	+ready=1+pace=9+seed=74 \
	+delay=1+ready=2+seed=7+reset=20000 \
	+ready=0+period=6000+stall=20000+seed=58+reset=14000

# Releases spaced by each symbol's own length with the framer pulling once
# per pace at every phase after the release (2048 points with long prefixes
# at one sample in ten cycles and in nine, 1024 points at one in 20 and in 18,
# the rates of the 1228.8 and the 1105.92 MHz grade, random sizes at one in
# nine and one in two, and prefixes of 0 and 1 at one in four). From phase 0
# to 2 the last sample of a symbol leaves after the next release.
EGRESS_RUNS += \
	$(foreach phase,0 1 2 3 4 5 6 7 8 9,+size=2048+prefix=144+ready=4+pace=10+phase=$(phase)+long=7+seed=15$(phase)) \
	$(foreach phase,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19,+size=1024+prefix=72+ready=4+pace=20+phase=$(phase)+long=7+long_prefix=88+seed=16$(phase)) \
	$(foreach phase,0 1 2 3 4 5 6 7 8,+size=2048+prefix=144+ready=4+pace=9+phase=$(phase)+long=7+seed=8$(phase)) \
	$(foreach phase,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17,+size=1024+prefix=72+ready=4+pace=18+phase=$(phase)+long=7+long_prefix=88+seed=9$(phase)) \
	$(foreach phase,0 1 2 3 4 5 6 7 8,+ready=4+pace=9+phase=$(phase)+seed=10$(phase)) \
	$(foreach phase,0 1,+ready=4+pace=2+phase=$(phase)+seed=11$(phase)) \
	$(foreach prefix,0 1,$(foreach phase,0 1 2 3,+ready=4+pace=4+prefix=$(prefix)+phase=$(phase)+seed=12$(prefix)$(phase)))

# Symbols of 128 and 256 points with a prefix of their own size, which ends
# on the last pair, against each framer pattern. Half of them are released
# before their first sample and dropped, and the datapath stops for a cycle
# after the last sample of every second symbol, so that a drop comes both
# with the last prefix write and before it. The seeds are chosen so that each
# run has both.
EGRESS_RUNS += \
	$(foreach size,128 256,+size=$(size)+full=1+ready=1+seed=210 +size=$(size)+full=1+delay=2+ready=2+seed=222 \
	    +size=$(size)+full=1+ready=3+seed=230) \
	+size=128+full=1+seed=200 +size=256+full=1+delay=2+seed=203

.PHONY: unit-egress

$(EGRESS_BUILD)/verilator/tb_egress: $(EGRESS_SOURCES)
	@mkdir -p $(dir $@)
	verilator --binary --timing -j 4 --top-module tb_egress -Mdir $(EGRESS_BUILD)/verilator -o tb_egress \
		-Wno-fatal -Wno-lint -Wno-style $(EGRESS_SOURCES)

unit-egress: $(EGRESS_BUILD)/verilator/tb_egress
	@for run in $(EGRESS_RUNS); do \
		$(EGRESS_BUILD)/verilator/tb_egress +verilator+quiet +symbols=12 $$(echo $$run | sed 's/+/ +/g') \
			> $(EGRESS_BUILD)/run.log 2>&1 || { cat $(EGRESS_BUILD)/run.log; exit 1; }; \
		grep '^tb_egress:' $(EGRESS_BUILD)/run.log; \
	done
	@echo "PASS unit-egress"
