IFFT_BUILD ?= build/ifft
IFFT_SETTINGS ?= 2 3 4 5
IFFT_STALL ?= 25

IFFT_RTL = rtl/dlc_ifft.v rtl/dlc_ifft_queue.v rtl/dlc_ifft_track.v rtl/dlc_ifft_stage.v \
           rtl/dlc_ifft_rotator.v rtl/dlc_ifft_twiddle.v rtl/dlc_ifft_delay_flops.v \
           rtl/dlc_ifft_delay_ram.v rtl/dlc_twiddle_rom.v rtl/dlc_complex_multiplier.v \
           rtl/dlc_clock_gate.v rtl/dlc_ram_256x256.v rtl/dlc_ram_256x128.v rtl/dlc_ram_256x64.v \
           rtl/dlc_ram_128x64.v rtl/dlc_rf_64x64.v \
           sim/ICGx2_ASAP7_75t_R.v sim/fakeram7_256x256.v sim/fakeram_256x128.v \
           sim/fakeram_256x64.v sim/fakeram7_128x64.v sim/fakeregfile_64x64.v

IFFT_VERILATOR = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps

# Pushes from in_first to out_first
IFFT_LATENCY_2 = 4130
IFFT_LATENCY_3 = 4128
IFFT_LATENCY_4 = 4126
IFFT_LATENCY_5 = 4126

IFFT_RUNS = $(addprefix unit-ifft-,$(IFFT_SETTINGS))

.PHONY: unit-ifft unit-ifft-delay unit-ifft-four-state $(IFFT_RUNS)

unit-ifft: unit-ifft-delay $(IFFT_RUNS)

# VECTORS
$(IFFT_BUILD)/t%/expected.hex: tests/unit/ifft/make_vectors.py model/dlc_model.py
	@mkdir -p $(dir $@)
	python3 tests/unit/ifft/make_vectors.py --multipliers $* --latency $(IFFT_LATENCY_$*) \
	    --seed $* --output $(dir $@)

# TWO-STATE RUNS
$(IFFT_RUNS): unit-ifft-%: $(IFFT_BUILD)/t%/expected.hex
	$(IFFT_VERILATOR) -GTWIDDLE_MULTIPLIERS=$* -GLATENCY=$(IFFT_LATENCY_$*) --top-module tb_ifft \
	    --Mdir $(IFFT_BUILD)/t$*/obj -o tb_ifft tests/unit/ifft/tb_ifft.sv $(IFFT_RTL)
	$(IFFT_BUILD)/t$*/obj/tb_ifft +stimulus=$(IFFT_BUILD)/t$*/stimulus.hex \
	    +expected=$(IFFT_BUILD)/t$*/expected.hex +seed=$* +stall=$(IFFT_STALL)

# DELAY LINES
unit-ifft-delay:
	@mkdir -p $(IFFT_BUILD)/delay
	$(IFFT_VERILATOR) --top-module tb_ifft_delay --Mdir $(IFFT_BUILD)/delay/obj -o tb_ifft_delay \
	    tests/unit/ifft/tb_ifft_delay.sv rtl/dlc_ifft_delay_flops.v
	$(IFFT_BUILD)/delay/obj/tb_ifft_delay

# FOUR-STATE RUN
# FOUR_STATE_SIM is the four-state simulator's compile-and-run command, set in tools/.
unit-ifft-four-state: $(IFFT_BUILD)/t3/expected.hex
	@if [ -z "$(FOUR_STATE_SIM)" ]; then echo "FOUR_STATE_SIM is not set"; exit 1; fi
	$(FOUR_STATE_SIM) --timescale 1ps/1ps -GTWIDDLE_MULTIPLIERS=3 -GLATENCY=$(IFFT_LATENCY_3) \
	    --top-module tb_ifft tests/unit/ifft/tb_ifft.sv $(IFFT_RTL) \
	    +stimulus=$(IFFT_BUILD)/t3/stimulus.hex +expected=$(IFFT_BUILD)/t3/expected.hex +seed=3 \
	    > $(IFFT_BUILD)/four-state.log 2>&1; status=$$?; cat $(IFFT_BUILD)/four-state.log; \
	    test $$status -eq 0 && grep -q "^PASS" $(IFFT_BUILD)/four-state.log
