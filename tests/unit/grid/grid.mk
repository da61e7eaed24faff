GRID_BUILD ?= build/grid
GRID_SEEDS ?= 1 2 3
GRID_STALL ?= 30

GRID_VERILATOR = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

GRID_RTL = rtl/dlc_grid.v rtl/dlc_ram_256x256.v rtl/dlc_clock_gate.v \
           sim/fakeram7_256x256.v sim/ICGx2_ASAP7_75t_R.v
GRID_ROTATE_RTL = rtl/dlc_rotate.v rtl/dlc_twiddle_rom.v rtl/dlc_complex_multiplier.v \
                  rtl/dlc_clock_gate.v sim/ICGx2_ASAP7_75t_R.v

.PHONY: unit-grid unit-grid-vectors unit-grid-read unit-grid-rotate

unit-grid: unit-grid-read unit-grid-rotate

unit-grid-vectors:
	python3 -B tests/unit/grid/vectors.py $(GRID_BUILD)/vectors

unit-grid-read: unit-grid-vectors
	$(GRID_VERILATOR) --top-module tb_grid --Mdir $(GRID_BUILD)/tb_grid -o tb_grid \
	    tests/unit/grid/tb_grid.sv $(GRID_RTL)
	for seed in $(GRID_SEEDS); do \
	    $(GRID_BUILD)/tb_grid/tb_grid +vectors=$(GRID_BUILD)/vectors +seed=$$seed +stall=$(GRID_STALL) || exit 1; \
	done

unit-grid-rotate: unit-grid-vectors
	$(GRID_VERILATOR) --top-module tb_rotate --Mdir $(GRID_BUILD)/tb_rotate -o tb_rotate \
	    tests/unit/grid/tb_rotate.sv $(GRID_ROTATE_RTL)
	for seed in $(GRID_SEEDS); do \
	    $(GRID_BUILD)/tb_rotate/tb_rotate +vectors=$(GRID_BUILD)/vectors +seed=$$seed +stall=$(GRID_STALL) || exit 1; \
	done
