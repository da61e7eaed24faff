Integration notes
=================

``dlc`` is a flat hard macro on ASAP7 that converts the downlink U-plane of two
antenna-carriers from O-RAN split 7.2 to CPRI samples. Releases 2.1 and 2.2
run ``clk`` at 1105.92 MHz (904 ps), and release 3.0 at 1228.8 MHz
(813.8 ps). It sits in the strip between the fronthaul packet engine
(north) and the CPRI framers (south). The ports, the registers, the symbol
strobe inputs (``sym_long_prefix`` among them) and the release rule are
specified in the interface description, and are not repeated here.

Views
-----

``make views`` writes every view of the routed layout into ``build/views``,
and ``make handoff`` checks them and copies the small ones into ``views/``,
where they are committed. Each file in ``views/`` begins with a line that
names its generator, and must not be edited by hand.

=====================  ===========  ====================================================
file                   where        contents
=====================  ===========  ====================================================
``dlc.lef``            views/       abstract: outline, pins, blockages
``dlc_ss.lib``         views/       timing model at SS (0.63 V, 100 C)
``dlc_tt.lib``         views/       timing model at TT
``dlc_ff.lib``         views/       timing model at FF
``dlc_func.sdc``       views/       functional constraints, port budgets resolved
``dlc_shift.sdc``      views/       scan shift constraints, port budgets resolved
``dlc_pins.rst``       views/       pin table of these notes, from the LEF
``enable_slack.rpt``   views/       datapath enable slack at SS, worst path per unit
``dlc.gds``            build/views  merged layout
``dlc.v``              build/views  netlist without taps, fill and decaps
``dlc.spef``           build/views  extracted parasitics
``dlc.def``            build/views  routed design
=====================  ===========  ====================================================

Figures that depend on the memories rest on their typical-only Liberty and on
the power assumed for them, and are estimates.

Outline and pins
----------------

The die is 377.028 x 128.52 um, and the core runs from (2.052, 2.160) to
(374.976, 126.36) um. Signals use M1 to M7, and M8 and M9 carry only the
supply mesh. The ingress pins are on the north edge over the west end, the
egress pins on the south edge at the east end, and all other pins on the west
edge. The table below is generated from the LEF.

.. include:: ../views/dlc_pins.rst

Keep-outs:

* The abstract blocks every layer from M1 to M9 over the whole outline, so
  the chip routes nothing across the block. It reaches each signal pin from
  outside the edge on the pin's layer (M4 on the west edge, M5 on the north
  and south edges).
* The block holds its own taps, end caps and fill. No chip cell may be placed
  inside the outline.
* The supply enters only from above, through the M9 straps (see Power).

Changes from release 1.1
------------------------

Release 2.0 has the same ports, on the same edges and layers, with the same
shapes and in the same order along each edge. Chip integration must change
three things where it placed the abstract of release 1.1:

* **Size.** The die shrinks from 383.184 x 130.68 um (50,074 um2) to
  377.028 x 128.52 um (48,456 um2).
* **Pin positions.** Every pin keeps the same fraction of its edge's span as
  in release 1.1 (the floorplan notes give the spans), so most pins moved.
  The table below gives each pin's centre along its edge in both releases.
* **Obstructions.** The abstract still blocks M1 to M9 over the whole
  outline, which is now the smaller die. The supply bumps move with the
  memories (see Power).

.. include:: pin_moves.rst

Release 2.1 keeps the outline, the pins and the abstract of release 2.0
(``make check-abstract``), and adds the spare cells below.

Spare cells and metal-only changes
----------------------------------

From release 2.1 the block carries 1,125 spare cells in 75 groups, so that
a change found after tape-out can be made in the metal and via layers of
this block alone, with the base layers of all eight converters unchanged.

* **Kinds.** Each group holds two ``INVx1`` and one each of ``BUFx3``,
  ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI22x1``, ``XOR2x2``,
  ``XNOR2x2``, ``FAx1``, the scan flop ``SDFHx1``, the delay cell
  ``HB1xp67``, ``TIEHIx1`` and ``TIELOx1`` (all LVT), with a tie-low cell of
  its own that holds the spares' inputs low. The spares take 126.8 um2,
  1.2% of the routed cell area.
* **Where.** The groups stand where the logic is, denser where it is denser,
  so that every standard cell lies within 25 um of a group (23.0 um at most
  on the released layout). The floorplan notes give the table by unit, and
  the layout picture marks the groups.
* **Names.** ``spare_gNNN_KIND_I`` in the netlist, DEF and SPEF, for group
  ``NNN`` (000 to 074). Outputs are open. The spare flops' clock pins are on
  the block's clock tree, their other inputs are tied low, and they are in
  no scan chain. Chip-level tools must keep these cells, which are
  ``dont_touch`` in the block's database.
* **Making a change.** The change is written as a change file (the spares to
  use by kind, the pins to disconnect and connect) and made by
  ``make spare-eco``, which takes the nearest free spare of each kind within
  25 um, rewires and reroutes only the touched nets, and refuses any change
  that would create, move or resize a cell (implementation notes,
  spare-cell ECO). Its sign-off configuration, ``signoff/dlc_eco.toml``,
  holds the result to the released base layers, pins, pin order and outline.
* **Delivery.** The stage writes a DEF, netlist, SPEF and GDS of its own in
  ``build/eco/NAME``, beside the release. The outline, pins and cells are
  those of the release, so the abstract stays. For a revision that chip
  integration takes, ``make revision`` writes the whole hand-off from the
  changed layout (below). Only the metal and via layers of the GDS differ
  from the release, so the chip takes new masks for those layers alone.

Release 2.2, metal revision 1
-----------------------------

Release 2.2 is release 2.1 with one change file (``eco/metal1.change``)
made in metal and vias. It takes eight spares: an XOR2 in group 4 for the
identifier, and seven cells in groups 3 and 25 for the fix of register
values out of range. No cell is added, removed, moved or resized.

What software sees differently:

* ``ID`` reads 0x444C4312 (base-layer version 2, metal revision 1), where
  every earlier release reads 0x444C4302. Software that compares the whole
  register with 0x444C4302 must compare bits 31:8 and 3:0 instead.
* A symbol closed with register values out of range no longer upsets the
  symbols after it (interface, section Values out of range). With values in
  range the block behaves exactly as release 2.1.

At ``2b07ec6``, ``make revision`` builds release 2.1's routed database from
the committed files, makes the change on a copy of it and writes the hand-off
views to ``build/eco/metal1/views``:

==================  =============================================================
view                against release 2.1
==================  =============================================================
``dlc.lef``         equal, byte for byte (``make revision-checks`` runs
                    ``check-abstract`` on it)
``dlc.gds``         the metal and via layers differ, the base layers are equal
                    (sign-off ``frozen``)
``dlc.v``           eight spares connected (``make revision-spares``)
``dlc.spef``        extracted again from the changed layout, 20 nets rerouted
``dlc_ss.lib`` ...  written anew at SS, TT and FF, one session a corner, and
                    committed in ``views/metal1``
``dlc_func.sdc``,   written anew from the same constraints, and committed in
``dlc_shift.sdc``   ``views/metal1``; the port budgets at TT move by 0.011 ps
==================  =============================================================

The sign-off of the revision (``signoff/dlc_metal.toml``) compares the views
just built with the committed ones: the abstract and pin table with those of
release 2.1, Liberty and constraints with ``views/metal1``.

The chip takes a metal revision as follows. The floorplan and the block's
place stay, since the abstract is unchanged. The block's GDS is replaced,
and only the masks of the metal and via layers over the block are made
again, for every instance of the block on the die. The chip's timing runs
again with the new netlist, SPEF and Liberty of every corner, and its
equivalence or simulation uses the revision's netlist. Software reads
``ID`` to tell the revision from its base.

Release 3.0, 1228.8 MHz grade
-----------------------------

Release 3.0 is the block for a gateway whose core PLL runs at
20 x 61.44 MHz. It runs ``clk`` at 1228.8 MHz (813.8 ps) and sends one
sample every ten cycles at 2048 points and 30 kHz, where releases 2.1 and
2.2 take nine. Its function is that of release 2.2, now built into the base
layers, and ``ID`` reads 0x444C4303 (base-layer version 3, metal revision 0).

The chip places release 3.0 where it placed release 2.1. The outline, the
pins and their order along each edge, and the abstract are those of release
2.1, and ``make check-abstract`` holds the grade to them. What the chip sees
at each grade:

=================================  ======================  ======================
item                               releases 2.1 and 2.2    release 3.0
=================================  ======================  ======================
``clk``                            904 ps                  813.8 ps
``clk_cfg``, high for              1808 ps, 452 ps         1627.6 ps, 406.9 ps
``rst_n`` input, ``cfg_phase``     452 ps                  452 ps
output
scan ports in functional mode      452 ps                  406.9 ps
other port budgets                 as in Timing at the     the same
                                   top
AXI4-Lite multicycle setup         1808 ps                 1627.6 ps
``ID``                             0x444C4302, 0x444C4312  0x444C4303
memory power                       as in Power             20/18 of it
=================================  ======================  ======================

``rst_n`` and ``cfg_phase`` keep the chip's share of the slower grade's half
period, so the chip's reset tree and its rebuild of ``clk_cfg`` need not
change. The supply bump sites follow the memories, and are read again from
the grade's routed layout (see Power). Every power and drop figure of the
grade, and every timing figure through a memory, rests on the memories'
typical-only models and assumed power, and is an estimate. Release 3.0's hand-off views are
in ``views/1229``. Its mean clock arrival at the registers is 279, 208 and
169 ps at SS, TT and FF, hold at FF is +8.5 ps in both modes, and the drop
is 2.96% (estimate), from its recorded sign-off run. The clock latencies,
hold slack, scan chains and supply figures in the sections below are those
of the 1105.92 MHz grade.

Software sees two changes in release 3.0 against release 2.2. ``COMMIT``
keeps its pending bit through ``rst_n``, and a commit pending at a core
reset is taken by the load after it. Strobes may come at any spacing while
at most four wait (interface, Ordering), where release 2.2 could stop until
``rst_n`` after a burst of strobes.

``RELEASE`` counts cycles of ``clk``, so its good range for a carrier
depends on the grade. The specification gives the ranges of every carrier at
both clocks (Frangipani-DLC specification, Throughput and latency). These
values serve, from the cycle model of the specification:

=========================================  ==================  ==================
carrier                                    1105.92 MHz         1228.8 MHz
=========================================  ==================  ==================
2048 points at 30 kHz, reset value         67,456              67,456
every carrier at 30 kHz                    72,456              72,456
every carrier at 15 kHz                    84,000 to 157,500   93,000 to 175,000
15 kHz, no hold-off after a framer stop    up to 153,727       up to 171,263
=========================================  ==================  ==================

At 1228.8 MHz the reset value also serves every other carrier at 30 kHz,
whose ranges start at 65,500 or lower. One value per spacing therefore
serves both grades, 72,456 at 30 kHz and 100,000 at 15 kHz, with no hold-off
after a framer stop. The latency in time is shorter at the faster grade
(67,456 cycles are 61.0 us at 1105.92 MHz and 54.9 us at 1228.8 MHz).

Releases 2.1 and 2.2 stay the signed-off 1105.92 MHz grade. The main line
now builds release 3.0, so they are rebuilt from their own commits, each in
a worktree of its own with an empty ``build`` folder, as the release notes
describe (Releases)::

    git worktree add ../dlc-2.2 2b07ec6
    cd ../dlc-2.2
    make views revision

At ``2b07ec6``, ``make views`` writes release 2.1's views to
``build/views``, and ``make revision`` writes the hand-off of release 2.2 to
``build/eco/metal1/views``. ``make views`` at ``5578f03``, the commit that
signed off release 2.1's layout inputs of ``89ff3a8``, builds release 2.1
alone.

Power
-----

The block has no supply pins on its edges. The chip's bumps feed the M9 mesh
from above. Each rail's bumps stand 50 um apart in both directions, in common
columns, with the VSS rows 25 um from the VDD rows:

========  ==================================  =======================
rail      bump sites, x (um)                  y (um)
========  ==================================  =======================
VDD       48.886 + 50k, k = 0 to 6            37.76, 87.76
VSS       48.886 + 50k, k = 0 to 6            12.96, 62.96, 112.96
========  ==================================  =======================

The columns and rows put a VDD bump over the centre of the stage 7 delay
memory and a VSS bump over the centre of the stage 8 memory, where the drop
of each rail is worst. ``scripts/power_sources.py`` reads both centres from
the routed DEF, so the sites follow the memories when the floorplan moves. Each
bump's pad is taken as 20 um long and lands on the M9 strap of its rail
nearest the bump centre, which lies at most 5.4 um from it. The drop analysis
of the sign-off feeds that strap at points every 2 um along the pad
(``scripts/power_sources.py`` writes them into ``signoff/dlc_1229.design.toml``, and into ``signoff/dlc.design.toml`` at the commits of releases 2.1 and 2.2).

The specification allows 3% of static drop per rail for the chip's whole
path from bump to cell. The chip's own grid from the bumps down to M9 comes
on top of the block's figure, so the chip must leave the block the share
that it reports. The figure holds only for these sites and pad sizes,
because M9 is thin and the drop depends on where each bump lands and over
what length it feeds its strap. If the chip's bump map differs, the new
sites must go into ``scripts/power_sources.py`` and the sign-off drop
analysis must be run again before the block's share is agreed.

Every memory is taken at the power that the specification assumes, which
is not measured. At 1228.8 MHz it is the figure of the slower grade scaled
by 20/18 and rounded up:

==============================  ==========  ===================  ===================
memory                          instances   each at 1105.92 MHz  each at 1228.8 MHz
                                            (mW)                 (mW)
==============================  ==========  ===================  ===================
``fakeram7_256x256``            4           3.0                  3.334
``fakeram_256x128``             1           2.0                  2.223
``fakeram_256x64``              3           1.2                  1.334
``fakeram7_128x64``             1           1.2                  1.334
``fakeregfile_64x64``           1           1.2                  1.334
==============================  ==========  ===================  ===================

The supply figures of releases 2.1 and 2.2, from the sign-off command's
power check on the workload run (2048 points, 30 kHz): at TT in the
recorded run of release 2.1, at SS and FF from the committed
configurations ``signoff/dlc_power_ss.toml`` and ``dlc_power_ff.toml``
(``runs/power-corners.rst``). Release 2.2 reads the same to 0.01 mW. The
drop is computed at TT only.

=======  ================  ================================  =====================
corner   total power (mW)  of it the memories (mW, assumed)  static drop VDD / VSS
=======  ================  ================================  =====================
SS       62.0              54.1                              not computed
TT       62.7              54.1                              2.30% / 2.06%
FF       65.2              54.1                              not computed
=======  ================  ================================  =====================

Some 87% of the power is the memories' assumed figure, so every power
and drop figure here is an estimate. The cells alone take 7.9 mW at SS,
8.6 mW at TT and 11.1 mW at FF, and the leakage of the whole block is
2.3, 1.4 and 1.4 mW.

Clocks
------

``clk`` is the only clock input. Inside, a clock gate that is opened every
second cycle makes ``clk_cfg``, which clocks the AXI4-Lite slave. It is high
for one ``clk`` pulse in two, 452 ps of 1808 at 1105.92 MHz and 406.9 ps of
1627.6 at 1228.8 MHz. The chip must run its AXI4-Lite master on the same
edges. It rebuilds ``clk_cfg`` with a clock gate on ``clk`` whose enable is
the inverse of ``cfg_phase``, because ``cfg_phase`` is high in each ``clk``
cycle that begins with a ``clk_cfg`` edge and the gate takes its enable in
the cycle before. ``clk_cfg`` is synchronous to ``clk``, and paths between
the two need no synchronizer.

The Liberty gives the latency from the ``clk`` pin to the block's registers
as a minimum and a maximum clock tree path. ``make check-handoff-liberty``
prints them at the slew that the pin sees in its top (``register latency``):

=======  ===================  ===================  =========================
corner   early latency (ps)   late latency (ps)    mean register arrival,
                                                   early / late (ps)
=======  ===================  ===================  =========================
SS       233.1                314.0                262.3 / 306.7
TT       171.0                237.4                201.8 / 232.6
FF       135.7                194.6                153.0 / 176.4
=======  ===================  ===================  =========================

The first two columns are the Liberty's earliest and latest register. The
port budgets count from the mean register arrival, measured on the netlist
from the ``clk`` pin (``make check-handoff-liberty``); ``clk_cfg``'s
registers arrive 9 to 23 ps later.

The port budgets count from the mean clock arrival at the block's
registers, so the chip's tree must clock the registers that face the block
about this latency later than the ``clk`` pin. With ideal clocks a timer
does this by itself: it takes the Liberty's clock tree path off the ``clk``
pin (``macro clock tree delay`` in OpenSTA's reports), which places the
block's registers at the ideal edge. With propagated clocks the Liberty's
arcs count from the pin as the chip's tree reaches it. The block's tree was
built with a skew bound of 40 ps, and the specification allows 80 ps.

Resets
------

Both resets are synchronous and active low, and each is registered once at
the block's edge. ``clk`` must run while either is asserted. The divider
that makes ``clk_cfg`` has no reset, so ``clk_cfg`` and ``cfg_phase`` run
through both resets.

==================  =========  ================================================
reset               clock      clears
==================  =========  ================================================
``rst_n``           clk        datapath, ordering state, counters, active bank
``s_axil_aresetn``  clk_cfg    AXI4-Lite slave, register bank, pending commit
==================  =========  ================================================

At power-up we release ``s_axil_aresetn`` first, write the registers, and
then release ``rst_n``. The active bank is loaded from the register bank in
the first cycle after ``rst_n`` ends, so the datapath starts with the
written values and needs no commit. Either reset can later be asserted
alone. What each does at the ports is given in the interface description.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, shifted
at 200 MHz (5 ns) with ``scan_en`` and ``test_mode`` high. ``test_mode`` opens
every clock gate, so in shift every flop takes ``clk``. In functional mode
both must be held low. Every flop is an ``SDFH`` scan flop, which has only an
inverted output, so a chain inverts the data once for each flop.

==================================  =====  ======================
chains                              flops  data at ``scan_out``
==================================  =====  ======================
0, 1, 2, 4, 5, 6, 8, 9, 10, 12,     1,012  as shifted in
13, 14
3, 7, 11, 15                        1,013  inverted
==================================  =====  ======================

``make scan-shift`` gives each chain's length and polarity (16,196 flops on
the layout of release 2.0). A chain of even length gives the data back as
shifted in, since each flop inverts it. Registers that the RTL stores
inverted (in the transform's delay lines) shift like any other flop; the
data of a scan pattern is what each flop holds, whatever its register
means. The chains are stitched by place and then ordered by leaf of the
clock tree, so their order differs from release 1.0.

Timing at the top
-----------------

The block can be timed at the top in either of two ways.

* From the Liberty and the LEF. Each corner's Liberty was written in a
  session of its own with only that corner loaded, and from the constraints
  without ``set_driving_cell``. Its arcs therefore count from the block's
  ``clk`` pin, and the chip times its own clock driver. The chip must also
  read one corner per session, because several corners in one session mix
  their clock latencies and give the fast corner the slow clock-to-output.
* From the netlist and SPEF, flat with the chip, with ``dlc_func.sdc`` or
  ``dlc_shift.sdc`` for the block alone. Each port delay there combines the
  budget with the latency of the register that the budgets count from,
  which differs by corner, so ``dlc_corner`` must be set to ``ss``, ``tt``
  or ``ff`` before the file is read. The constraints name the clock gate of
  ``clk_cfg`` by its pin inside the block.

The port budgets of the specification count from the mean clock arrival at
the block's registers. An input budget is how late after it the block
accepts data, and an output budget how early before the next one its output
is valid. The least delay of every port is 0 ps: an input may change right
at the mean clock arrival, and an output changes no earlier than it.

=============  ======  =======  ==========  ===========
ports          edge    clock    input (ps)  output (ps)
=============  ======  =======  ==========  ===========
``s_axis_*``   north   clk      360         360
``eg_*``       south   clk      410         410
``sym_*``      west    clk      500
``s_axil_*``   west    clk_cfg  900         900
``rst_n``,     west    clk      452         452
``cfg_phase``
scan ports     west    clk      half the    half the
                                period      period
=============  ======  =======  ==========  ===========

The budgets are the same at both grades. The scan ports (``scan_en``,
``test_mode``, ``scan_in``, ``scan_out``) get 452 ps at 1105.92 MHz and
406.9 ps at 1228.8 MHz in functional mode, and in scan shift every port has
2500 ps, half the shift period. The scan shift constraints hold the enable
at each scan flop's own pin rather than at ``scan_en``, because the timer
passes no rising edge through a clock gate whose test enable is held at 1.
``scan_en`` and ``test_mode`` are therefore timed inputs in that mode, and
both must be high throughout the shift.

The Liberty relates the AXI4-Lite ports to ``clk``, its only clock pin,
although they are launched and captured only on ``clk_cfg`` edges. With the
Liberty, a timer would give the paths between them and the chip's ``clk_cfg``
registers one cycle of ``clk`` (904 or 813.8 ps). The chip must give them one
cycle of ``clk_cfg`` instead (instance ``u_dlc``)::

    set axil_in [get_pins -filter "direction == input" u_dlc/s_axil_*]
    set axil_out [get_pins -filter "direction == output" u_dlc/s_axil_*]
    set_multicycle_path 2 -setup -end -to $axil_in
    set_multicycle_path 1 -hold -end -to $axil_in
    set_multicycle_path 2 -setup -start -through $axil_out
    set_multicycle_path 1 -hold -start -through $axil_out

In OpenSTA these give one ``clk_cfg`` period for setup (1808 or 1627.6 ps) and
keep hold on the same edge, in both directions. The netlist needs none of them,
since it holds the clock gate of ``clk_cfg``.

A flat analysis of a block in its top has read hold inside the block 4 to
6 ps worse than the block alone on this kit. The block's worst hold slack at
FF is +8.5 ps in both functional mode and scan shift in release 2.0, as in
release 1.1; the flow keeps 8 ps at every end, 6 ps more at the memory
inputs and 8 ps more on port paths, and mends the ends that sign-off read
low.

Two checks show that the views can be trusted:

* ``make check-handoff-sdc`` times the hand-off netlist and SPEF once with
  the sign-off constraints and once with the hand-off ones, in a session of
  its own for each mode and corner. Every end and every port must have the
  same setup and hold slack within 0.1 ps.
* ``make check-handoff-liberty`` builds a top of kit registers around the
  Liberty and the LEF at each corner. It prints, for each group of ports,
  the setup and hold that the Liberty demands at the inputs and the clock to
  output delays, and sets them against the port budgets. The netlist columns
  give the same ports timed on the netlist with the sign-off constraints.
  Where the two differ, the netlist is the reference, because the Liberty
  has one clock latency for all registers. A figure whose path passes
  through a memory is marked as an estimate.

The enable report (``enable_slack.rpt``) gives the datapath enable's worst
slack at SS from its flag registers to each unit, with the worst path of
each. It must be non-negative in every unit.
