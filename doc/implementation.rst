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
30 ps of lead at FF, but no earlier than 60 ps before the latest register of
the design (``DLC_MEMORY_SKEW_AIM``). The flow's estimate placed the memory
clocks 14 ps later against the registers than sign-off's extraction did, so
the 60 ps read 73.7 ps against the specification's 80 ps in release 2.0. The
second bound decides every memory there. Release 1.1 aimed 40 ps ahead of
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
