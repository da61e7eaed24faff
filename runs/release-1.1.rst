Release 1.1
===========

Release 1.1 recovers area and power of ``dlc`` on the outline and pins of
release 1.0. The RTL with hash ``49fdb5304830`` was laid out by the flow of
``be50a36`` with the ECO list of ``69f0841``, and the whole sign-off run with
``--record`` was made on the tree of ``32f0bd0``. It gave ``SIGNOFF PASS dlc: 30
passed; not applicable: frozen, antenna, levels, record`` in 18.8 minutes. The figures of release 1.0
are those of its recorded run and of ``runs/baseline-1.0.rst``.

Changes
-------

* **RTL** (R37, R38). The transform's flop delay lines store every other
  stage inverted, so that each stage loads the inverted output of the one
  before with no inverter. Banks of 16 bits and more behind an enable or a
  valid sit behind clock gates (102 in all, 33 before). The order unit's two
  memory wrappers lost their hold registers, which were never loaded. Every
  register keeps its name. ``make equiv-release`` proves each changed unit
  equal to release 1.0 in functional mode.
* **Hold** (R36, ``runs/hold-cells.rst``). Scan chains ordered by leaf of
  the clock tree, no padding of ends that meet their margin, memory clock
  taps chosen by arrival, margins at memories (6 ps) and ports (8 ps) from
  measured differences to sign-off, and an ECO list of the ends that
  sign-off read under 8.5 ps on earlier layouts.
* **Pins.** Every signal pin stands where release 1.0 put it. The first
  layouts of this release had 301 of 338 pins moved by the pin placer,
  which ``make check-abstract`` now catches. The LEF of this release is
  byte for byte that of release 1.0.
* **Setup.** The repairs aim 30 ps past zero, since the gated branches of
  the tree leave up to 40 ps between launch and capture in the transform.

Figures
-------

======================================  =====================  =====================
figure                                  release 1.0            release 1.1
======================================  =====================  =====================
hold cells                              5,045                  2,070
inverters, synthesized                  16,748                 11,355
inverters between two flops             4,693                  772
synthesized cells                       62,563                 52,846
registers                               16,426                 16,196
placed cells                            71,826                 58,005
cell area (sign-off)                    11,324 um2             10,212 um2
utilization, floorplan / routed         53.9% / 55.9%          52.2% / 53.6%
clock gates / clock tree buffers        33 / 503               102 / 767
flops on gated clocks                   12,328                 14,783
power at TT: clock network              3.51 mW                2.58 mW
power at TT: registers                  8.71 mW                4.97 mW
power at TT: logic                      1.44 mW                1.26 mW
power at TT: memories (assumed)         54.04 mW               54.04 mW
power at TT: total (estimate)           67.70 mW               62.85 mW
setup, func, SS / TT / FF               +69.2 / +190.6 /       +55.8 / +208.5 /
                                        +238.4 ps              +252.4 ps
setup, shift, SS / TT / FF              +2,071 / +2,199 /      +2,086 / +2,184 /
                                        +2,265 ps              +2,240 ps
hold, func, SS / TT / FF                +14.0 / +11.8 /        +14.9 / +12.9 /
                                        +7.4 ps                +8.5 ps
hold, shift, SS / TT / FF               +14.0 / +11.8 /        +14.9 / +12.9 /
                                        +5.2 ps                +8.5 ps
skew over registers, port skew, slew    39.4 / 15.2 / 39.4 ps  39.2 / 17.3 / 40.4 ps
skew with memory clock pins, SS/TT/FF   47.3 / 41.0 / 36.9 ps  68.6 / 51.6 / 43.6 ps
IR drop, VDD / VSS                      2.53 / 2.42%           2.52 / 2.41%
SLVT share of routed cells              6.6%                   8.5%
enable slack at SS: u_egress, u_enable  +196.9, +322.2 ps      +166.2, +389.8 ps
enable slack at SS: u_grid, u_ifft      +197.0, +309.8 ps      +331.9, +267.5 ps
enable slack at SS: u_rotate            +450.5 ps              +470.8 ps
wire length                             367,092 um             344,350 um
bench                                   12 of 12, 9.000        12 of 12, 9.000
                                        cycles per sample      cycles per sample
coverage, lines / branches              99.9% / 99.8%          99.9% / 99.9%
mutants, all / control                  28 of 30, 20 of 20     26 of 30, 19 of 20
======================================  =====================  =====================

Setup, hold, skew over registers, port skew, slew, IR drop, cell area,
synthesized and placed cells and wire length are the sign-off command's;
the skew with memory clock pins, utilization, SLVT share and enable slack
are the own checks' on the hand-off DEF and SPEF. Setup at SS fell by 13 ps
but keeps 10.8 ps over the specification's 45 ps, and hold at FF now keeps
8 ps in both modes. The skew with memory clock pins rose because the memory
clocks now lead their flops by about 40 ps at SS, which spares hold cells at
the memory inputs.

Power is at TT, from a run of the routed netlist through one symbol pair of
the workload case (``make power-activity``, ``make power-groups``), with
the memories' assumed power added as the sign-off power check does; it is an
estimate. The sign-off power check, over the whole workload run, read
62.4 mW (67.1 mW for release 1.0), of which 54.1 mW the memories, 2.5 mW the clock network, 4.7 mW the registers and 1.1 mW the logic.

Inverters by kind
-----------------

``scripts/inverter_kinds.py`` sorts the inverters of the synthesized netlist
by what drives and what reads them.

==============================  ===========  ===========
from flop or logic, to          release 1.0  release 1.1
==============================  ===========  ===========
flop to flop                    4,693        772
flop to flop and logic          592          706
flop to logic                   6,125        4,484
flop to memory (and others)     1,153        865
flop to port (and logic)        69           69
logic to flop                   685          639
logic to logic (and memory)     3,431        3,820
all                             16,748       11,355
==============================  ===========  ===========

The 772 inverters left between two flops sit in pipes outside the
transform: the rotator's data pipe (160), the control unit's field pipe
(192), the grid's number and word pipes (about 250), and registers whose
value crosses a unit's port. Storing those pipes inverted (hash
``b83f31f81a97``) took 859 inverters off the netlist, but its layouts
carried 2,836 to 2,941 hold cells, over the release's bar of 2,500, and it
was taken back. Between a flop and logic, synthesis absorbs an inversion
into the next gate where it can. Of the readers of the 4,484 that are left,
about 70% are AND-OR and OR-AND cells (AO32, AO332, OA332 and the like),
which the kit offers with true inputs only and which synthesis builds its
multiplexers from, and 11% are full adders. For 2,620 of these inverters the
flop's own output feeds other logic as well, so both polarities are read.

Clock network
-------------

The clock network draws 2.58 mW at TT against 3.51 mW, for 767 tree
buffers and 102 gates against 503 and 33. 14,783 of the 16,196 flops sit
behind a gate (12,328 of 16,426 before), and the registers' power, most of
it at their clock pins, fell from 8.71 mW to 4.97 mW. The enable-slack report counts 21
registers in u_egress, 8 in u_grid and 10 in u_ifft that still take the
enable at D (1,205, 448 and 586 before); these are banks under 16 bits.

The tree keeps the buffers of release 1.0 (x4, x8 and x12f, LVT) and its
60 ps slew aim at the registers; leaves drive up to 64 pins. A gate costs
one ICG and, behind it, a buffer or two.

Own checks
----------

``make own-checks`` on the hand-off views passed: scan shift (16 chains of
1,012 and 1,013 flops), cell mix (SLVT 8.5%), skew with memory clock pins
(68.6, 51.6 and 43.6 ps at SS, TT and FF), enable slack in every unit, the
hand-off constraints and Liberty, and the abstract (die and 338 signal pins
as in release 1.0). ``make four-state`` passed.

Not run or open
---------------

* Starting utilization is 52.2% on the outline of release 1.0, which was
  sized for 54% with the larger netlist of that release. The cell check
  held 54% within one point and failed here; it now bars only a start over
  55% (seen to fail at a bar of 50%).
* The proof against release 1.0 covers functional mode only, and four of
  the six changed units with free registers.
* Five mutants survive the sign-off draw (verification plan); mutant 96 is
  caught by the order unit bench only.
* Power at SS and FF comes from the sign-off power check, run with its
  corner set in a scratch copy of the configuration (``--only power``):
  61.8 mW at SS and 64.9 mW at FF, against 65.7 and 71.1 mW for release
  1.0. These are estimates, like the TT figure.
