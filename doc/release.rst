Releases
========

Releases of ``dlc`` are named by commit, since the repository that reaches
chip integration carries no tags. The layout inputs of a release are the
RTL, constraints, flow scripts and settings that ``make views`` builds the
layout from; later commits of its notes change documents, run records,
checks and committed views only.

=======  =============  ===========  ====================  ======================================
release  layout inputs  notes        signed off            change
=======  =============  ===========  ====================  ======================================
1.0      ``bbf6802``    ``812aa14``  ``dfbad99``           long-prefix symbols, hand-off views
1.1      ``69f0841``    ``127fcce``  ``ae1fda7``,          area and power recovery on the outline
                                     ``72660c1``           and pins of 1.0: clock gates, inverted
                                                           storage in the transform's delay lines,
                                                           fewer hold cells
2.0      ``9ce7ba8``    ``49948e5``  ``945507c``           the netlist of 1.1 on the outline that
                                                           54% gives it (48,456 um2 against
                                                           50,074); same pins, edges and order,
                                                           new positions and abstract
2.1      ``89ff3a8``    ``001e73b``  ``5578f03``           1,125 spare cells in 75 groups and a
                                                           metal-only ECO stage on the layout of
                                                           2.0; same outline, pins and abstract
2.2      ``89ff3a8``,   ``4c7bc29``  ``2b07ec6``           metal revision 1 of 2.1: eight spares
         ``da91f68``                                       give ``ID`` its metal revision and fix
                                                           register values out of range; same
                                                           base layers, pins and abstract
3.0      ``7ec4dbe``    ``5a27630``  ``7ec4dbe`` record,   the 1228.8 MHz grade: the function of
                                     ``668fa1b`` release   2.2 with five RTL faults mended and
                                                           the shift constraints of every gated
                                                           flop, at 813.8 ps; same outline,
                                                           pins and abstract as 2.1
=======  =============  ===========  ====================  ======================================

Release 2.2's layout inputs are those of release 2.1 and the change file
and patches in ``eco/`` of ``da91f68``.

The signed-off column names the commits of the passing release run
(``signoff run --release`` on a clean tree) and of the clean-checkout
``make signoff``, one commit where one run served both
(``runs/release.rst``).

A release is rebuilt from its notes commit: check it out into a clean
folder, link ``build`` to an empty folder, and run ``make views`` (the
layout and hand-off views, about 10 minutes) or ``make signoff`` (the same,
then the whole sign-off run and the own checks). The flow is deterministic:
netlist, SPEF and DEF come out byte for byte, and only the GDS header's date
differs. Release 1.0 was rebuilt this way from ``812aa14`` on the machine of
release 1.1, and its netlist, SPEF and DEF gave the checksums of its table
below. Its commits stay in the history of ``main``. Release 1.1 was rebuilt
in the same way from ``127fcce`` on the machine of release 2.0 and gave the
checksums of its table.

The main line carries release 3.0 from ``7ef5073`` on, so releases 2.1
and 2.2 are built from their own commits in a work tree of their own::

    git worktree add ../dlc-2.2 2b07ec6
    ln -s /path/to/empty/folder ../dlc-2.2/build
    cd ../dlc-2.2 && make views revision

``make views`` there builds release 2.1 and ``make revision`` release 2.2
(``make signoff`` adds both sign-off runs and the own checks). Such a
rebuild on the machine of release 3.0 took 14.7 minutes. It gave release
2.1's netlist, SPEF and DEF at the checksums of its table below, the
revision's netlist, SPEF and DEF at those of its table, and every committed
small view of both releases byte for byte. Beside today's lock,
``signoff lock`` in that tree fails on one file alone, the limits of the
1228.8 MHz grade (``signoff/dlc_1229.limits.toml``), which those commits
predate::

    fail files: 1 of 2 locked files are missing or changed: signoff/dlc_1229.limits.toml
    LOCK FAIL

A sign-off of releases 2.1 and 2.2 beside that lock therefore fails its
``lock`` check. Copying the grade's limits file into the tree changes
nothing that those releases read.

Each release is signed off against the limits of its time. Beside the
limits of release 2.0, which add a die-area goal of at most 48,600 um2, the
sign-off of release 1.1 would miss that goal (50,074 um2), and the cell
check of release 2.0, which holds the starting utilization at 54% within one
point, fails on it (52.2%). A chip that holds the abstract of release 1.1
builds it from its own commits, with its own limits.

Release 3.0
-----------

Release 3.0 is the 1228.8 MHz grade: ``clk`` at 813.8 ps, ``clk_cfg`` at
1627.6 ps, one output sample every ten cycles. It carries the function of
release 2.2 (``ID`` reads 0x444C4303) with five faults of the RTL mended,
and shift-mode constraints that time every gated flop, on the outline,
pins and abstract of release 2.1. The trial's record is
``runs/release-3.0-trial.rst`` and the closure's ``runs/release-3.0.rst``.

What changed against release 2.2:

* **Grid control queue** (design review R69). The queue holds six words,
  one for each closed symbol that the ordering rules let wait, so strobes
  waiting behind a hold-off no longer drop a close.
* **Transform entries** (R70). A read starts only while fewer than four
  started symbols hold a transform entry, so strobes closer than the
  transform's latency no longer overwrite a live control word.
* **Egress release window** (R71). Any release count ahead of a symbol's
  index counts as released, so up to ten symbols released before the first
  reaches the egress are dropped as the Egress rules say.
* **Replay after a drop** (R72). A dropped or cut symbol whose prefix ends
  on its last pair no longer leaves its replay reads pending.
* **COMMIT during rst_n** (R73). ``rst_n`` alone keeps the commit
  acknowledge, so ``COMMIT`` reads as the register bank holds it.
* **Shift constraints** (R74). The scan enable is held at each scan flop's
  pin, so the clock gates pass ``clk`` in the timer and every register is
  timed in scan shift.
* **Interface description.** The symbol phase falls by f0 (N + Ncp) Ts per
  symbol (3GPP TS 38.211, clause 5.4), and the strobe spacing, register
  bits, write timing, the strobe at the end of ``rst_n``, ``SKIPS``, the
  hold-off boundary, the cut rule and the time of ``UNDERRUNS`` are stated
  at the ports.

Every fault that the release mends is in earlier releases too. None of the
new cases was run on their RTL, so the table comes from reading it:

=========================================  ===========  ===========
fault                                      release 2.1  release 2.2
=========================================  ===========  ===========
grid control queue of two words (R69)      yes          yes
transform entries overwritten (R70)        yes          yes
egress release window of 1 to 7 (R71)      yes          yes
replay left pending after a drop (R72)     yes (1)      yes
``COMMIT`` reads 1 during ``rst_n`` (R73)  yes          yes
shift constraints miss gated flops (R74)   yes          yes
=========================================  ===========  ===========

(1) Release 2.1 has the same replay logic and, on these inputs, also the
fault of values out of range (R54). Which of the two shows first was not
run.

Because of R74, a timer that reads the shift-mode hand-off constraints of
releases 2.1 and 2.2 as they are leaves the registers behind clock gates
untimed. Their sign-off figures counted those ends (67,926 timed ends over
both modes for release 2.1).

Sign-off: ``make signoff SIGNOFF_ARGS=--record`` on the layout of
``7ec4dbe`` gave ``SIGNOFF PASS dlc_1229: 30 passed; not applicable: frozen,
antenna, levels, record``, and every own check passed. ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of ``668fa1b`` (the same layout
inputs) with an empty build folder rebuilt the views to the checksums below
and gave ``SIGNOFF PASS dlc_1229: 31 passed; not applicable: frozen,
antenna, levels``, with every recorded figure within its record and every
own check passing. Figures from the recorded run, with release 2.2's at
1105.92 MHz beside them:

==========================================  =====================  =====================
figure                                      release 2.2            release 3.0
==========================================  =====================  =====================
clock                                       904 ps                 813.8 ps
setup at SS / TT / FF (func)                +63.0 / +223.0 /       +52.8 / +129.5 /
                                            +261.5 ps              +167.3 ps
hold at SS / TT / FF                        16.4 / 13.8 / 8.5 ps   21.4 / 14.1 / 8.5 ps
timed ends, both modes                      67,926                 69,472
skew over registers                         not listed here        39.4 ps
skew with memory pins at SS / TT / FF       56.3 / 42.6 / 38.1 ps  71.0 / 51.5 / 42.7 ps
enable slack, least unit                    +169.0 ps (u_egress)   +144.2 ps (u_grid)
IR drop (estimate)                          2.30%                  2.96%
power at TT (estimate)                      62.65 mW               69.40 mW
synthesized standard cells                  52,091                 55,314
placed cells                                not listed here        61,430
wire length                                 357,748 um             364,982 um
==========================================  =====================  =====================

Release 3.0's hand-off views are committed in ``views/1229``: the abstract
and pin table, equal to release 2.1's, Liberty at SS, TT and FF, the
constraints of both modes and the enable report. The large views of the
recorded layout:

=================  ============  ================================================================
file               bytes         SHA-256
=================  ============  ================================================================
``dlc.v``          8,276,094     6b28d1990c1dd62e0368cfd32f0bd7d0230fe53584f94469d45984cbb32f8acf
``dlc.spef``       61,861,981    5d811ab7817f95197d3178bf8b00ac1385d0ac5968e0c71711ba7f2ffc786692
``dlc.def``        75,490,735    f4f4cb72cf80240bb468f809f8921f9117d8aace98507d5bf95f9be88dfb3be2
=================  ============  ================================================================

Open items of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make equiv`` ends without an answer on the placed netlist, and so does
  the checker's link proof of mutant 96 in ``make equiv-mutants``.
  Sign-off's ``rtl`` and ``equiv`` checks pass.
* Mutants 90 and 91 survive the sign-off draw in the new logic. Each fails
  a test outside the draw (``release_burst``, the egress unit bench).
* The starting utilization is 55.1%, 1.1 points over the requirements' 54%.
* With more than four strobes waiting, which the interface leaves
  unspecified, the block may need ``rst_n``.
* Hold at FF (+8.5 ps) and IR drop (2.96%) lie close to their limits.
* Carried from release 2.2: the 30 ps setup over-aim, the nearly empty
  north-east corner, the ingress port registers' late clock, one delay cell
  per spare group, and the range runs, not run at gate level.

Release 2.2
-----------

Release 2.2 is the first metal revision of release 2.1. Base layers,
outline, pins, abstract and every cell's master and place are those of
release 2.1, and eight of its spare cells are wired in with metal and vias
alone (``eco/metal1.change``). ``rtl/`` and the flow stay those of release
2.1, so ``make views`` still builds release 2.1. ``make revision`` builds
release 2.1's routed database, applies ``eco/rtl.patch`` and
``eco/bench.patch`` to copies of the RTL, model, bench and cases, makes the
change on a copy of the database and writes the revision's hand-off views
to ``build/eco/metal1/views``, whose ``release.txt`` names the release.

What changed:

* **Identifier.** ``ID`` reads 0x444C4312: base-layer version 2 in bits
  3:0 and metal revision 1 in bits 7:4. Releases 1.0 to 2.1 read
  0x444C4302. One XOR2 (group 4, 7.9 um from where it is wanted) makes the
  new bit.
* **Values out of range.** The egress tags a symbol's last sample for a
  replay only when its prefix is complete, and the control unit takes SIZE
  0 as 1, so a symbol closed with values out of range no longer stops the
  replay of later symbols or the datapath (interface, section Values out
  of range). Seven cells of groups 3 and 25 make the change, 5.1 to 8.2 um
  from where they are wanted. Four of the six range runs fail on release
  2.1 and all six pass on release 2.2.
* **Hand-off views.** The abstract and pin table are those of release 2.1,
  byte for byte. Liberty at SS, TT and FF and the constraints of both modes
  are written anew and committed in ``views/metal1``.

The change takes no spare flop, so the scan chains are those of release
2.1. ``runs/metal-revision-1.rst`` gives the cones, the spares by kind and
distance, and the run of each check. ``doc/layout_metal1.png`` frames the
eight spares.

==========================================  =====================  =====================
figure                                      release 2.1            release 2.2
==========================================  =====================  =====================
spares used                                 0 of 1,125             8 of 1,125
nets rerouted                               none                   20, 0 router violations
placed cells, cell area                     58,908, 10,391 um2     58,908, 10,391 um2
setup at SS / TT / FF, func (ps)            +63.0 / +223.2 /       +63.0 / +223.0 /
                                            +261.5                 +261.5
setup at SS / TT / FF, shift (ps)           +2,009 / +2,154 /      +2,009 / +2,154 /
                                            +2,230                 +2,230
hold at SS / TT / FF, func (ps)             +16.4 / +13.8 / +8.5   +16.4 / +13.8 / +8.5
hold at SS / TT / FF, shift (ps)            +16.4 / +13.8 / +8.5   +16.4 / +13.8 / +8.5
skew with memory clock pins, SS / TT / FF   56.3 / 42.6 / 38.1 ps  56.3 / 42.6 / 38.1 ps
enable slack, worst unit (``u_egress``)     +169.4 ps              +169.0 ps
IR drop, VDD / VSS                          2.30% / 2.06%          2.30% / 2.06%
power at SS / TT / FF (estimate)            62.03 / 62.65 /        62.03 / 62.65 /
                                            65.22 mW               65.22 mW
wire length                                 357,673 um             357,748 um
==========================================  =====================  =====================

Timing, skew over registers, IR drop and power at TT come from sign-off:
the revision's recorded run on ``8f4b74b`` and, for release 2.1, a run of
``--only slack,clocks,ir,power`` on its views beside it. Skew with memory
clock pins and enable slack come from the own checks, for release 2.1 from
its release run. Power at SS and FF comes from the committed power
configurations of each release (``runs/power-corners.rst``). Every figure
that passes through the memories rests on their typical-only models, so
power and IR drop are estimates.

Release 2.2 is signed off. The revision's recorded run on ``8f4b74b``
passed with every own check. ``make signoff SIGNOFF_ARGS=--release`` from
a clean checkout of ``2b07ec6`` then rebuilt release 2.1 to the checksums
below, passed its release run again (``SIGNOFF PASS dlc: 31 passed``) and
gave ``SIGNOFF PASS dlc-metal1: 32 passed`` for the revision, with its
three faults caught, the 16 recorded figures, the seven committed views
rebuilt and every own check (``runs/release.rst``).

The revision's views from a build of ``2b07ec6`` (SHA-256). The release
run's build and the rebuild on the machine of release 3.0 gave the same
netlist, SPEF and DEF; the GDS checksum changes with the date in its header:

=================  ===========  ================================================================
file               bytes        SHA-256
=================  ===========  ================================================================
``dlc.v``          8,039,727    938aca66e64d03f37b9532a1f6d1222ecac93f00d52f74a63969239efa693d6c
``dlc.spef``       61,607,257   cab04db5d6abf1a30f3e2d8e3a6b3ebd3e84aa0f11b376c7e5c1619d09e79d80
``dlc.def``        74,196,935   639cae0463b56a3aab565049053178ef07d834e129e50ef55cbc525d76c80de7
=================  ===========  ================================================================

Open items of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* The range runs run on the patched RTL only, not at gate level, and the
  30 extra range seeds were not run on the patched copy.
* The twelve bench runs took 40.4 s in the recorded run's bench check, so
  their limit of 40 s is not shown on this machine.
* Mutants 3, 16, 20, 26 and 96 survive the sign-off draw. Each is proved
  equivalent by the project's own proofs, 96 by induction on the order and
  grid units together, since the equivalence checker gave no answer there.
* Both inverters of spare groups 3 and 25 are taken, so a later revision
  near the egress's tag gates or the control unit reaches further.
* Carried from release 2.1: the 30 ps setup over-aim, the nearly empty
  north-east corner, the ingress port registers' late clock and one delay
  cell per spare group.

Release 2.1
-----------

Release 2.1 adds spare cells and a metal-only ECO stage to release 2.0, with
the same RTL (hash ``49fdb5304830``), outline, pins, memory places and
abstract (``make check-abstract``). Its layout inputs are the flow of
``89ff3a8``: the placement of ``51b3e3c``, the memory clock aim of
``0eaceac`` and an ECO list of 219 ends. Release 2.1 is signed off:
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
``5578f03``, which holds the record of the released layout, rebuilt every
stage to the checksums below and gave ``SIGNOFF PASS`` with 31 checks,
every fault of a release run caught (9 of 9), the 16 recorded figures and
every own check. An earlier release run, on ``b5c3b09``, failed only on the
scan fault's build script, which stopped on the spare flops and was fixed in
``aaa7872`` (``runs/release.rst``).

What changed:

* **Spare cells.** 1,125 cells in 75 groups of 15 (two inverters, a buffer,
  NAND2, NOR2, AOI21, OAI22, XOR2, XNOR2, a full adder, a scan flop, a delay
  cell and two tie cells, with a tie-low cell of the group's own), derived
  from the synthesized netlist (``flow/spares.txt``, ``make
  check-spare-plan``). They take 126.8 um2, and every standard cell lies
  within 23.0 um of a group (``make spare-reach``). The spare flops are on
  the clock tree and in no scan chain (floorplan notes).
* **Metal-only ECO stage.** ``make spare-eco`` makes a change file with the
  nearest free spares of each kind within 25 um and reroutes only the touched
  nets. ``signoff/dlc_eco.toml`` holds the result to the released base
  layers, pins, pin order, outline and logic (implementation notes).
* **Memory clocks** aim at most 52 ps ahead of the latest register (60 ps in
  release 2.0), since skew with memory clock pins read 81.6 ps at SS on the
  first layout with spares.
* **Narrow rows.** The 0.9 um sliver of the list channel is blocked to
  placement, since no spare group fits there.

==================================  ====================  ====================
figure                              release 2.0           release 2.1
==================================  ====================  ====================
placed cells (spares)               57,672                58,908 (1,125)
hold cells                          2,187                 2,204
cell area                           10,216 um2            10,391 um2
utilization, floorplan / routed     54.0% / 55.4%         54.3% / 55.8%
wire length                         354,177 um            357,673 um
setup at SS, func / shift           +64.4 / +2,026 ps     +63.0 / +2,009 ps
hold at FF, func / shift            +8.5 / +8.5 ps        +8.5 / +8.5 ps
skew over registers, SS             41.7 ps               36.9 ps
skew with memory clock pins at SS   73.7 ps               56.3 ps
IR drop, VDD / VSS                  2.31 / 2.06%          2.30 / 2.06%
SLVT share of routed cells          8.5%                  8.4%
leakage of standard cells, TT       0.116 mW              0.121 mW
power at TT (estimate)              62.36 mW              62.65 mW
==================================  ====================  ====================

The figures of release 2.1 come from sign-off's checks run with ``--only`` on
its hand-off views; the run record gives them by corner and mode, with the
run-to-run noise and the cause of each figure that moved by more.

The run record (``runs/release-2.1.rst``) gives the qualification of the ECO
stage, the noise variant and the port register clocks. Release 2.0 is still
rebuilt from its notes commit ``49948e5``.

A build from the committed files gave these checksums (SHA-256); the GDS
checksum changes with the date in its header:

=================  ===========  ================================================================
file               bytes        SHA-256
=================  ===========  ================================================================
``dlc.gds``        80,889,966   2417dcb4b41e610658d81ddebab7c986a2eb307155f28c7a1c4038e9fca2c91c
``dlc.v``          8,039,467    5d87acbf7c69eadadffd061fbea5162bb8cdcaf2debdbad4590026bdb558c2d8
``dlc.spef``       61,602,440   dde856964ea811651389bef108ac69781deba9aab2160467b148000125277da5
``dlc.def``        74,191,907   395997b23b45ac1f2a7385aff31d9ffd691e44beb7cf962d20087deedb024f69
=================  ===========  ================================================================

Open items of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The ingress port registers are clocked 7.6 ps late at SS against the
  register that the port budgets count from (20 ps in release 2.0), with
  311 hold cells against 441. The flow's estimate does not see the offset,
  and a fix in the tree's repair, tried as a variant, raised the hold cells
  and was not kept. A fix on the extracted tree after routing is open.
* The metal-only ECO stage writes no Liberty or abstract for its variant,
  and its second router pass, for a pin without access, never ran.
* The spares' plan holds one delay cell a group. The ten ends with the
  least hold lie together, so the qualification took a buffer for one.
* Power at SS and FF is measured from committed configurations
  (``signoff/dlc_power_ss.toml`` and ``dlc_power_ff.toml``): 62.03 and
  65.22 mW (estimates), against 62.65 mW at TT.
* Carried from release 2.0: the repairs aim 30 ps past zero setup slack;
  the north-east corner stays nearly empty; mutants 3, 16, 20, 26 and 96
  survive; the proof against release 1.0 covers functional mode only; 772
  inverters between two flops; 128 points and 15 kHz at other sizes are
  covered by the model only; the drop holds for the stated bumps; 14 stock
  DRC rules are not judged; 60 kHz cannot stream.

Release 2.0
-----------

Release 2.0 is the netlist of release 1.1 (RTL hash ``49fdb5304830``,
unchanged) on the outline that the specification's 54% gives it. Its layout
was built by the flow of ``5818406`` with the ECO list of ``9ce7ba8`` and
signed off by a whole run with ``--record`` on the tree of ``31b8ecb``
(``runs/release-2.0.rst``): ``SIGNOFF PASS dlc: 30 passed; not applicable:
frozen, antenna, levels, record``, with the die-area goal of 48,600 um2 met.

What changed:

* **Outline.** ``scripts/outline.py`` derives the core, the die and every
  zone width from the synthesized netlist and the memories' sizes and writes
  them into ``flow/outline.mk``: a core of 372.924 x 124.2 um (3.00:1) that
  starts at 54.0%, and a die of 377.028 x 128.52 um. ``make check-outline``
  fails when the committed settings differ from what the netlist gives, and
  ``make check-cells`` again holds 54% within one point.
* **Pins.** Each pin keeps its name, edge, layer, shape and order, at the
  same fraction of its edge's span as in release 1.1 (``flow/pin_plan.tcl``).
  ``make check-abstract`` compares the built abstract with the committed one
  of this release, and the integration notes list every pin's move.
* **Memory clocks.** Each memory clock aims 50 ps before the earliest
  register that launches into it, no earlier than 60 ps before the latest
  register, instead of 40 ps before the nearest flop on its net.
* **Hold.** The ECO list holds the 37 ends that sign-off read low on this
  layout; the list of release 1.1 named ends of another placement.
* **Bumps.** The bump sites of the drop analysis are read from the placed
  stage 7 and 8 memories (``scripts/power_sources.py``).

==================================  ====================  ====================
figure                              release 1.1           release 2.0
==================================  ====================  ====================
die                                 50,074 um2            48,456 um2
core                                47,901 um2            46,317 um2
utilization, floorplan / routed     52.2% / 53.6%         54.0% / 55.4%
synthesized / placed cells          52,846 / 58,005       52,846 / 57,672
hold cells                          2,070                 2,187
cell area                           10,212 um2            10,216 um2
wire length                         344,350 um            354,177 um
setup at SS, func / shift           +55.8 / +2,086 ps     +64.4 / +2,026 ps
hold at FF, func / shift            +8.5 / +8.5 ps        +8.5 / +8.5 ps
skew with memory clock pins at SS   68.6 ps               73.7 ps
IR drop, VDD / VSS                  2.52 / 2.41%          2.31 / 2.06%
SLVT share of routed cells          8.5%                  8.5%
power at TT (estimate)              62.85 mW              62.79 mW
==================================  ====================  ====================

The run record gives every figure of both releases, by corner and mode, with
enable slack per unit and power by group. The small views are committed in
``views/``. A build from the committed files gave these checksums
(SHA-256); the GDS checksum changes with the date in its header:

=================  ===========  ================================================================
file               bytes        SHA-256
=================  ===========  ================================================================
``dlc.gds``        80,297,162   f5fa1bd2fce63ce956518db8604dd750d502117a3b814334c6f6cee287db41fb
``dlc.v``          7,928,670    b30018cfc8071c963d2af76e5dbcc5458727d845cbd8355908602d05a9723bc0
``dlc.spef``       60,491,757   5faa548f194878275639f3e00e754cfe694e29df55f745d332548f703e3f2ea4
``dlc.def``        73,746,905   2df1eaccf1b3f3ef7a0a583f121cc4fc98f1a5f7425331bb768b6c16e947a140
=================  ===========  ================================================================

Checks of release 2.0
~~~~~~~~~~~~~~~~~~~~~

* The whole sign-off run with ``--record`` on the tree of ``31b8ecb`` gave
  ``SIGNOFF PASS`` with the die-area goal met (48,456 of at most 48,600
  um2), and ``make four-state own-checks`` passed on the same hand-off
  views: outline, scan shift, cell mix (54.0% at the floorplan), skew with
  memory clock pins, enable slack, both hand-off checks and the abstract.
* ``make check-cells`` fails on the floorplan of release 1.1 (52.2%), and
  ``make check-outline`` fails on an outline that the netlist does not
  give.
* ``.ci/run`` passed on a clean clone of ``badfb67`` with an empty
  ``HOME``.
* ``signoff run signoff/dlc.toml --release`` on a clean tree of
  ``945507c`` gave ``SIGNOFF PASS dlc: 31 passed; not applicable: frozen,
  antenna, levels``, with all nine faults caught and all 16 recorded
  figures matched (``runs/release.rst``).
* ``make signoff`` from a clean checkout of ``945507c`` beside the lock
  folder rebuilt every stage from synthesis in 91.3 minutes and gave the
  same verdict, with every recorded figure matched, the committed views
  equal to the rebuilt ones, the netlist, SPEF and DEF checksums above, and
  every own check passing.

Open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* The repairs still aim 30 ps past zero setup slack. Five ways of balancing
  the gated subtrees of the tree were laid out at a zero aim; each missed on
  the skew with memory clock pins, on hold cells or on setup. The best, a
  tree evened out by slack, gave +52.4 ps of setup at sign-off and 1,713
  hold cells, but 95.0 ps of skew with memory clock pins against the limit
  of 80 ps. The over-aim costs about 600 cells and 0.7% of cell area.
* The north-east corner of the core, above the stage 10 and 11 delays and
  the prefix buffer, stays nearly empty: the cells that could use it are
  held at their memories' pins on the south row.
* 458 hold cells serve registers fed from ports (315 in release 1.1), 441
  of them in the ingress unit. The likely cause is the wider spread of the
  port registers' clocks (port skew 25.3 ps at SS against 17.3), to which
  the input budgets are referred; it was not tested by a layout.
* Power at SS and FF comes from the sign-off power check run with its corner
  set in a scratch copy of the configuration.
* Carried from release 1.1: mutants 3, 16, 20, 26 and 96 survive the
  sign-off draw; the proof against release 1.0 covers functional mode only;
  772 inverters between two flops remain; hold at FF is +8.5 ps in the
  block, and a flat analysis at the top has read 4 to 6 ps less on this
  kit; 128 points and 15 kHz at other sizes than 256 are covered by the
  release cycle model only; the drop figure holds for the stated bump sites
  only; the DRC deck's markers in 14 stock rules are not judged; 60 kHz
  carriers cannot stream.

Release 1.1
-----------

Release 1.1 recovers area and power of release 1.0 on its outline and
pins. Its RTL has hash ``49fdb5304830``; its layout was built by the flow of
``be50a36`` with the ECO list of ``69f0841`` and signed off by a whole run
with ``--record`` on the tree of ``32f0bd0`` (``runs/release-1.1.rst``):
``SIGNOFF PASS dlc: 30 passed; not applicable: frozen, antenna, levels,
record``. The function is unchanged: ``make equiv-release`` proves each
changed unit equal to release 1.0 in functional mode.

What changed:

* The transform's flop delay lines store every other stage inverted, so
  that no inverter stands between two of their flops.
* Banks of 16 bits and more behind an enable or a valid sit behind clock
  gates (102 against 33), and the order unit's memory wrappers lost their
  hold registers, which were never loaded.
* Hold repair works at the causes that ``runs/hold-cells.rst`` found: scan
  chains ordered by leaf of the clock tree, no padding, memory clock taps
  chosen by arrival, margins at memories and ports taken from measured
  differences to sign-off, and an ECO list of the ends that sign-off read
  low.
* The LEF is byte for byte that of release 1.0; every signal pin is fixed at
  its release 1.0 shape, and ``make check-abstract`` holds it there.

==================================  ====================  ====================
figure                              release 1.0           release 1.1
==================================  ====================  ====================
hold cells                          5,045                 2,070
inverters between two flops         4,693                 772
synthesized / placed cells          62,563 / 71,826       52,846 / 58,005
cell area                           11,324 um2            10,212 um2
power at TT (estimate)              67.7 mW               62.8 mW
power at SS / FF, sign-off check    65.7 / 71.1 mW        61.8 / 64.9 mW
power at TT without memories        13.7 mW               8.8 mW
setup at SS, func                   +69.2 ps              +55.8 ps
hold at FF, func / shift            +7.4 / +5.2 ps        +8.5 / +8.5 ps
skew with memory clock pins at SS   47.3 ps               68.6 ps
==================================  ====================  ====================

The run record gives every figure of both releases. Power is from a run of
the routed netlist through one symbol pair of the workload case with the
memories' assumed power, and is an estimate.

The small views are committed in ``views/``. A build from the committed
files gave these checksums (SHA-256):

=================  ===========  ================================================================
file               bytes        SHA-256
=================  ===========  ================================================================
``dlc.gds``        80,105,992   9d6b7c1a8983f171bf9493ba0257853bd135a45924aeecf4fd811d5b09ac4893
``dlc.v``          7,966,876    d197c1baf6d11e6783ab45b9e2cdb7c8a84bcb30ce47b752e5a13e05ea89a2a0
``dlc.spef``       59,310,042   b25bfb56181481a2ace52266bfd776f7e34fce2fb67c4a8c4ad42fc38602eb97
``dlc.def``        73,957,288   11c941eef59c3b37d44256ddb2a5b784e2c2f4c032996845282f18c341a48718
=================  ===========  ================================================================

Checks of release 1.1
~~~~~~~~~~~~~~~~~~~~~

* ``signoff run signoff/dlc.toml --release`` on a clean tree of ``ae1fda7``
  gave ``SIGNOFF PASS dlc: 31 passed; not applicable: frozen, antenna,
  levels``, with all nine faults caught and all 16 recorded figures matched
  (``runs/release.rst``).
* ``make signoff`` from a clean checkout of ``72660c1`` beside the lock
  folder rebuilt every stage from synthesis in 23.3 minutes and gave the
  same verdict, with every recorded figure matched, the committed views
  equal to the rebuilt ones, the netlist, SPEF and DEF checksums above, and
  every own check passing (scan shift, four-state run, cell mix, skew,
  enable slack, both hand-off checks and the abstract).
* ``make equiv-release`` proved the six changed units equal to release 1.0,
  and ``make equiv-release-mutant`` found its planted fault.
* ``.ci/run`` passed on a clean clone of ``ae1fda7`` with an empty
  ``HOME``.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* Starting utilization is 52.2% on the outline of release 1.0, which was
  sized for the specification's 54% with the RTL of that release. Chip
  integration holds the outline, so the smaller design starts lower; the
  own cell check now bars only a start over 55%.
* Mutants 3 and 16 of the new draw are mutants 4 and 17 of release 1.0 and
  keep their written proofs. Mutants 20 (a memory wrapper's read flag
  without its reset) and 26 (the grid memories' hold gate open on every
  read) are argued equivalent in the verification plan. Mutant 96 (a grid
  hand-over a cycle late) is caught by the order unit bench, which the
  sign-off draw does not run; the top-level bench is locked.
* The proof against release 1.0 covers functional mode only, and four of
  the six changed units with free registers.
* Storing the pipes outside the transform inverted took 859 more inverters
  off the netlist but gave layouts with over 2,800 hold cells, and was taken
  back; 772 inverters between two flops remain.
* Hold at FF is +8.5 ps inside the block; a flat analysis at the top has
  read 4 to 6 ps less on this kit.
* As in release 1.0: 128 points and 15 kHz at other sizes than 256 are
  covered by the release cycle model only, the drop figure holds for the
  stated bump sites only, the DRC deck's markers in 14 stock rules are not
  judged, and 60 kHz carriers cannot stream.

Release 1.0
-----------

Release 1.0's layout is that of the RTL with hash ``286a4233e8d8``, built by
the flow and constraints of commit ``bbf6802`` and signed off there by a
whole run with ``--record`` (``runs/closure.rst``). Commits after ``bbf6802``
up to ``812aa14`` change the hand-off scripts and checks, the committed
views, two fault entries, the documents and the run records, and no input
of the layout.

Views of release 1.0
~~~~~~~~~~~~~~~~~~~~

The small views are committed in ``views/``. The large ones are built by
``make views`` into ``build/views``, and a build from the committed files
gave these checksums (SHA-256):

=================  ===========  ================================================================
file               bytes        SHA-256
=================  ===========  ================================================================
``dlc.gds``        90,368,364   716ab4fca63055de69eb84288134dfc4cbeb48c951016980fffa615fc9463895
``dlc.v``          9,383,777    23875a3298fe80fcd756478a3ceb671dc4b4738a21803c502dba28805bf50727
``dlc.spef``       68,784,800   e70c8facb4f29faf14bfe548c38bd7b0893a0047ffd07f47e0fe82ecb562595e
``dlc.def``        83,309,216   f11e3beb8ab9c97c9cbcf81cbedd5cef2d13ca25ff92e74a8d2303ef90426131
=================  ===========  ================================================================

The GDS carries the date it was written in its header, so its checksum
differs from build to build; a second build from a clean checkout gave the
same netlist, SPEF and DEF checksums and a GDS of identical geometry
(compared cell by cell in KLayout), whose own checksum was
911d21fd8793d1b2312f8f009a315018b78fbbe75244998bb26296dfbe9ec4d4.

The committed views (``views/dlc.lef``, ``dlc_ss.lib``, ``dlc_tt.lib``,
``dlc_ff.lib``, ``dlc_func.sdc``, ``dlc_shift.sdc``, ``dlc_pins.rst`` and
``enable_slack.rpt``) are compared with the ones just built by the sign-off
command's ``rebuilt`` check. The integration notes say how to use them.

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

=========================  ==============================================  ======================
figure                     value                                           run
=========================  ==============================================  ======================
setup, func                +69.2 ps SS, +190.6 TT, +238.4 FF, TNS 0        sign-off ``slack``
hold, func                 +14.0 ps SS, +11.8 TT, +7.4 FF                  sign-off ``slack``
setup, hold, shift         +2,071 ps and +5.2 ps at SS and FF              sign-off ``slack``
skew                       39.4 ps over registers, 15.2 ps port skew,      sign-off ``clocks``
                           39.4 ps clock slew
skew with memory pins      47.3 / 41.0 / 36.9 ps at SS / TT / FF           ``make skew``
enable slack at SS         u_egress +196.9, u_enable +322.2, u_grid        ``make enable-slack``
                           +197.0, u_ifft +309.8, u_rotate +450.5 ps       on the views
IR drop (estimate)         2.53% VDD, 2.42% VSS                            sign-off ``ir``
power (estimate)           67.1 mW at TT, 54.1 mW of it the memories       sign-off ``power``
                           (65.7 at SS, 71.1 at FF)
cells                      62,563 synthesized, 71,826 placed               sign-off ``size``,
                                                                           ``placement``
die, utilization           383.184 x 130.68 um (50,074 um2), 53.9% at the  sign-off ``goals``,
                           floorplan, 55.9% routed                         ``make check-cells``
SLVT                       6.6% of routed cells                            ``make check-cells``
bench                      12 of 12 runs, 9.000 cycles per sample,         sign-off ``bench``,
                           4,096 enabled cycles per symbol                 ``goals``
coverage                   99.9% of lines, 99.8% of branches               sign-off ``coverage``
mutants                    28 of 30, 20 of 20 in control logic             sign-off ``mutants``
DRC, LVS, routing          pass, 0 router violations                       sign-off ``drc``,
                                                                           ``lvs``, ``routing``
=========================  ==============================================  ======================

Every figure above comes from the recorded run of ``runs/closure.rst``,
apart from power at SS and FF, which the sign-off command's power check gave
with its corner set to each. Figures that pass through a memory rest on the
memories' typical-only models and on their assumed power, and are estimates.

Checks of release 1.0
~~~~~~~~~~~~~~~~~~~~~

* ``signoff run signoff/dlc.toml --release`` on a clean tree of ``dfbad99``
  gave ``SIGNOFF PASS dlc: 31 passed; not applicable: frozen, antenna,
  levels``, with all seven faults caught and all 16 recorded figures matched
  (``runs/release.rst``).
* ``make signoff`` from a clean checkout of ``dfbad99`` beside the lock
  folder rebuilt every stage from synthesis in 21.6 minutes and gave the
  same verdict, with every recorded figure matched, the committed views
  equal to the rebuilt ones, and every own check passing (scan shift,
  four-state run, cell mix, skew, enable slack and both hand-off checks).
* ``.ci/run`` passed on a clean clone with an empty ``HOME``.

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* Mutants 4 and 17 survive and are argued to be equivalent in the
  verification plan. Mutant 17 is equivalent only with the clock gates'
  test pin low.
* 128 points at either spacing, and 15 kHz spacing at sizes other than
  256 points, are covered by the release cycle model only, since the bench
  has twelve runs.
* Hold at FF is +7.4 ps inside the block in func mode and +5.2 ps on the
  AXI4-Lite inputs in scan shift. A flat analysis at the top has read 4 to
  6 ps less on this kit.
* The drop figure holds for the bump sites and 20 um pads of the integration
  notes only.
* The sign-off DRC deck reports markers in 14 rules that stock blocks also
  break; they are not judged.
* 60 kHz carriers cannot stream: the transform's latency is two of their
  symbols.
