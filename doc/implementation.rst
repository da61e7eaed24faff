Clock tree, routing and hand-off
================================

``dlc`` is taken from its placement (see the floorplan notes) through the
clock tree, global and detailed routing, a final ECO and the hand-off views
by scripted stages of the Makefile. Each stage saves its database, writes a
DEF into ``build/flow`` and is redone only when the content of its inputs
changes.

==========  =============================  ==========================================
target      output                         work
==========  =============================  ==========================================
``cts``     ``build/flow/cts.def``         clock tree, memory clock buffers, setup
                                           and hold repair at SS and FF
``grt``     ``build/flow/grt.def``         global route with repair on its wires
``route``   ``build/flow/route.def``       detailed route on M2 to M7, fill
``final``   ``build/flow/final.def``       final database, extraction, GDS
``eco``     ``build/flow/eco.def``         repair on extracted wires if any end
                                           fails, incremental route, GDS
``views``   ``build/views/``               GDS, LEF, Liberty at SS, TT and FF,
                                           netlist, SPEF, SDC, DEF
==========  =============================  ==========================================

Each stage's timing report (``build/flow/*_timing.rpt``) gives the worst
setup and hold slack at SS and FF and the clock arrivals at the registers.
The placement is timed at SS alone. From the clock tree on, every repair and
report loads SS and FF together.

Clock tree
----------

The tree is built on ``clk``. The clock gate in ``u_clock`` that makes
``clk_cfg``, and the gates of the datapath, are balanced into it, so the
``clk_cfg`` registers are clocked within a few picoseconds of the mean
arrival of ``clk``. The RTL places 102 clock gates, against 33 in release 1.0.

* The tree uses LVT buffers (x4, x8 and x12f) and aims at 60 ps of slew at
  the registers at SS.
* Its skew is bounded at 40 ps, half the specification's 80 ps, to leave
  room for routing, which added about 10 ps in the first runs. A bound of
  25 ps cost 420 more hold cells (``runs/hold-cells.rst``).
* The root nets get a non-default rule (double spacing), the leaves none.
* Clock wires are estimated as M5 (19 ohm/um). The routed tree spreads over
  M2 to M7 at about 26 ohm/um on average, against the platform's clock
  estimate of 51 ohm/um.

The memories are taken off the clock net while the tree is built. Each
memory clock pin (25 fF) then gets a buffer of its own beside it. Once the
tree is timed, the buffer is tried on each net up to four levels above the
leaf of the nearest flop of the same clock, at three sizes (x2, x4, x8), and
keeps the place whose arrival at SS comes nearest its aim. The aim is 50 ps
before the earliest register that launches into the memory's inputs
(``DLC_MEMORY_CLOCK_LEAD``), since the memories' 50 ps of hold needs about
30 ps of lead at FF, but no earlier than 52 ps before the latest register of
the design (``DLC_MEMORY_SKEW_AIM``). The flow's estimate placed the memory
clocks 14 ps later against the registers than sign-off's extraction did, so
an aim of 60 ps read 73.7 ps against the specification's 80 ps in release
2.0, and 81.6 ps on the first layout with spares. At 52 ps release 2.1
reads 56.3 ps. The second bound decides every memory. Release 1.1 aimed 40 ps ahead of
the nearest flop on the memory's clock net. On the outline of release 2.0
that flop was for four memories another memory's control register up to
80 um away, the memories were clocked up to 13 ps after the registers that
feed them, and 1,663 hold cells went to memory inputs
(``runs/release-2.0.rst``). The memories are no registers for the skew and
the port budgets.

Once the tree stands, the scan chains are stitched again by leaf net
(``flow/scan_order.tcl``). Each chain keeps its flops, runs east and back
west through its band as before, and visits the flops of one leaf together,
so that few scan paths cross from one leaf to another.

After the tree the functional constraints are read again with the tree
marked as built, so that the port delays count from the mean clock arrival
of the registers. Setup and hold are then repaired at SS and FF. The repairs
aim 30 ps past zero setup slack (``SETUP_SLACK_MARGIN``), since the gated
branches of the tree leave up to 24 ps between launch and capture in the
transform and sign-off must keep 45 ps. Evening out the gated branches and
aiming at zero was tried for release 2.0 and not kept: the tree, evened out
by slack, met setup at a zero aim but its registers spread over 57 ps at SS
against 43 ps, which left the memory clocks too little room under the skew
limit (``runs/release-2.0.rst``). The hold margins are these:

* 8 ps at every end (``HOLD_SLACK_MARGIN``);
* 6 ps more at the memory inputs (``MEMORY_HOLD_MARGIN``), as hold
  uncertainty on the memory clock pins, since sign-off's extraction read
  these ends up to 6 ps below the flow's;
* 8 ps more on paths from and to ports (``PORT_HOLD_MARGIN``,
  ``flow/port_hold.tcl``), since sign-off picks its own register near the
  mean arrival as the budgets' reference. The same file adds scan shift's
  reference for the AXI4-Lite ports.

The repairs at the tree and after global routing mend only the ends that
miss these margins and pad none that meet them. The tree stage's
constraints carry the extra margins to the later stages, and the ECO sets
them again. The ECO also gives 5 ps more to the registers of the ends that
sign-off read under 8.5 ps on an earlier layout (``flow/eco_hold_ends.txt``,
written by ``scripts/hold_ends.py``), because on the same SPEF sign-off's
timer read such an end up to 4.8 ps below the flow's. Flat timing of a
block in its top reads hold 4 to 6 ps worse than the block alone, which the
integration notes state. The tree stage prints the hold slack of every end
before repair, by kind and in 5 ps bins, at both corners, and
``scripts/hold_cells.py`` sorts a layout's hold cells by the end they serve.

From the tree on, the list of barred cells leaves out the delay cells
``HB1xp67`` to ``HB4xp67``, which the kit's ``*xp*`` pattern bars in
placement, because one of them replaces two or three buffers on a path that
needs hold.

Routing
-------

Signals and clocks are routed on M2 to M7. M8 and M9 carry only the supply
mesh. ``make route`` refuses to start detailed routing unless the last global
route left no overflow and setup and hold at both corners are no worse than
``ROUTE_SLACK_FLOOR`` (-15 ps) on the global routes. Every row is filled
with filler and decap cells after routing, and the taps and end caps stay.

The repairs do not buffer nets against crosstalk, which no limit of the
block asks for.

ECO
---

``make eco`` reads the final database with the extracted parasitics of the
final report at SS and FF. If no end fails setup or hold and no slew,
capacitance or fanout limit is broken, it copies the database unchanged.
Otherwise it removes the fill, repairs design limits, then setup and hold
at the ends that miss, legalizes with all unchanged cells locked,
removes the wires of every net whose pins or cells changed, and routes those
nets again before filling the rows. The setup floor is 0 ps and the hold
floor 8 ps (``ECO_HOLD_MARGIN`` in the Makefile), the flow's own hold
margin, which routing takes from a few ends. The result is the
fill stage of the flow variant ``eco``, from which the stock flow writes
the final report and GDS.

Views
-----

The views are written from the ECO's final database into ``build/views``:

=====================  ==========================================================
file                   contents
=====================  ==========================================================
``dlc.gds``            merged layout
``dlc.lef``            abstract
``dlc_ss.lib``         timing model at SS
``dlc_tt.lib``         timing model at TT
``dlc_ff.lib``         timing model at FF
``dlc.v``              netlist without taps, fill and decaps
``dlc.spef``           extracted parasitics
``dlc_func.sdc``       functional constraints with plain port delays
``dlc_shift.sdc``      scan shift constraints with plain port delays
``dlc_pins.rst``       pin table of the integration notes, from the LEF
``dlc.def``            routed design
=====================  ==========================================================

``make handoff`` checks the hand-off constraints against the sign-off ones
(``make check-handoff-sdc``) and the Liberty against the port budgets (``make
check-handoff-liberty``), and copies the LEF, Liberty, constraints and pin
table with the enable report into ``views/``, where they are committed.

Each timing model is written in a session of its own with only its corner
loaded. With several corners loaded, every model would take the slow
clock-to-output. The constraints for the models leave out
``set_driving_cell``, which would count the clock port's driver into every
arc.

Power feed
----------

The grid is fed at the bumps over the block, and each rail's bumps stand
50 um apart. Both rails have seven columns (x = 51.5 to 351.5 um). VDD has
two rows (y = 37.7 and 87.7 um) and VSS three (y = 12.7, 62.7 and 112.7 um),
which puts a VDD bump over the stage 7 delay memory and a VSS bump over the
stage 8 memory, where the drop is worst. Each bump's 20 um pad feeds the M9
strap of its rail under it at points every 2 um along the pad, because the
drop analysis feeds a strap only at its nodes.

The M8 and M9 mesh stands at 10.8 um. At 21.6 um the stage 7 memory dropped
3.35% (VDD) even with the bumps placed over it, and on the earlier outline
the grid alone, fed along every M9 strap, had dropped 2.2% there. The finer mesh brings it to 2.53% (VDD) and 2.42% (VSS)
at the sign-off's workload power, against the specification's 3% per rail.

Spare-cell ECO
--------------

The layout holds 75 groups of spare cells, placed right after global
placement so that every standard cell lies within 25 um of a group
(``DLC_SPARE_REACH`` in ``flow/config.mk``). The kinds and the count of each
in a group come from ``flow/spares.txt``. The inputs of a group's spares hang
on the group's tie net (``spare_gNNN_tie_lo``) and their outputs are open,
except the spare flop, whose clock pin is a sink of the tree. A spare is
free as long as none of its outputs drives a net with another terminal and
its inputs still hang on the tie net (the flop's clock aside), since an
earlier change may have left a used spare's output without a load.

``make spare-eco`` makes a change with these spares using metal and vias
alone. The change is written as a plain text file, and
``flow/spare_eco.tcl`` makes it on the release's last database
(``build/flow/results/asap7/dlc/eco/6_final.odb``). No cell is created,
moved or resized.

Change files
~~~~~~~~~~~~

A change file holds one command a line. Blank lines and everything after a
``#`` are ignored. The lines are applied in the order written.

==================================  ===============================================================
line                                meaning
==================================  ===============================================================
``cell NAME KIND [KIND ...]``       a new cell ``NAME``, taken from a free spare of kind ``KIND``
                                    (a kind of ``flow/spares.txt``: ``inv``, ``delay``, ``flop``
                                    and so on). Further kinds, which must have the same pins, are
                                    taken in order when no spare of the first is free within
                                    reach. ``NAME`` is a plain word, used only in this file.
``net NAME``                        a new net. The name must not exist in the layout.
``disconnect INSTANCE/PIN``         takes a pin of the layout off its net.
``connect PIN NET``                 puts a pin on a net. ``PIN`` is ``INSTANCE/PIN`` or
                                    ``NAME/PIN`` of a new cell, and ``NET`` is a net of the layout
                                    or one declared above.
==================================  ===============================================================

A spare delay cell ahead of a flop's D pin reads::

    cell d0 delay
    net  n_d0
    disconnect u_ifft/stage[5].flops.u_line/line[69]$_DFF_P_/D
    connect    d0/A _007146_
    connect    d0/Y n_d0
    connect    u_ifft/stage[5].flops.u_line/line[69]$_DFF_P_/D n_d0

Instances are named as the netlist and the timer print them, with ``/``
between the levels of hierarchy and no escapes
(``u_ifft/stage[5].flops.u_line/line[69]$_DFF_P_``). The database stores
such names escaped (``u_ifft\/stage\[5\]...``), and the escaped form is taken
too. The pin is the part after the last ``/``. Pins and nets are found by
the database's own lookup, never by matching text. A new cell's inputs that
the file does not connect stay on the group's tie net, which holds them low.
Ports cannot be named as pins.

Stage
~~~~~

The stage reads the routed database, then reads and checks the whole
change file before it changes anything:

* Every instance pin, net and spare kind must exist, and every new cell
  and net name must be new.
* A pin of the layout must be taken off its net before it is put on
  another one, and a pin of a new cell is connected at most once.
* Every net that the change leaves with terminals has exactly one driver.
* Each new cell takes the nearest free spare of its kind, measured from
  the centre of the pins of the layout that will share a net with it, or of
  the next kind that the line names when none of the first is free within
  reach. Cells are served in the order of the file, so two cells of one
  kind never get the same spare.

It then starts an incremental global route, reconnects the pins (a used
spare input leaves its tie net), removes the wires of every net whose
terminals changed, the tie nets included, and ends the incremental global
route. Detailed routing runs with the flow's settings (64 iterations at
most). When the router stops on a pin without access on a net that the
change left alone, the wires of the nets that its message names are removed
too, and the router runs again, up to three times. The stage fails if the
router leaves a violation or a touched net without wires.

Last, an instance guard compares every instance's name, master, location,
orientation and placement status with those read before the change, and
fails on any difference. This catches a router that moves a neighbour, which
has been seen on routed blocks. Only then is the database written.

The stage stops with an error, before the database is changed, when:

=========  ==============================================================================
message    cause
=========  ==============================================================================
FLW-0061   a line that cannot be read, a new cell left unconnected, a net with no
           driver or two, or a file that changes nothing
FLW-0062   a ``size``, ``resize``, ``swap``, ``place``, ``move``, ``create``, ``insert``,
           ``add``, ``remove``, ``delete`` or ``buffer`` line: the change would create,
           move or resize a cell
FLW-0063   an instance pin, net or spare kind that does not exist, or a pin still on a net
FLW-0064   a cell or net name given twice, or a net name already in the layout
FLW-0065   no free spare of the kind within ``DLC_SPARE_REACH`` (25 um) of where the cell
           is wanted
FLW-0066   the instance guard found a created, moved or resized instance (after routing)
FLW-0067   the router left violations or an unrouted net, or stopped and named no net
=========  ==============================================================================

Outputs
~~~~~~~

The stage writes the fill stage of a flow variant of its own,
``spare_NAME`` for the change file ``NAME.change``, beside the release and
never over it. The stock flow then writes the final report and GDS of that
variant, as for the hold ECO. ``build/eco/NAME/`` receives:

======================  ==========================================================
file                    content
======================  ==========================================================
``dlc.def``             the changed layout
``dlc.v``               its netlist, without the cells that have no signal pins
``dlc.spef``            extracted parasitics
``dlc.gds``             the merged GDS of the variant
``timing.rpt``          setup and hold at SS and FF on the extracted wires
``spare_eco.rpt``       spares used and their distance from the point where each
                        was wanted, nets rerouted, routing time, router violations
                        and the instance guard's result
======================  ==========================================================

``make spare-eco`` runs ``tests/cases/eco_hold_ends.change``, and
``make spare-eco SPARE_ECO_CHANGE=FILE`` runs another file. The stage reruns
when the content of the database, the change file or the scripts changes.
``make spare-eco-errors`` runs the three bad change files in
``tests/cases`` and passes only if each stops with its own message:

=========================  ==============================================================
file                       expected stop
=========================  ==============================================================
``eco_bad_reach.change``   twelve delay cells on one port's net, more than the groups
                           within reach hold (FLW-0065)
``eco_bad_name.change``    a flop name with its last underscore missing (FLW-0063)
``eco_bad_resize.change``  a ``size`` line (FLW-0062)
=========================  ==============================================================

Sign-off of a change uses ``signoff/dlc_eco.toml``. It shares the limits,
modes, macros and power of the block, judges the DEF and GDS in
``build/eco/eco_hold_ends``, and freezes against the released layout
(``build/views/dlc.def``) the base layers, pins, pin order, outline and
logic.

Qualification change
~~~~~~~~~~~~~~~~~~~~

``tests/cases/eco_hold_ends.change`` puts a spare delay cell (HB1xp67), or
a spare buffer where no delay cell is free within reach, ahead of each of
the ten ends with the least hold slack at FF on the
released layout. ``scripts/hold_change.py`` reads these ends from the FF
timing tables of a sign-off run (func and shift, the lowest slack of each
end, ports left out), reads the net on each end pin from the layout's
netlist, and writes the file with a first line that names itself and the
layout. Each end gets a cell, a new net, the end pin taken off its net, the
cell's input on the old net, its output on the new net and the end pin on
the new net. The function is unchanged, so sign-off's frozen ``logic`` holds.

Each group holds one delay cell, and the ends with the least hold tend to
lie together in the transform's delay lines. With the ten ends of the last
sign-off run on the layout before spares, mapped onto a draft layout with
spares, the eighth delay cell was refused, since the nearest free one lay
29.6 um away. Each line of the qualification change therefore names the
delay cell first and the buffer (BUFx3) second.

Functional changes
~~~~~~~~~~~~~~~~~~

No tool computes the patch. A functional change becomes a change file by
hand:

#. The new RTL is synthesized with the release's settings. Registers keep
   their names, so the changed cones can be found by register name.
#. The fan-in cones of the changed registers are compared between the new
   netlist and the released one. Gate and net names differ between the two,
   so the cones are matched from the registers and ports at their edges.
#. The difference is mapped onto the spare kinds of ``flow/spares.txt``
   (inverters, buffers, NAND2, NOR2, AOI21, OAI22, XOR2, XNOR2, full adders,
   flops, delay cells and ties), and written as ``cell``, ``net``,
   ``disconnect`` and ``connect`` lines. Gates that the change leaves dead
   stay in place, unconnected at their outputs.
#. The stage is run, and the result is proved equal to the new RTL by
   sign-off's equivalence check, with ``files.synth`` set to the new
   netlist.

The spare flop (SDFHx1) already has its clock pin on a leaf net of the
tree, so a new register needs no clock wire and the tree is left as it
stands. It has only an inverted output (QN), and its scan pins (SE and SI)
are tied low, so it is outside the scan chains unless the change stitches
it in. A change needs free spares of its kinds within 25 um of where each
cell is wanted. Each group holds two inverters and one cell of every other
kind, so a change that needs many cells in one place may reach for groups
further away, or be refused.

ECO patch and targets
~~~~~~~~~~~~~~~~~~~~~

The targets below served release 2.2 and stay with its commit
(``2b07ec6``). Release 3.0 carries that release's patches in ``rtl/``, so the
main line has no ``eco/`` folder, and a metal revision of release 3.0 will
bring its own. A metal-only release leaves ``rtl/`` as the release built it, so that
``make`` still rebuilds the release's database. Its RTL change is
``eco/rtl.patch``, a unified diff against ``rtl/``, and the matching model
and bench changes are ``eco/bench.patch``, a diff against the repository.
Both are applied with ``patch -p1`` to copies in the build folder, and
further fixes go into the same two files. ``eco/cones.txt`` lists the ends
that the patch changes, and ``ECO_CHANGE`` in ``scripts/eco.mk`` names the
change file, which ``make spare-eco SPARE_ECO_CHANGE=eco/NAME.change`` runs.

==========================  ===========================================================
target                      result
==========================  ===========================================================
``make eco-rtl``            ``build/eco_rtl``, which is ``rtl/`` with ``eco/rtl.patch``
``make eco-synth``          ``build/eco_synth``, the patched RTL synthesized with the
                            release's settings
``make eco-cones``          the ends whose fan-in differs between the patched netlist
                            and the release's synthesized and routed netlists, which
                            must be exactly those of ``eco/cones.txt``
``make eco-cones-change``   the same between the patched netlist and the netlist of
                            the changed layout, where no end may differ
``make eco-cones-faults``   a netlist cut off in a cell, and the release against
                            itself, each of which must fail
``make eco-equiv``          proof of the changed layout's netlist against the patched
                            RTL
``make eco-equiv-rtl``      the patched RTL against the release's, unit by unit, where
                            the registers that differ must be exactly those of
                            ``eco/cones.txt``
``make eco-bench-copy``     ``build/eco_bench`` with the patched RTL, model, benches and
                            tests, and the cases written again by the patched model
``make eco-model``          the model's tests in that copy
``make eco-unit-infra``     the register unit bench in that copy
``make eco-unit-control``   the control unit bench in that copy
``make eco-unit-egress``    the egress unit bench in that copy
``make eco-bench``          the top-level testbench in that copy
``make eco-regress-range``  the range runs in that copy
==========================  ===========================================================

``scripts/eco_cones.py`` compares two flat netlists end by end. An end is
an input of a register, clock gate or memory other than its clock, or an
output port. Registers are matched by instance name and hold the same value
on both sides, and the cones are simulated with the cells' Liberty
functions over 245,760 patterns in six blocks. In the first block every
input is even, and in the next four all inputs are biased alike towards 0
or 1, so that wide decodes such as an address equal to zero are hit. In the
last block each register word, port or macro output is all 0 in a quarter
of the patterns and all 1 in another quarter. It hits a wide decode that is
needed together with flags of the other value. The FIFO head tags of the
range fix differ only for an empty level with a tagged write, in 5 of the
245,760 patterns, and 10,240 patterns of the first five blocks missed them.
A difference that the script reports is real, but an end that it reports as
unchanged may still differ in a pattern that was never drawn, so the proofs
decide. The
scan outputs and the spare cells are left out, since the release's routed
netlist differs from the synthesized one there by design.

Synthesis of the patched RTL draws many cells anew, so the gate and net
names of ``build/eco_synth`` are no guide to the routed netlist. The change
file names the routed netlist's nets (``build/views/dlc.v``).

Development runs
~~~~~~~~~~~~~~~~

While it was written, the stage was run on a copy of a draft routed
database with spares (the release's last database, 75 groups, before the
groups were fixed in blocks), with 4 threads. A change of three
delay cells ahead of the three lowest hold ends of the last sign-off run
gave:

====  =====================  ==========================  =============
cell  spare                  wanted at (um)              distance (um)
====  =====================  ==========================  =============
d0    spare_g040_delay_0     236.42, 117.49              9.6
d1    spare_g017_delay_0     258.09, 99.94               5.0
d2    spare_g059_delay_0     259.06, 100.12              19.1
====  =====================  ==========================  =============

Nine nets were routed again (the three old nets, the three new ones and
three tie nets) in 2.6 s of global and detailed routing (2.6 to 6.2 s over
five runs of the same change), with no router violation. The instance guard passed on 167,359 instances, and the
components of the changed DEF were identical to those of the draft's DEF.
The whole target, with the stock flow's report and GDS, the netlist and the
extracted timing, took 73 s. On the layout tool's extraction at FF, hold at
the three ends rose as follows:

=========================================================  ========  =======
end                                                        before    after
=========================================================  ========  =======
``u_ifft/stage[5].flops.u_line/line[69]$_DFF_P_/D``        15.8 ps   37.1 ps
``u_ifft/stage[6].flops.u_line/line[1823]$_DFF_P_/D``      10.8 ps   27.0 ps
``u_ifft/stage[6].flops.u_line/line[1980]$_DFF_P_/D``      10.1 ps   38.9 ps
=========================================================  ========  =======

The three bad files stopped as expected (``make spare-eco-errors``), and
the target failed when it was given a message that did not match. The
instance guard was seen to fail once, on a run in which the router was made
to shift one flop by a site after routing::

    FLW-0066 1 instances were created, moved or resized, so the change is not metal-only:
    u_ifft\/stage\[5\].flops.u_line\/line\[70\]$_DFF_P_ from {SDFHx1_ASAP7_75t_L {239706 115560} R0 PLACED}
    to {SDFHx1_ASAP7_75t_L {239760 115560} R0 PLACED}

The router never stopped on a pin without access in these runs, so the
second routing pass that handles it is untested.
