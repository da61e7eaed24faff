ORDER_BUILD ?= build/order
ORDER_SOURCES := tests/unit/order/tb_order.sv rtl/dlc_ingress.v rtl/dlc_order.v rtl/dlc_barrel_shifter.v rtl/dlc_clock_gate.v \
    rtl/dlc_ram_256x256.v rtl/dlc_ram_256x64.v sim/fakeram7_256x256.v sim/fakeram_256x64.v sim/ICGx2_ASAP7_75t_R.v

.PHONY: unit-order unit-order-build

unit-order-build:
	mkdir -p $(ORDER_BUILD)
	verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_order -Mdir $(ORDER_BUILD)/obj $(ORDER_SOURCES) -o tb_order

unit-order: unit-order-build
	$(ORDER_BUILD)/obj/tb_order +verilator+seed+1 $(ORDER_ARGS)
	$(ORDER_BUILD)/obj/tb_order +verilator+seed+2 $(ORDER_ARGS)
