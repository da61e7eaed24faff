yosys -import

set units {dlc_order.v dlc_grid.v dlc_ram_256x256.v dlc_ram_256x64.v dlc_clock_gate.v}

# FLATTENED COPIES
# The clock-gate cell is read as its simulation model, so that every gated
# register becomes a register on clk with an enable. proc and rename are
# also Tcl commands and are therefore called through yosys.
proc read_copy {folder name} {
    read_verilog -lib sim/fakeram7_256x256.v sim/fakeram_256x64.v
    read_verilog sim/ICGx2_ASAP7_75t_R.v
    foreach file $::units {
        read_verilog $folder/$file
    }
    read_verilog formal/dlc_order_grid.v
    hierarchy -top dlc_order_grid
    yosys proc
    flatten
    memory_map
    formalff -declockgate

    # The x arms of the indexed writes and of the bit selects become free
    # values of each copy on its own, so the proof holds whatever synthesis
    # makes of them.
    techmap t:\$shiftx
    setundef -anyseq
    opt_clean
    select -assert-none t:\$dlatch
    hierarchy -top dlc_order_grid
    yosys rename dlc_order_grid $name
}

read_copy $::env(MUTANT_RTL) mutant
design -stash mutant
read_copy rtl original
design -copy-from mutant -as mutant mutant

# MACRO CUTS
# The macros leave the copies: their pins become outputs and their read data
# an input. The miter gives both copies one read value and checks that the
# pins agree.
expose -evert original/t:fakeram* mutant/t:fakeram*

# REGISTERS
expose -dff -shared original mutant
opt_clean

write_rtlil $::env(OUTPUT).il
write_json $::env(OUTPUT).json
