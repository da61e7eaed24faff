Baseline of release 1.0
=======================

``dlc`` is closed as one flat hard macro on ASAP7 at 1105.92 MHz (904 ps),
with about 72,000 placed cells and ten memories. Release 1.1 is to recover
area and power, and its figures will be set against the ones below. They
come from the layout of release 1.0 (RTL hash ``286a4233e8d8``, commit
``bbf6802``), rebuilt from commit ``812aa14``: the synthesized netlist
``build/synth/dlc.v`` and the hand-off views in ``build/views`` (``dlc.def``,
``dlc.v``, ``dlc.spef``).

Cells by kind
-------------

``scripts/layout_cells.py`` sorts the cells of the routed DEF by the step
that placed them. Without taps, end caps and fill the layout holds 71,836
cells: the 71,826 standard cells of ``runs/closure.rst`` and the ten
memories, which count as synthesized.

=========================  =======
kind                       cells
=========================  =======
synthesized, kept          61,343
port buffers               314
clock tree buffers         503
hold cells                 5,045
repair buffers             3,274
logic rebuilt by repair    1,091
tie cells                  266
other added                0
placed, without taps       71,836
taps and row end cells     5,884
fill and decap             113,235
synthesized, removed       1,231
=========================  =======

Cells by unit
-------------

``scripts/unit_cells.py`` counts the synthesized netlist by unit. A cell
outside every register's name counts with the unit that it feeds, and cells
that feed only ports count as ports.

==========  =========  =========  =======  ======  ========  ======
unit        registers  inverters  buffers  logic   memories  total
==========  =========  =========  =======  ======  ========  ======
u_ifft      8,690      9,460      48       15,903  5         34,106
u_egress    1,630      1,489      7        2,666   1         5,793
u_order     1,678      1,643      9        2,202   2         5,534
u_grid      1,607      1,020      7        2,373   2         5,009
u_rotate    734        1,058      42       2,978   0         4,812
u_ingress   883        772        13       1,462   0         3,130
u_control   947        912        2        1,026   0         2,887
u_regs      238        143        0        601     0         982
ports       0          246        0        44      0         290
u_enable    15         4          0        4       0         23
u_clock     4          1          0        2       0         7
all         16,426     16,748     128      29,261  10        62,573
==========  =========  =========  =======  ======  ========  ======

Activity
--------

We simulated the routed netlist (``build/views/dlc.v``) with the bench's
``workload`` case (``+case=workload +ready=9 +phase=2`` at 904 ps), the
cell models from the TT Liberty functions and the clock gate and memory
models of ``sim/``. A wrapper (``scripts/power_window.sv``) instantiates
the bench unchanged and dumps SAIF for every net of ``dut`` over one
symbol pair, 39,500 cycles from 65,000 to 100,708 ns. Samples flow from
cycle 68,067 (61.5 us), so the window is steady operation. The run stops
at the end of the window, and the bench's closing check then reports no
verdict, which is expected. No check of the bench failed inside the window.

=====================================  ===========================
annotated                              figure
=====================================  ===========================
nets of the netlist found in the SAIF  77,170 of 77,170 (100%)
pins with the simulated activity       283,263 of 291,598 (97.1%)
=====================================  ===========================

The remaining 8,335 pins are of two kinds:

* 4,416 pins on the clock nets ahead of the clock gates: the CLK pins of
  the 4,098 ungated flops and the 33 gates, both pins of 137 tree buffers
  and the 11 memory clock pins. OpenSTA gives these the clock's own rate,
  which is what the simulation shows for a free-running clock.
* 3,919 load pins on the 1,472 read data nets of the memories. OpenSTA
  derives the activity of a macro's clocked output itself and, with no
  function for it, takes zero. The simulation has 0.04 toggles a cycle on
  them. At 5 fF a net the missing switching power is under 0.1 mW.

The other two ways were not needed. The RTL simulation's SAIF could have
annotated at most the ports and the register outputs (by their RTL names)
and left the other 55,000 cells to propagation. A default activity would
rest on a guessed toggle rate where the netlist run measures one. The simulator
runs the netlist at about 17 s per microsecond while it dumps, so the
whole workload run (603 us) would take close to three hours. One symbol
pair took 11 minutes.

Power by group
--------------

Power at TT with the SPEF of the views and the functional constraints.
The memories' Liberty views are the kit's stand-ins with typical timing
only, and the specification assumes a further fixed power for each
instance (``signoff/dlc.limits.toml``, 20.0 mW over the ten), so every
figure that contains a memory is an estimate.

=========================  ========  =========  =======  ========
group (mW)                 internal  switching  leakage  total
=========================  ========  =========  =======  ========
clock network              0.896     2.607      0.002    3.505
registers                  8.389     0.272      0.047    8.708
combinational logic        0.530     0.843      0.070    1.443
memories, Liberty (est.)   32.752    0.000      1.289    34.041
memories, assumed (est.)                                 20.000
total (est.)               42.568    3.722      1.408    67.697
=========================  ========  =========  =======  ========

The standard cells alone take 13.66 mW, a fifth of the total.

OpenSTA puts every instance in exactly one group and tests them in the
order macro, pad, clock, sequential, combinational. An instance is in the
clock network when all its outputs are clock pins. We map the groups as
follows:

* Clock is the clock network. It holds the 503 tree buffers and inverters
  and the 33 clock gates (ICG cells, the ``clk_cfg`` gate in ``u_clock``
  among them), although a gate holds a latch. The switching power of each
  clock net is charged to its driver, so the wire and input capacitance of
  the flop and memory clock pins counts here too.
* Sequential is the registers (16,426 scan flops). The internal power that
  a flop spends at its own clock pin stays with the flop, because OpenSTA
  gives power by instance and not by pin.
* Combinational is the logic, including hold cells, repair and port
  buffers and tie cells.
* Macro is the memories' Liberty power, to which we add the assumed power
  per instance, as the sign-off power check does.

The sign-off power check of the same build, on its own netlist run of the
whole workload case (603 us, its prefill included), read 3.381 mW clock,
8.392 registers, 1.269 combinational and 54.087 memories, 67.130 mW in
all. The window above is busier than the run's average, which puts each
cell group 4 to 14% higher.

Clock network
-------------

Counted by walking from ``clk`` through buffers, inverters and clock
gates to the register and memory clock pins. A flop is gated when a clock
gate lies on its path from ``clk``.

==================================  =======  ===========
item                                count    power (mW)
==================================  =======  ===========
clock tree buffers and inverters    503      3.480
clock gates (ICGx2)                 33       0.025
flops on gated clocks               12,328
flops on ungated clocks             4,098
memory clock pins                   11
clock network, total                         3.505
==================================  =======  ===========

The 33 gates are 13 in ``u_ifft``, 7 in ``u_grid``, 5 in ``u_control``, 4
in ``u_egress``, 3 in ``u_rotate`` and the ``clk_cfg`` gate in
``u_clock``. The memory pins are one a memory and two on the register file
(``rclk`` and ``wclk``).

Commands
--------

From the work tree, with ``build`` linked to the release build and every
output written outside it::

    python3 scripts/layout_cells.py build/views/dlc.def build/synth/dlc.v
    python3 scripts/unit_cells.py build/synth/dlc.v
    make power-activity POWER_DIR=OUT
    make power-groups POWER_DIR=OUT

``OUT`` was a scratch folder beside the build. The two tables take under
10 s together. ``make power-activity`` builds the netlist run in under a
minute (cell models from the Liberty functions, then the simulator's
Verilator interface, ``POWER_SIM`` in ``tools/power.mk``) and runs it on
one thread in 11 minutes, 12 minutes for the whole target. ``make
power-groups`` takes under 2 minutes on one thread. A second run of both
gave the same SAIF and the same figures. Another build or window is
named with ``POWER_NETLIST``, ``POWER_SPEF``, ``POWER_ACTIVITY``,
``POWER_FROM_NS`` and ``POWER_TO_NS``.

Not checked
-----------

* The memories' power is an estimate twice over: their Liberty views are
  the kit's stand-ins, and the assumed power on top is the specification's.
* Only one symbol pair was simulated. We did not check that the next pairs
  give the same figures, nor power at SS and FF.
* The simulation is zero-delay, so glitches are not counted.
* The activity of the memories' read data is missing (see Activity), and
  the internal power of their 3,919 load pins was not estimated.
