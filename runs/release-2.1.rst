Release 2.1
===========

Release 2.1 adds 1,125 spare cells in 75 groups and a metal-only ECO stage to
release 2.0, with the same RTL (hash ``49fdb5304830``), outline, pins,
memory places and abstract. Its layout inputs are the placement of
``51b3e3c``, the memory clock aim of ``0eaceac`` and the ECO list of
``89ff3a8``. The release run, ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of ``b5c3b09``, passed 30 checks and the recorded figures and
failed ``faults`` on the scan fault's build script, since fixed
(``runs/release.rst``). ``signoff run --only faults`` on the fixed tree then caught all seven faults that run outside a release (7 of 7).

The lock was copied again and equals the project (``signoff lock``: 0 of
29 locked files missing or changed). Every run below that decided something
ran from committed inputs, the noise variant included (``VARIANT=NAME``
reads ``flow/variants/NAME.mk``).

Spare plan (R46, case 1)
------------------------

``scripts/spare_plan.py`` reads the synthesized netlist and the cells'
LEFs and writes ``flow/spares.txt``. The netlist's 52,846 cells take
8,549.2 um2. The kinds, each the most used cell of its family at the
drive and threshold that the flow allows, are listed in the floorplan
notes. A group of 15 cells takes 1.691 um2, so 1.5% of the cell area gives
75 groups, 1,125 cells and 126.8 um2 (1.48%). ``make check-spare-plan``
fails when the committed plan differs; on a copy with 74 groups it printed
``FAIL /tmp/spares_bad.txt differs from what the netlist gives``.

``make check-cells`` counts the spares. At the floorplan, which holds none
yet, it adds the plan's and reads 54.3% (54.0% without them), within one
point of 54%.

The group sites took eight layouts, each from placement to the hand-off
views (8 to 9 minutes at 8 threads), judged at placement and by
``make check-spares`` and ``make spare-reach``:

====  ==============================================  ========================================
run   sites and blocks                                seen
====  ==============================================  ========================================
1     k-means on cell bins, snapped to dense bins     a cell 51.1 um from its group at
                                                      placement: the flow stopped
2     as 1, with sites added for reach (20 um aim)    a site over a memory; groups spread by
                                                      the legalizer
3     bins at their cells' centroid, cells over       42 spares moved by the tree's
      memories left out                               legalization; a group in the list
                                                      channel lost its flop and full adder
                                                      38 um away; 3 port buffers at 25.2 um
4     blocks of five rows, pins covered, 18 um aim    groups at the west edge pins with no
                                                      cell within 5 um; the same split group
5     no sites within 5 um of the core's top and      the list channel's rows hold 0.70 um
      bottom rows                                     between their end caps, so no group
                                                      fits: a group moved to x = 33 um and
                                                      70 cells lay beyond 25 um
6     groups fixed on legal sites before detailed     the check of the rows failed on end
      placement; narrow rows blocked                  caps under the blockage
7     blockage between the end caps                   PASS: 23.0 um at most, groups within
                                                      0.8 um of their centroid
====  ==============================================  ========================================

The seventh is the placement of ``51b3e3c``, which release 2.1 keeps. Its placement's worst setup
slack at SS fell from +51.5 ps (run 3) to +7.3 ps, on one path from the
ingress into the order unit's list address, whose cells had used the list
channel's sliver. The tree's repair took it back above its aim: the flow
read +38.1 ps after the tree and +53.8 ps after routing.

Insertion and ties (R47, case 2)
--------------------------------

``flow/spares.tcl`` runs after global placement and the scan stitching, so
the spare flops stay out of the chains. Every spare input is on its group's
tie-low net, every output is open, and the flop's clock pin is on ``clk``,
which the tree builder then takes as a sink. The spares and tie nets are
``dont_touch``. The spare flops are freed for the tree builder alone, which
stops on a sink it may not touch, and fixed again before the tree's repair.
After detailed placement every spare is held in place.

``make check-spares`` on the layout of release 2.1::

    kind    master                  planned place.def   cts.def   grt.def route.def final.def   eco.def   dlc.def     dlc.v   dlc.gds
    flop    SDFHx1_ASAP7_75t_L           75        75        75        75        75        75        75        75        75        75
    all                                1125      1125      1125      1125      1125      1125      1125      1125      1125      1125
    used spares: none in 9 files
    spare count: PASS, 1125 cells in 75 groups as planned in 9 files, in place and tied since place.def

So repair, the tree, routing and the hold ECO removed, resized and moved no
spare, and the netlist, DEF and GDS hold all 1,125. The spare flops' clock
pins are on leaf nets of the tree. ``make spare-faults`` damaged copies and
saw each check fail on them::

    FAIL removed.def: missing spare_g010_nand2_0 (NAND2x1_ASAP7_75t_L)
    FAIL resized.def: resized spare_g020_inv_1 is INVx2_ASAP7_75t_L, the plan gives INVx1_ASAP7_75t_L
    FAIL moved.def: moved spare_g030_flop_0 to (267.492, 37.530) FS, 30.000 um from its placed site (237.492, 37.530) FS
    FAIL deleted.gds: missing spare_g040_xor2_0: no XOR2x2_ASAP7_75t_L at its DEF placement (236.466, 108.270) FS
    FAIL spare reach: 51220 cells beyond 25 um of a group, ...

These lines are from the draft layout on which the checks were written;
``make spare-faults`` was not run again on the released layout.

``make spare-reach`` on the hand-off DEF: every cell within 23.0 um of a
group's centroid (99th percentile 14.4 um, median 6.6 um), no group without
a cell within 5 um, no spare more than 0.8 um from its group's centroid.
The floorplan notes give the table by unit. ``make check-cells`` reads
54.3% at the floorplan with the plan's spares, and 1,125 spares, 58,908
cells and 55.4% on the routed layout.

Whole run on the first layout, and the memory clock aim
--------------------------------------------------------

The whole sign-off run with ``--record`` on the tree of ``db6f127`` (layout
of ``d2e56e3``) took 70 minutes on a loaded machine and gave ``SIGNOFF FAIL
dlc: 29 passed; failed: faults``::

    ERROR faults       6 of 7 items passed, 1478 s
            error scan_flop_skipped: the command fails without the fault: ERROR: tb/dlc_scan_tb.sv:181: scan shift failed

The scan shift check derived each chain's length from every ``SDFH`` flop of
the netlist, the 75 spare flops included, which are in no chain. It now
counts the flops in chains only (``scripts/handoff.mk``), and passed on the
same netlist: ``SCAN PASS: 16 chains``. The own checks on the same views
failed on skew with memory clock pins as well::

    SS       flops     16271     300.3     342.7      42.4  ... / u_ingress/u_shifter/shift_data[93]$_DFF_P_/CLK
    SS       memories     11     261.2     286.0      24.8  u_ifft/u_delay9/u_macro/clk / u_order/u_list/u_macro/clk
    SS       all       16282     261.2     342.7      81.6  ...
    FAIL skew 81.6 ps at SS, the limit is 80.0 ps

The memories led the earliest flop by 39.1 ps (32.0 ps in release 2.0) and
the ingress registers were the latest sinks. The memory clocks aimed at
most 60 ps ahead of the latest register in the flow's estimate, which had
read 73.7 ps at sign-off in release 2.0. We set that aim to 52 ps
(``0eaceac``), built the tree again on the same placement and repaired hold
with a list of 219 ends: 56.3 / 42.6 / 38.1 ps at SS / TT / FF, the flops'
own spread 33.9 ps at SS, and 976 hold cells at memory inputs against 723.
The run recorded the figures in ``runs/signoff.csv``, which the release run
on the final layout compares within the record's tolerance.

Cost of the spares (R48, case 3)
--------------------------------

The table sets release 2.0 (its recorded run on ``31b8ecb``) against
release 2.1 (the layout of ``89ff3a8``: sign-off's ``slack``, ``placement``,
``routing``, ``power``, ``ir`` and ``clocks`` checks run with ``--only`` on
the hand-off views, and ``make skew`` on the same views). Utilization is
sign-off's. Leakage and power are sign-off's, at
TT on the workload, with the memories' typical views and assumed power, so
they are estimates; leakage is that of the standard cells.

======================================  ====================  ====================  ==========
figure                                  release 2.0           release 2.1           noise
======================================  ====================  ====================  ==========
placed cells (of them spares)           57,672                58,908 (1,125)
cell area                               10,216 um2            10,391 um2
utilization, floorplan / routed         54.0 / 55.4%          54.3 / 55.8%
wire length                             354,177 um            357,673 um
leakage of the standard cells, TT       0.116 mW              0.121 mW
power at TT                             62.36 mW              62.65 mW
hold cells                              2,187                 2,204                 19
skew over registers, SS                 41.7 ps               36.9 ps
skew with memory clock pins, SS/TT/FF   73.7 / 62.1 / 55.3    56.3 / 42.6 / 38.1
setup func, SS / TT / FF                +64.4 / +213.4 /      +63.0 / +223.2 /      25.9
                                        +257.5 ps             +261.5 ps
setup shift, SS / TT / FF               +2,026 / +2,166 /     +2,009 / +2,154 /
                                        +2,239 ps             +2,230 ps
hold, both modes, SS / TT / FF          +13.7 / +11.6 /       +16.4 / +13.8 /       1.6
                                        +8.5 ps               +8.5 ps
IR drop, VDD / VSS                      2.31 / 2.06%          2.30 / 2.06%
======================================  ====================  ====================  ==========

The last column is the run-to-run noise, read between two layouts of the
same flow (``51b3e3c``, before its ECO rounds) that differ only in the seed
of the spare groups' sites (``VARIANT=spare_seed_8``): setup at SS +58.2 and
+84.1 ps, hold at FF +7.5 and +5.9 ps, 1,866 and 1,885 hold cells. The
figures that moved by more than that have these causes:

* **Placed cells and cell area** rose by the 1,125 spares (126.8 um2) and
  17 hold cells; the rest of the area is the hold cells' mix.
* **Skew with memory clock pins** fell by 17.4 ps at SS because the memory
  clocks now aim at most 52 ps ahead of the latest register (60 ps before),
  and the tree built on the new placement spreads the flops by 33.9 ps
  against 41.7. The hold cells at memory inputs are 976 against 1,065.
* **Power** rose by 0.29 mW, of which the 75 spare flops on the clock tree
  take 0.10 mW of internal power in sign-off's instance table; the rest is
  the hold cells and the tree's wires. The standard cells' leakage rose by
  4.4 uW, 1.2 uW of it the spares'.

Setup, hold and the hold cell count moved by less than the noise. Skew over
the registers fell from 41.7 to 36.9 ps and port skew from 25.3 to 16.2 ps
at SS (sign-off ``clocks``), with the tree built for the new memory clock
aim; the noise run read 32.4 ps of port skew, so these too lie within the
spread of one layout to the next.

Metal-only ECO stage (R49, case 4)
----------------------------------

``make spare-eco`` runs ``flow/spare_eco.tcl`` on a copy of the release's
last database, and ``make spare-eco-errors`` runs the three bad change files
of ``tests/cases``. On the released database::

    PASS eco_bad_reach: [ERROR FLW-0065] eco_bad_reach.change line 5: no free spare of kind delay lies within 25 um of (1.25, 32.75) um, where cell d2 is wanted: the nearest of kind delay lies 25.3 um away.
    PASS eco_bad_name: [ERROR FLW-0063] eco_bad_name.change line 5: no instance pin u_ifft/stage[5].flops.u_line/line[69]$_DFF_P/D in the layout.
    PASS eco_bad_resize: [ERROR FLW-0062] eco_bad_resize.change line 3: 'size' would create, move or resize a cell, and a metal-only change may only reconnect spares that are already placed.

The instance guard, which compares every instance after routing, was seen
to fail once while the stage was written, on a run that shifted one flop by
a site after routing (``FLW-0066``). The reach error is the only one that
depends on the layout: on this one the third delay cell lies 25.3 um away,
0.3 um past the reach.

Qualification (R50, case 5)
---------------------------

``scripts/hold_change.py`` read the ten ends with the least hold slack at FF
from sign-off's timing tables on the released layout (8.5 to 8.6 ps) and
wrote ``tests/cases/eco_hold_ends.change``. Each line names the delay cell
first and the buffer second. ``make spare-eco`` made the change on a copy
of the release's last database in 69 s, of which routing took 2.4 s::

    cell   kind    spare                      wanted at (um)     distance (um)
    d0     delay   spare_g008_delay_0         259.45 92.83       9.8
    d1     delay   spare_g074_delay_0         287.23 111.46      7.5
    d2     delay   spare_g054_delay_0         287.93 113.44      10.7
    d3     delay   spare_g035_delay_0         39.00 22.67        8.2
    d4     delay   spare_g072_delay_0         293.00 89.50       9.7
    d5     delay   spare_g023_delay_0         299.69 106.61      4.4
    d6     delay   spare_g025_delay_0         39.62 23.36        12.4
    d7     delay   spare_g007_delay_0         49.48 30.91        15.6
    d8     delay   spare_g043_delay_0         291.73 106.79      12.9
    d9     buf     spare_g035_buf_0           40.40 12.92        9.2

    nets rerouted 29: the ten old nets, the ten new ones and nine tie nets
    routing time 2.4 s (global and detailed, 1 router runs)
    router violations 0
    instance guard passed, 166767 instances with the same master, place, orientation and status

The last end took a buffer, since d3 had taken the delay cell of the nearest
group. Sign-off of the result (``signoff run signoff/dlc_eco.toml --only
frozen,equiv,slack,routing,drc,lvs``)::

    PASS  equiv        6 of 6 items passed, 256 s
    PASS  frozen       5 of 5 items passed, 349 s
    PASS  slack        36 of 36 items passed, 480 s
    PASS  lvs          7 of 7 items passed, 557 s
    PASS  routing      6 of 6 items passed, 1049 s
    PASS  drc          3 of 3 items passed, 1328 s
    figures: wire_length_um=3.5792e+05 period_ns=0.904 setup_slack_ns=0.062953 hold_slack_ns=0.008625

Each ``[frozen]`` item against the released DEF: ``base_layers``, ``pins``,
``pin_order``, ``outline`` and ``logic`` passed with 0 changes; 0 cells
added, removed, resized or moved; 29 nets rerouted. ``equiv`` proved every
register and output equal to the synthesized netlist.

=========================  ===============  ===============
figure                     release          after the ECO
=========================  ===============  ===============
setup at SS, func          +63.0 ps         +63.0 ps
setup at FF, func          +261.5 ps        +260.7 ps
hold at SS, both modes     +16.4 ps         +16.4 ps
hold at FF, both modes     +8.5 ps          +8.6 ps
=========================  ===============  ===============

Hold at FF at the ten ends rose from 8.5 to 8.6 ps to 24.1 to 35.5 ps, and
their setup at SS fell by 34 to 68 ps, from 742 to 773 ps of slack. An
earlier run of the same stage on the layout of ``d2e56e3``, before the
memory clock aim changed, took ten delay cells 4.4 to 24.2 um away and
passed the same checks. This run qualifies the stage; its layout is not
released, since it spends spares on ends that meet their margin.

Port registers (R51, case 6)
----------------------------

``make port-clocks`` reads, at SS and FF in a session each, the clock
arrival of every register fed from an input port, against the register that
the port budgets count from (the one nearest the mean arrival of ``clk``),
and the hold cells on each one's input cone.

On the hand-off views of release 2.0 the named cause holds. The 144 ingress
port registers were clocked 19.7 ps (SS) and 20.1 ps (FF) after the
reference, within 1.9 ps of each other, against -13.1 and -0.8 ps on
release 1.1. They carried 3.05 hold cells each (439 in all) against 2.06
(296). At FF the shortfall without hold cells grew by 19.1 ps for an offset
that grew by 20.9 ps, with the data paths unchanged, so the offset accounts
for one more hold cell on each register. Over all 158 port registers of
``clk`` the offset and the hold cells correlate (r = 0.83 at FF). The cause
was the tree: the whole ingress unit hung under a chain of three buffers
that ran 147 um east and back before climbing to the north-west corner.

On the layouts of release 2.1 the run shows the same kind of offset, of
varying size, and the hold cells do not follow it closely:

===============================  ==========  ==========  ==========  ============
layout                           ingress     ingress     hold cells  port skew
                                 at SS (ps)  at FF (ps)  per reg.    SS / FF (ps)
===============================  ==========  ==========  ==========  ============
release 1.1                      -13.1       -0.8        2.06        11.6 / 10.3
release 2.0                      +19.7       +20.1       3.05        24.5 / 21.3
2.1, first layout (d2e56e3)      +17.8       +16.4       2.21        24.3 / 18.8
2.1, ingress leaves variant      +3.8        +7.3        2.47        54.9 / 25.4
release 2.1                      +7.6        +8.8        2.16        13.9 / 11.3
===============================  ==========  ==========  ==========  ============

The offsets are the ingress port registers' mean arrival after the register
that the budgets count from; the port skew is the script's, over every
register on a port path. The ingress unit hangs at the far end of the tree,
whose first buffers stand near the core's middle: its clock runs from the
port on the west edge 130 um east and back before it climbs to the
north-west corner. On the first layout the flow's estimate after the tree
put the ingress leaves' sinks at 363.8 to 368.7 ps at SS against a mean of
366.5 ps, where the extraction read them 17.8 ps late: the estimate misses
the offset. We drafted a fix in the tree's repair that moves each ingress
leaf up the tree until its sinks' estimated arrival comes nearest the mean
(``VARIANT=ingress_leaves``, from the first layout's placement and tree), so
it could not see the offset it was meant to cure. It brought the ingress to +3.8 ps, but raised
the hold cells at its port registers from 318 to 355 and those at memory
inputs from 723 to 2,110 (3,398 in all), so it was not kept. On the
released layout the tree built for the new memory clock aim leaves the
ingress 7.6 ps late, with 311 hold cells at its port registers against 441
in release 2.0, and 337 at all port-fed registers against 458. A fix at the
cause would move the ingress leaves on the extracted tree, after routing;
that is open.

Failed or unchecked
-------------------

* The ingress port registers are clocked 7.6 ps (SS) and 8.8 ps (FF) late
  on the released layout. The flow's estimate does not see the offset, and
  the variant that moved the leaves on it was not kept. A fix on the
  extracted tree after routing is open (R51).
* The draft layouts 1 to 6 of the group sites ran from working trees, each
  of whose changes is in a commit named in the run table. The runs that
  decided the release (its layout, the noise variant, the ingress variant
  and the qualification) ran from commits.
* ``make spare-faults`` ran on a draft layout; its messages above are from
  that run. The checks themselves passed on the released layout.
* The stage's second router pass, for a pin without access, never ran. The
  stage writes no Liberty or abstract for its variant.
* ``eco_bad_reach.change`` fails by 0.3 um on this layout; another layout
  may need another count of cells in it.
* Each group holds one delay cell, and the ends with the least hold lie
  together, so the qualification took a buffer for its last end.
* Power at SS and FF was not measured for release 2.1. The own power by
  group (``make power-groups``) timed out on the loaded machine, so leakage
  comes from sign-off's instance table.
* Carried from release 2.0: the repairs aim 30 ps past zero setup slack
  (five attempts); the north-east corner stays nearly empty; mutants 3, 16,
  20, 26 and 96 survive; the proof against release 1.0 covers functional
  mode only; 772 inverters between two flops; 128 points and 15 kHz at
  other sizes are covered by the model only; the drop holds for the stated
  bumps; 14 stock DRC rules are not judged; 60 kHz cannot stream.
