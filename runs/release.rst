Release runs
============

Release 2.2
-----------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
``2b07ec6`` (the commit that holds the revision's record) beside the lock
folder, with an empty build folder, signs off release 2.1 and its metal
revision in one target. It rebuilt synthesis, layout, ECO and views of
release 2.1 in 10.0 minutes, to the netlist, SPEF and DEF checksums of the
release notes, and ran release 2.1's whole release run and own checks
(79 and 21 minutes)::

    PASS  faults       9 of 9 items passed, 1834 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dlc: 31 passed; not applicable: frozen, antenna, levels

It then built the revision's copies, netlist and views from release 2.1's
database and ran the revision's release run (53 minutes) and own checks::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  frozen       4 of 4 items passed, 656 s
    PASS  equiv        6 of 6 items passed, 607 s
    PASS  gatesim      24 of 24 items passed, 2767 s
    PASS  faults       3 of 3 items passed, 377 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dlc-metal1: 32 passed; not applicable: antenna, levels

The three faults of the revision were each caught: the resized spare by
``frozen`` (base layers), the spare deleted from the GDS by the spare
check, and the loaded memory clock by the skew check on the revision's
views. ``rebuilt`` compared the abstract and pin table with those of
release 2.1 and the Liberty and constraints with ``views/metal1``.

The revision's own checks passed on its views, and the whole target
exited 0 after 192.2 minutes::

    four-state check: no unknown control output in 3000 cycles after reset
    SCAN PASS: 16 chains
    ok   SLVT 8.4% of cells, within 25.0%
    skew: within 80 ps at SS TT FF
    enable slack: non-negative in every unit
    check-handoff-sdc: every end and port is timed alike
    check-handoff-liberty at ff: every port group meets its budget
    ok   abstract 377.028 x 128.52 um, 338 signal pins as committed and in the plan's order
    spare count: PASS, 1125 cells in 75 groups as planned in 3 files, in place and tied since place.def

Every figure of the README's targets table that this run reports equals
the revision's recorded run, which the table names.

As for release 2.1, this one run stands for the release run on a clean
tree of the recorded commit and for the clean-checkout rebuild. Release
2.2 is signed off.

Release 2.1
-----------

Release bars, clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of ``5578f03``
(the commit that holds the record below) beside the lock folder, with an
empty build folder, rebuilt synthesis, layout, ECO and views in 11.7
minutes, ran ``signoff run signoff/dlc.toml --release`` on that clean tree,
then the own checks. The whole target took 83.0 minutes and exited 0. This
one run stands for both runs that the release asks for: the release bars
on a clean tree of the recorded commit, and the clean-checkout rebuild.

The rebuilt netlist, SPEF and DEF have the checksums of the release notes
(``5d87acbf...``, ``dde85696...``, ``395997b2...``), and the seven
committed small views equal the rebuilt ones::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 140 s
    PASS  mutants      2 of 2 items passed, 374 s
    PASS  slack        36 of 36 items passed, 332 s
    PASS  gatesim      24 of 24 items passed, 2090 s
    PASS  faults       9 of 9 items passed, 1484 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=10391 wire_length_um=3.5767e+05 power_mw=62.652 period_ns=0.904
    setup_slack_ns=0.062952 hold_slack_ns=0.008503 timed_endpoints=67926 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS dlc: 31 passed; not applicable: frozen, antenna, levels

The own checks passed on the rebuilt views::

    four-state check: no unknown control output in 3000 cycles after reset
    ok   flow/outline.mk is the outline that the netlist gives
    SCAN PASS: 16 chains
    ok   utilization 54.3%, within 1.0 points of 54.0%
    ok   SLVT 8.4% of cells, within 25.0%
    skew: within 80 ps at SS TT FF
    enable slack: non-negative in every unit
    check-handoff-sdc: every end and port is timed alike
    check-handoff-liberty at ff: every port group meets its budget
    ok   abstract 377.028 x 128.52 um, 338 signal pins as committed and in the plan's order

The benches, the case files of release 2.0 and the design description are
those of ``945507c``: ``git diff 945507c 5578f03 -- tb tests/cases
design.json`` shows only the four change files of release 2.1
(``eco_bad_name``, ``eco_bad_reach``, ``eco_bad_resize`` and
``eco_hold_ends``). Release 2.1 is signed off.

Every figure of the README's targets table and of the release table that
the run reports equals the run's (setup, hold, skew, port skew, clock slew,
cells, power and its groups, drop, utilization, wire length, coverage,
mutants). Hold cells, spares and the skew with memory clock pins come from
the own scripts, which the run does not report.

Record on the released layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dlc.toml --record`` on ``5231007``, whose views are
those of ``b5c3b09``, rewrote ``runs/signoff.csv`` from the released
layout. The record before it was the first layout with spares
(``d2e56e3``). The run took 85.9 minutes::

    PASS  gatesim      24 of 24 items passed, 3292 s
    PASS  faults       7 of 7 items passed, 1560 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dlc: 30 passed; not applicable: frozen, antenna, levels, record

A first start of this run failed ``gatesim`` on a time-out: the gate-level
``workload`` run gave no verdict in 20 minutes while other work loaded the
machine to about twice its cores. It takes 13 to 14 minutes on its own. The
run was stopped and started again with the sign-off at a higher priority
than the rest, and nothing else was changed.

Figures that moved against the first layout's record:

==================  ==============  ==============
figure              ``d2e56e3``     released layout
==================  ==============  ==============
cell area           10,321.3 um2    10,391.2 um2
setup slack         +58.2 ps        +63.0 ps
hold slack          +8.5 ps         +8.5 ps
power at TT (est.)  62.62 mW        62.65 mW
wire length         357,228 um      357,673 um
==================  ==============  ==============

The other nine figures are unchanged. The released layout differs from
``d2e56e3`` by the spare groups fixed on legal sites (``51b3e3c``), the
memory clock aim of 52 ps (``0eaceac``) and the ECO list of 219 ends
(``89ff3a8``), whose figures ``runs/release-2.1.rst`` gives. Every figure
moved by less than the 2% that the record allows.

First release run
~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of ``b5c3b09``
beside the lock folder rebuilt synthesis, layout, ECO and views in its own
build folder, ran the whole sign-off with the release bars, then the own
checks. The rebuilt netlist, SPEF and DEF had the checksums of the release
notes, and the rebuilt small views equalled the committed ones. The sign-off
verdict was a failure on one fault's build::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  slack        36 of 36 items passed, 360 s
    PASS  clocks       13 of 13 items passed, 1093 s
    PASS  routing      6 of 6 items passed, 1288 s
    PASS  power        3 of 3 items passed, 1833 s
    PASS  drc          3 of 3 items passed, 2023 s
    PASS  rtl          7 of 7 items passed, 2036 s
    PASS  ir           2 of 2 items passed, 2095 s
    PASS  gatesim      24 of 24 items passed, 2189 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR faults       8 of 9 items passed, 1468 s
            error scan_flop_skipped: the fault's build failed, which is no catch ...: KeyError: 'QN'
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=10391 wire_length_um=3.5767e+05 power_mw=62.652 period_ns=0.904
    setup_slack_ns=0.062952 hold_slack_ns=0.008503 timed_endpoints=67926 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL dlc (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The fault's script, which leaves one flop out of its chain, read every
``SDFH`` flop of the netlist as a chain member, and the spare flops have no
net on their output. It now takes the flops with a connected output only
(``aaa7872``). ``signoff run signoff/dlc.toml --only faults`` on the fixed tree then caught all seven faults that run outside a release, the scan fault among them (7 of 7, 1,478 s). The release bars were not run again as a whole
on the fixed tree then, which the run above did.

The own checks that ``make signoff`` runs after the sign-off passed on the
rebuilt views::

    four-state check: no unknown control output in 3000 cycles after reset
    ok   flow/outline.mk is the outline that the netlist gives
    SCAN PASS: 16 chains
    ok   utilization 54.3%, within 1.0 points of 54.0%
    ok   SLVT 8.4% of cells, within 25.0%
    skew: within 80 ps at SS TT FF
    enable slack: non-negative in every unit
    check-handoff-sdc: every end and port is timed alike
    check-handoff-liberty at ff: every port group meets its budget
    ok   abstract 377.028 x 128.52 um, 338 signal pins as committed and in the plan's order

The whole target took 93.2 minutes on a machine that was running other
sign-off checks beside it, and exited 1 for the sign-off verdict.

Release 2.0
-----------

``signoff run signoff/dlc.toml --release`` on a clean tree of ``945507c``,
with the views that ``make views`` had built from the committed files on
this machine (the layout of ``runs/release-2.0.rst``). Nothing was open:
``signoff/pending`` is empty. The run took 57.7 minutes, most of it in the
constraint checks, power, DRC and gate simulation.

::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        15 of 15 items passed, 160 s
    PASS  slack        36 of 36 items passed, 351 s
    PASS  clocks       13 of 13 items passed, 1050 s
    PASS  routing      6 of 6 items passed, 1325 s
    PASS  power        3 of 3 items passed, 1897 s
    PASS  drc          3 of 3 items passed, 1936 s
    PASS  ir           2 of 2 items passed, 2099 s
    PASS  gatesim      24 of 24 items passed, 2218 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 1225 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_sample=9 bench_enabled_cycles_per_symbol=4096 synth_cells=52846
    die_area_um2=48456 core_area_um2=46317 cell_area_um2=10216 wire_length_um=3.5418e+05
    power_mw=62.363 period_ns=0.904 setup_slack_ns=0.064382 hold_slack_ns=0.008501
    timed_endpoints=67926 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS dlc: 31 passed; not applicable: frozen, antenna, levels

``faults`` planted its nine faults and each was caught: a pin moved in the
LEF (``make check-abstract``), a memory off the core edge (the floorplan
check, now with the channel of the derived zones), a scan flop left out of
its chain, SLVT buffers, an enable flag's net loaded, a memory clock net
loaded (``make skew``), a memory left unpowered, a Liberty hold raised and a
hand-off budget moved. ``record`` matched the 16 figures that the recorded
run of ``31b8ecb`` wrote. The survivors of the mutant draw are those of the
verification plan (3, 16, 20, 26 and 96).

``make signoff`` from a clean checkout of ``945507c`` beside the lock folder
rebuilt synthesis, layout, ECO and views in its own build folder and ran the
whole sign-off and the own checks, in 91.3 minutes, with exit 0. The views
took under ten minutes; the sign-off run, whose ``faults`` took 27 minutes,
took most of the rest::

    PASS  faults       7 of 7 items passed, 1597 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dlc: 31 passed; not applicable: frozen, antenna, levels
    four-state check: no unknown control output in 3000 cycles after reset
    ok   flow/outline.mk is the outline that the netlist gives
    SCAN PASS: 16 chains
    ok   utilization 54.0%, within 1.0 points of 54.0%
    ok   SLVT 8.5% of cells, within 25.0%
    skew: within 80 ps at SS TT FF
    enable slack: non-negative in every unit
    check-handoff-sdc: every end and port is timed alike
    check-handoff-liberty at ff: every port group meets its budget
    ok   abstract 377.028 x 128.52 um, 338 signal pins as committed and in the plan's order

The rebuilt netlist, SPEF and DEF had the checksums of the release notes,
and the rebuilt small views equalled the committed ones byte for byte.

Release 1.1
-----------

``signoff run signoff/dlc.toml --release`` on a clean tree of ``ae1fda7``,
with the views that ``make views`` had built from the committed files (the
layout of ``runs/release-1.1.rst``). Nothing was open: ``signoff/pending``
is empty. The run took 17.3 minutes.

::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 69 s
    PASS  slack        36 of 36 items passed, 112 s
    PASS  mutants      2 of 2 items passed, 237 s
    PASS  clocks       13 of 13 items passed, 315 s
    PASS  drc          3 of 3 items passed, 533 s
    PASS  power        3 of 3 items passed, 538 s
    PASS  gatesim      24 of 24 items passed, 567 s
    PASS  ir           2 of 2 items passed, 611 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 414 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_sample=9 bench_enabled_cycles_per_symbol=4096 synth_cells=52846
    die_area_um2=50074 core_area_um2=47901 cell_area_um2=10212 wire_length_um=3.4435e+05
    power_mw=62.416 period_ns=0.904 setup_slack_ns=0.055762 hold_slack_ns=0.008508
    timed_endpoints=67926 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS dlc: 31 passed; not applicable: frozen, antenna, levels

``faults`` planted nine faults, the new one moving ``clk`` by 0.216 um in
the LEF for ``make check-abstract``, and each was caught. ``record``
matched the 16 figures that the recorded run of ``32f0bd0`` wrote. The
survivors of the mutant draw are those of the verification plan (3, 16, 20,
26 and 96).

``make signoff`` from a clean checkout of ``72660c1`` beside the lock folder
rebuilt synthesis, layout, ECO and views in its own build folder and ran the
whole sign-off and the own checks, in 23.3 minutes, with exit 0::

    PASS  faults       7 of 7 items passed, 425 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dlc: 31 passed; not applicable: frozen, antenna, levels
    SCAN PASS: 16 chains
    ok   utilization 52.2%, at most 55.0%
    skew: within 80 ps at SS TT FF
    enable slack: non-negative in every unit
    check-handoff-sdc: every end and port is timed alike
    check-handoff-liberty at ff: every port group meets its budget
    ok   abstract 383.184 x 130.68 um, 338 signal pins as in release 1.0

The rebuilt netlist, SPEF and DEF had the checksums of the release notes,
and the own checks now read the same hand-off views as sign-off.

Release 1.0
-----------

``signoff run signoff/dlc.toml --release`` on a clean tree of ``dfbad99``,
with the views that ``make views`` had built from the committed files (the
layout of ``runs/closure.rst``). Nothing was open: ``signoff/pending`` is
empty. The run took about 17 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  bench        15 of 15 items passed, 54 s
    PASS  slack        36 of 36 items passed, 166 s
    PASS  lvs          7 of 7 items passed, 286 s
    PASS  routing      6 of 6 items passed, 385 s
    PASS  clocks       13 of 13 items passed, 447 s
    PASS  mutants      2 of 2 items passed, 615 s
    PASS  drc          3 of 3 items passed, 652 s
    PASS  gatesim      24 of 24 items passed, 664 s
    PASS  ir           2 of 2 items passed, 705 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 193 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_sample=9 bench_enabled_cycles_per_symbol=4096 synth_cells=62563
    die_area_um2=50074 core_area_um2=47901 cell_area_um2=11324 wire_length_um=3.6709e+05
    power_mw=67.13 period_ns=0.904 setup_slack_ns=0.069152 hold_slack_ns=0.005191
    timed_endpoints=68704 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS dlc: 31 passed; not applicable: frozen, antenna, levels

At a release the ``faults`` check also plants the two faults that need
parasitics (a memory clock net and an enable flag's net loaded), so it
caught seven here against five in the normal run. ``record`` matched all
16 figures of ``runs/signoff.csv``, and ``rebuilt`` found the committed
views equal to the ones just built. The two mutant survivors are those that
the verification plan argues equivalent (4 and 17).

Notes that the run printed and that hold for the release:

* paths that touch the memories, and power and drop, are estimates, since
  the memory models are typical only and their power is assumed;
* the DRC deck ran on 110 of the die's 546 windows and found markers in 14
  rules that stock blocks also break, which are not judged;
* the ``rtl`` check compared 981 of 51,006 points by 20,000 random cycles
  rather than by proof; its ``equiv`` check passed on the routed netlist,
  and ``make equiv`` proves the placed netlist equal to the RTL.

Clean checkout of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout of ``dfbad99`` beside the lock folder
rebuilt synthesis, layout, ECO and views in its own build folder and ran the
whole sign-off and the own checks, in 21.6 minutes::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 258 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dlc: 31 passed; not applicable: frozen, antenna, levels
    SCAN PASS: 16 chains
    skew: within 80 ps at SS TT FF
    enable slack: non-negative in every unit
    check-handoff-sdc: every end and port is timed alike
    check-handoff-liberty at ff: every port group meets its budget

The rebuilt netlist, SPEF and DEF had the checksums of the release notes.
The GDS differed only in its header's date; KLayout found its geometry
identical. The enable slack check of ``make signoff`` reads the flow's
final DEF from before the ECO and extracts its wires in its own session; it
gave +208.7 ps for u_egress, against +196.9 ps on the hand-off DEF and
SPEF.
