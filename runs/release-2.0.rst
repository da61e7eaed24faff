Release 2.0
===========

Release 2.0 puts the netlist of release 1.1 (RTL hash ``49fdb5304830``,
unchanged) on the outline that the specification's starting utilization of
54% gives it: a 3:1 strip of 377.028 x 128.52 um (48,456 um2), against the
383.184 x 130.68 um (50,074 um2) of releases 1.0 and 1.1, with the same pins
on the same edges. Its layout inputs are the flow of ``5818406`` with the ECO
list of ``9ce7ba8``. The whole sign-off run with ``--record`` on the tree of
``31b8ecb`` gave ``SIGNOFF PASS dlc: 30 passed; not applicable: frozen,
antenna, levels, record`` in 63 minutes, on a machine that was also
building release 1.1 for the comparisons below. The figures of release 1.1
are those of ``runs/release-1.1.rst``; the tables of gated paths, hold cells
and cell checks of release 1.1 come from a rebuild of ``127fcce`` on the
same machine, whose netlist, SPEF and DEF gave the checksums of the release
table.

The limits gained a die-area goal of at most 48,600 um2 for this release.
Release 1.1 stays buildable from its commits; beside the new limits its
sign-off would miss that goal (50,074 um2).

Outline and zones (R41, case 1)
-------------------------------

``scripts/outline.py`` reads the synthesized netlist and the memories' sizes
and writes ``flow/outline.mk``: standard cells of 9,730 um2 (flops counted
at their scan twins) and memories of 15,278 um2 need a core of 46,312 um2 at
54%. The nearest 3:1 core on the placement grid is 460 rows by 6,906 sites,
372.924 x 124.2 um (3.00:1), which starts at 54.0%. The core margins of
release 1.1 give the die. The zones come from the cells that each holds, at
the block's mean cell density over the rows that the memories leave
(31.3%); the floorplan notes give the table. Against release 1.1 the west
block went from 48 to 34 um, the channels from 10 to 14 um to 5 to 9.5 um,
and the middle zone from 48.5 to 70.8 um.

``make check-cells`` holds the start at 54% within one point again. On this
layout it reads 54.0% at the floorplan and passes. On the floorplan of
release 1.1 it fails::

    cells of /var/cache/r11-build/flow/floorplan.def
    cell area um2                      9741
    memory area um2                   15278
    core area um2                     47901
    utilization                       52.2%
    ok   SLVT 9.8% of cells, within 25.0%
    FAIL utilization 52.2% is not within 1.0 points of 54.0%
    cell check: 1 failures

``make check-outline`` fails when ``flow/outline.mk`` differs from what the
netlist gives. With the west block set to 33.0 um in a copy of the file it
ended with ``FAIL /tmp/outline-bad.mk differs from the outline that the
netlist gives``.

Three arrangements were placed on the new outline and judged at placement,
by the worst setup slack at SS after the placement's repairs, the
half-perimeter wire length, the density and congestion maps, and the
picture. Each ran from a working tree ahead of ``5818406``, with its
settings on make's command line; those trees were not kept.

=========================================  ==========  ===========
arrangement                                HPWL        worst setup
=========================================  ==========  ===========
A: derived zones, density 0.60 (kept)      276,578 um  +56.7 ps
B: as A, placement density 0.45            310,022 um  +45.5 ps
C: every south delay memory R0 with its    284,554 um  +55.2 ps
pins west; channels 6.5, 8, 6.5, 6.5 um
=========================================  ==========  ===========

* A: the transform fills the middle zone and the rows above the stage 7 to
  10 memories up to about x = 305 um, in a ring round the stage 5 and 6
  flop lines; the north-east corner above the stage 10 and 11 delays and
  the prefix buffer stays nearly empty.
* B spread the transform into the north-east corner, as wanted, but the
  cells that moved there were stage 6's, and the wires grew by 12%.
* C put the logic of each stage in the channel between its memory and the
  one before; the wires grew by 3% and setup fell by 1.5 ps.

A was kept. Global routing of the final layout used 10.9% of the resources
with no overflow; its tightest spot, at the north edge just east of the
west block, was at 96% of what detailed routing can fill. In the picture of
release 2.0 the cells of stages 10 and 11 and of the egress sit at their memories'
pins on the south row, and the north-east corner above them stays nearly
empty (open).

Gated subtrees (R42, case 2)
----------------------------

Release 1.1 aims every repair 30 ps past zero setup slack
(``SETUP_SLACK_MARGIN``). ``make gated-paths`` lists the 20 worst setup
paths inside the transform at SS on the hand-off DEF and SPEF, with the
clock latency of the launching and the capturing register; skew is capture
minus launch. Slack here is the project's own timing session's, which
reads the worst of them 5.9 ps under sign-off. The registers are named by
stage (s10 is ``u_ifft/stage[10]``), rotator (rot), twiddle multiplier
(mul) and twiddle table (rom). Every launching and capturing register hangs from its own
stage's clock gate.

Release 1.1:

=====  ======  =======  =====  ====================  ==================================
slack  launch  capture  skew   from                  to
=====  ======  =======  =====  ====================  ==================================
54.3   357.5   339.2    -18.3  s10 result[0]         s11 rot imag_c[28]
54.7   357.5   339.6    -17.9  s10 result[0]         s11 rot imag_s[28]
62.7   343.7   341.8    -1.8   s5 rom sine_out[3]    s5 mul partial_real_sine_low[23]
63.0   357.5   339.6    -17.9  s10 result[0]         s11 rot imag_c[27]
63.4   357.5   339.6    -17.9  s10 result[0]         s11 rot imag_s[27]
64.6   352.0   338.9    -13.1  s8 result[17]         s9 mul partial_real_cosine_low[23]
65.3   355.7   339.6    -16.1  s3 result[18]         s4 rot real_c[18]
66.1   355.7   339.4    -16.3  s3 result[18]         s4 rot real_s[18]
66.3   357.5   339.2    -18.3  s10 result[0]         s11 rot imag_s[25]
66.4   357.5   339.6    -17.9  s10 result[0]         s11 rot imag_c[25]
67.3   344.3   342.5    -1.8   s5 rom cosine_out[3]  s5 mul partial_imag_cosine_low[23]
67.5   343.2   354.6    11.4   s2 result[22]         s3 rot real_s[23]
69.3   343.2   356.2    13.0   s2 result[22]         s3 rot real_c[23]
69.7   353.4   351.0    -2.5   s7 result[22]         s8 rot real_s[27]
70.1   357.1   341.4    -15.7  s10 result[18]        s11 rot real_c[28]
70.1   355.9   340.6    -15.3  s3 result[23]         s4 rot real_c[27]
70.4   343.7   344.5    0.9    s5 rom sine_out[3]    s5 mul partial_imag_sine_low[23]
70.4   357.1   341.4    -15.7  s10 result[18]        s11 rot real_s[28]
70.5   353.4   352.1    -1.3   s7 result[22]         s8 rot real_c[27]
70.6   356.0   342.1    -13.8  s3 result[6]          s4 rot imag_c[27]
=====  ======  =======  =====  ====================  ==================================

Mean gap between launch and capture 12.3 ps, largest 18.3 ps.

Release 2.0:

=====  ======  =======  =====  =================================  ================================
slack  launch  capture  skew   from                               to
=====  ======  =======  =====  =================================  ================================
58.5   317.2   313.8    -3.4   s10 result[0]                      s11 rot imag_c[28]
58.5   317.2   313.8    -3.4   s10 result[0]                      s11 rot imag_s[28]
59.3   309.7   323.0    13.3   s7 result[31]                      s8 rot real_c[27]
59.5   309.7   323.0    13.3   s7 result[31]                      s8 rot real_s[27]
63.8   309.7   322.4    12.7   s7 result[31]                      s8 rot real_c[23]
66.6   329.8   306.3    -23.6  s2 result[24]                      s3 rot real_c[23]
67.0   329.8   306.3    -23.5  s2 result[24]                      s3 rot real_s[23]
67.0   317.2   306.9    -10.3  s10 result[0]                      s11 rot imag_s[23]
69.5   311.5   312.7    1.2    s5 mul partial_real_cosine_low[0]  s5 mul sum_real[29]
71.3   317.2   314.0    -3.2   s10 result[0]                      s11 rot imag_s[27]
71.4   317.2   314.1    -3.1   s10 result[0]                      s11 rot imag_c[27]
71.8   317.2   314.4    -2.8   s10 result[0]                      s11 rot imag_s[25]
71.9   317.2   306.9    -10.3  s10 result[0]                      s11 rot imag_c[23]
72.1   317.2   314.3    -2.9   s10 result[0]                      s11 rot imag_c[25]
74.4   319.7   302.6    -17.1  s8 result[7]                       s9 mul partial_imag_sine_low[23]
75.0   313.1   312.5    -0.7   s5 rom address[4]                  s5 rom sine_out[14]
76.1   305.5   309.6    4.1    s3 result[16]                      s4 rot real_s[26]
76.2   305.5   309.6    4.1    s3 result[16]                      s4 rot real_c[26]
76.2   309.4   310.1    0.7    s4 rot result[16]                  s4 result[31]
76.6   309.7   322.8    13.0   s7 result[31]                      s8 rot real_c[28]
=====  ======  =======  =====  =================================  ================================

Mean gap between launch and capture 8.3 ps, largest 23.6 ps.

Of the 20 paths, the capture clock comes earlier than the launch on 17 in
release 1.1 and on 12 in release 2.0; 3 in each stay behind one gate. The
mean gap fell from 12.3 to 8.3 ps, but the largest rose from 18.3 to
23.6 ps (stage 2 to stage 3).

Five ways to balance the gated subtrees and aim at zero were tried from
working trees ahead of ``5818406``, which were not kept. Two of them gave
the same tree as before; the others were laid out to the flow's last stage
or to sign-off (figures at SS):

=========================================  =======  ==========  ==========
variant                                    setup    hold cells  skew with
                                                                memories
=========================================  =======  ==========  ==========
f0: tree and taps of 1.1, aim 30           +56.6    2,774       59.2
f1: tree evened by slack, aim 30           +56.5                79.1
f2: tree evened by slack, aim 0            +47.7    2,614
g: evened, aim 0, taps aimed at 70 ps      +52.4 s  1,713       95.0
m30: as g, aim 30                          +89.8 r  1,675
h2: tree of 1.1 without the tree's         +36.4    2,040
repair, aim 0
j1: evened, aim 0, taps aimed at 50 ps     +56.4    2,612       79.4
l1: own balancing of gated subtrees,       +50.1    3,276
aim 0, taps aimed at 70 ps
l2: as l1, taps aimed at 60 ps             +42.2    3,237
k1: tree of 1.1, aim 30, taps at 50 ps     +57.3    2,766
k2: tree of 1.1, aim 30, taps at 60 ps     +64.4 s  2,173       73.7
(kept)
=========================================  =======  ==========  ==========

Setup is the flow's last report, or sign-off's where marked s; for m30 the
record kept the figure but not which of the two read it (r). The skew with
memories is the own check's. Empty cells were not read in that run.

* **Gates by their leaves, clones.** Moving each clock gate to the centre
  of its leaves, and letting the tree builder clone gates whose leaves are
  spread, gave the same tree, buffer for buffer: the builder already
  clusters a gate's leaves and drives them from one point.
* **Tree evened by slack** (f1, f2, g, j1: the layout tool's repair of the
  tree, judged by worst slack). At a zero aim it met setup (+52.4 ps at
  sign-off in g), but it spread the registers over 57 to 58 ps at SS
  against 43 ps, which left the memory clocks no room under the skew
  limit: 95.0 ps with them in g, or 79.4 ps with taps aimed closer and
  then 2,612 hold cells, over the bar of 2,500, in j1.
* **Without the tree's repair** (h2): +36.4 ps at a zero aim, under the
  specification's 45 ps.
* **Own balancing of sibling gated subtrees** (l1, l2: a script that evened
  the insertion delay of gates that exchange data by their tap level and
  leaf count). It moved loads on the trunk, put the latest register at
  401 ps, and gave 3,237 to 3,276 hold cells. With a guard for siblings it
  took the mean offset between them from 11.0 to 8.6 ps but made the
  latest register 8 ps later. It was dropped and is not in the repository.

The goal of this case, repair at the usual margin, is missed after these
attempts, and the 30 ps aim stays in release 2.0 (open). Each try at zero
was stopped by the skew with memory clock pins, by the hold cells, or by
setup under 45 ps. The cost of the over-aim was read on the pair g and m30,
which differ only in the aim:

=====================================  ==========  ==========
figure                                 aim 0       aim 30
=====================================  ==========  ==========
placed cells                           57,201      57,800
cell area                              10,161 um2  10,230 um2
SLVT cells                             4,892       5,042
buffers inserted by the tree's repair  269         827
cells resized by the tree's repair     3,603       6,105
=====================================  ==========  ==========

The 30 ps aim cost 599 cells and 69 um2 (0.7%) of cell area there.

Hold ECO list (R43, case 3)
---------------------------

``scripts/hold_ends.py`` writes ``flow/eco_hold_ends.txt`` from sign-off's
hold reads at FF in both modes: every end under 8.5 ps. From the sign-off
run on the layout of ``5818406`` (hold +7.5 ps, 2,173 hold cells) it named
35 ends, all of the new placement; the list of release 1.1 was dropped.
With them the ECO gave +8.1 ps (``c83d66f``, 2,185 hold cells); the list was
written again from that layout with ``--keep``, so that mended ends stay
listed, and named 37 ends (``9ce7ba8``): +8.5 ps at FF in both modes, 2,187
hold cells. The ECO adds delay at listed ends alone, and every hold repair
of the flow mends only the ends that miss their margin, so no end that
meets it is padded.

``scripts/hold_cells.py`` sorts the hold cells by the end that they serve:

=================================  ===========  ===========
end                                release 1.1  release 2.0
=================================  ===========  ===========
memory input                       1,017        1,065
other register                     516          668
other register, fed from a port    315          458
scan input                         477          387
transform delay line               47           53
logic, and ends of two kinds       13           14
all                                2,070        2,187
=================================  ===========  ===========

The second row counts the third among them.

Of the 143 more cells at registers fed from ports, 145 are the ingress
unit's (296 in release 1.1, 441 in release 2.0). In release 2.0 the ingress
unit's shifter registers are the latest sinks of the tree (328.3 ps at SS,
200.8 ps at FF); in release 1.1 the latest sink at FF was an order unit
register. The input budgets count from the mean clock arrival at the port
registers with a minimum input delay of zero, so a port register that is
clocked later than that mean needs as much more delay on its input path.
Sign-off's port skew, the latest port register's arrival after that mean,
rose from 17.3 to 25.3 ps at SS. That is the likely cause; no layout was
made to test it, and balancing the ingress registers' clocks is left open.

Memory clock taps (R44, case 4)
-------------------------------

Release 1.1 hung each memory clock 40 ps ahead of the nearest flop on its
net. On the new outline that flop was, for four memories, another memory's
control register up to 80 um away; in f0 the memories came out 13 ps after
to 30 ps before the registers that launch into them, and 1,663 hold cells
went to memory inputs. The aim is now 50 ps before the earliest register
that launches into the memory, and no earlier than 60 ps before the latest
register of the design. On this layout the second bound decides every
memory (the tree's log gives an aim of 317.8 ps at SS for all eleven clock
pins).

``make memory-taps`` gives each memory clock pin's arrival and the earliest
arrival of the registers that launch into it, on the hand-off DEF and SPEF
with the constraints' 5% OCV:

=====================  =====================  =====================
memory clock pin       SS: memory, launch     FF: memory, launch
=====================  =====================  =====================
u_egress/u_prefix      280.5, 310.2 ps        166.5, 184.1 ps
u_grid/u_grid0         288.9, 307.4           184.8, 181.9
u_grid/u_grid1         271.9, 307.4           162.6, 181.8
u_ifft/u_delay7 wclk   268.3, 308.9           159.2, 181.9
u_ifft/u_delay7 rclk   268.3, 311.1           159.2, 184.1
u_ifft/u_delay8        282.7, 319.4           163.4, 185.1
u_ifft/u_delay9        272.9, 302.3           163.4, 177.2
u_ifft/u_delay10       274.5, 302.6           165.0, 177.0
u_ifft/u_delay11       267.4, 308.6           152.7, 182.8
u_order/u_list         284.8, 305.2           181.1, 184.5
u_order/u_staging      279.2, 316.2           176.2, 188.8
=====================  =====================  =====================

Each memory leads its earliest launching register by 18.5 to 42.8 ps at SS
and by -2.9 (the first grid memory) to 30.1 ps at FF; the worst hold slack
at a memory input is +63.2 ps at SS and +14.0 ps at FF.

``make skew`` (derates at one) reads the skew with memory clock pins as:

======  ===========  ===========  ===========  ============
corner  all pins     flops alone  memories     lead of the
                                  alone        memories
======  ===========  ===========  ===========  ============
SS      73.7 ps      41.6 ps      20.5 ps      32.0 ps
TT      62.1 ps      35.9 ps      27.7 ps      26.2 ps
FF      55.3 ps      33.1 ps      30.5 ps      22.2 ps
======  ===========  ===========  ===========  ============

The lead of the memories is how far the earliest memory clock comes before
the earliest flop clock; it is intended, and covers the memories' 50 ps of
hold. The rest of the skew is the flops' own spread. In release 1.1 the
skew with memory clock pins was 68.6, 51.6 and 43.6 ps.

Power grid and IR drop (R45, case 5)
------------------------------------

The straps start at fixed offsets from the core's corner and the memory
grids are made for each memory instance, so they follow the outline
without a change of settings. The bumps are read from the routed DEF:
``scripts/power_sources.py`` puts a VDD row over the centre of the stage 7
memory and a VSS row over the centre of the stage 8 memory, one bump every
50 um, and writes them into ``signoff/dlc.toml``. Sign-off ``ir`` read
2.31% on VDD and 2.06% on VSS (16.1 and 14.4 mV), both at the stage 7
memory, against 2.52% and 2.41% in release 1.1.

Figures
-------

======================================  =====================  =====================
figure                                  release 1.1            release 2.0
======================================  =====================  =====================
die                                     383.184 x 130.68 um    377.028 x 128.52 um
                                        (50,074 um2)           (48,456 um2)
core                                    47,901 um2             46,317 um2
utilization, floorplan / routed         52.2% / 53.6%          54.0% / 55.4%
synthesized / placed cells              52,846 / 58,005        52,846 / 57,672
hold cells                              2,070                  2,187
cell area (sign-off)                    10,212 um2             10,216 um2
SLVT share of routed cells              8.5%                   8.5%
wire length                             344,350 um             354,177 um
setup, func, SS / TT / FF               +55.8 / +208.5 /       +64.4 / +213.4 /
                                        +252.4 ps              +257.5 ps
setup, shift, SS / TT / FF              +2,086 / +2,184 /      +2,026 / +2,166 /
                                        +2,240 ps              +2,239 ps
hold, func, SS / TT / FF                +14.9 / +12.9 /        +13.7 / +11.6 /
                                        +8.5 ps                +8.5 ps
hold, shift, SS / TT / FF               +14.9 / +12.9 /        +13.7 / +11.6 /
                                        +8.5 ps                +8.5 ps
skew over registers, port skew, slew    39.2 / 17.3 / 40.4 ps  41.7 / 25.3 / 40.8 ps
skew with memory clock pins, SS/TT/FF   68.6 / 51.6 / 43.6 ps  73.7 / 62.1 / 55.3 ps
IR drop, VDD / VSS                      2.52 / 2.41%           2.31 / 2.06%
enable slack at SS: u_egress, u_enable  +166.2, +389.8 ps      +200.4, +430.4 ps
enable slack at SS: u_grid, u_ifft      +331.9, +267.5 ps      +336.8, +194.9 ps
enable slack at SS: u_rotate            +470.8 ps              +525.9 ps
power at TT: clock network              2.58 mW                2.51 mW
power at TT: registers                  4.97 mW                4.99 mW
power at TT: logic                      1.26 mW                1.25 mW
power at TT: memories (assumed)         54.04 mW               54.04 mW
power at TT: total (estimate)           62.85 mW               62.79 mW
power, sign-off check, TT               62.4 mW                62.4 mW
power, sign-off check, SS / FF          61.8 / 64.9 mW         61.8 / 64.9 mW
bench                                   12 of 12, 9.000        12 of 12, 9.000
                                        cycles per sample      cycles per sample
coverage, lines / branches              99.9% / 99.9%          99.9% / 99.9%
mutants, all / control                  26 of 30, 19 of 20     26 of 30, 19 of 20
======================================  =====================  =====================

Setup, hold, skew over registers, port skew, slew, IR drop, cell area,
cells, routed utilization and wire length are the sign-off command's; the
skew with memory clock pins, floorplan utilization, SLVT share and enable
slack are the own checks' on the hand-off DEF and SPEF. Power by group is
from ``make power-activity`` and ``make power-groups`` on the hand-off
netlist and SPEF, over one symbol pair of the workload case, with the
memories' assumed power added; every power figure is an estimate, since
the memories have typical-only models and assumed power. The sign-off power
check read 62.36 mW at TT, of which 54.09 mW the memories, 2.42 mW the
clock network, 4.75 mW the registers and 1.10 mW the logic. Power at SS and
FF is from the sign-off power check run with ``[power] corner`` set in a
scratch copy of the configuration (``--only power``).

The die shrank by 1,619 um2 (3.2%). Setup at SS rose by 8.6 ps, the wires
grew by 2.9%, and hold cells rose by 117, while those at the ingress
registers fed from ports rose by 145. The function is that of release 1.1, and
the bench, coverage and mutant figures are the same.

Own checks
----------

``make four-state own-checks`` on the hand-off views of this run:

================================  ==============================================
check                             result
================================  ==============================================
``make check-outline``            the committed outline is the netlist's
``make scan-shift``               16 chains of 1,012 and 1,013 flops pass
``make check-cells``              54.0% at the floorplan, SLVT 8.5% routed
``make skew``                     73.7, 62.1 and 55.3 ps at SS, TT and FF
``make enable-slack``             u_egress +200.4, u_enable +430.4, u_grid
                                  +336.8, u_ifft +194.9, u_rotate +525.9 ps
``make check-handoff-sdc``        every end and port timed alike in both modes
                                  at SS, TT and FF
``make check-handoff-liberty``    every port group meets its budget at SS, TT
                                  and FF
``make check-abstract``           377.028 x 128.52 um, 338 signal pins as
                                  committed and in the plan's order
``make four-state``               no unknown control output in 3,000 cycles
================================  ==============================================

Runs
----

The table of runs (``runs/runs.csv``) has a row for each run above. The
layout picture (``doc/layout.png``) is of the hand-off layout of this
release.

Not run or open
---------------

* The repairs still aim 30 ps past zero setup slack (case 2): five ways of
  balancing the gated subtrees missed at a zero aim, on skew with memory
  clock pins, hold cells or setup. The best at zero was g: +52.4 ps setup
  at sign-off and 1,713 hold cells, but 95.0 ps of skew with memory clock
  pins. The over-aim costs about 600 cells.
* The north-east corner above the stage 10 and 11 delays and the prefix
  buffer stays nearly empty (case 1).
* 458 hold cells serve registers fed from ports, 441 of them in the
  ingress unit, against 315 and 296 in release 1.1; the likely cause, the
  wider spread of the port registers' clocks, was not tested by a layout.
* The experiments of cases 1 and 2 ran from working trees that were not
  kept; their figures are those recorded at the time.
* Power at SS and FF is not from the recorded run.
