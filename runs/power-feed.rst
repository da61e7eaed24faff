Power feed at the bumps
=======================

The grid of ``dlc`` is fed at the bumps over the block, each rail's bumps
50 um apart, and the static drop may reach 3% of the supply on each rail
(the specification's). These runs chose the bump sites for the layout of
``layout-hold-cells``. The drop is that of sign-off's IR check at TT, on the
power of its own workload run, with the memories at their assumed power.

First sites
-----------

We first put the bumps in columns every 25 um from x = 8.3 um, alternating
between the rails, in three rows at y = 14, 64 and 114 um. That origin puts
every 16 um pad over an M9 strap of its own rail. Each bump fed its strap at
three points (the bump's height and 6 um above and below). The check failed
on both rails at the stage 7 delay memory (``build/signoff/pd-ir``)::

    fail drop/VDD: 3.7753 % (at most 3), 26.4 mV at u_ifft/u_delay7/u_macro (242.848, 37.68)
    fail drop/VSS: 3.4769 % (at most 3), 24.3 mV at u_ifft/u_delay7/u_macro (242.848, 37.68)

Diagnosis
---------

We ran the check's own solver session again with other lists of sources.
Fed along every M9 strap (a point every 4 um), the grid still drops 2.2% at
the stage 7 memory (``fakeregfile_64x64``, 8.4 um wide) and 1.4% at the
stage 8 memory below it, while every standard cell stays under 0.9%. So
most of the drop at that spot is the grid's own path into the narrow
memories, and the bumps have less than 0.8% left there.

The solver feeds a strap only at its via nodes, where the M8 straps of the
same rail cross it (every 21.6 um). A source that covers no node is dropped,
so of the first sites only the points that happened to lie on a node fed
the grid. A second sign-off check with two VDD rows (y = 38.5 and 88.5 um)
and one point a bump at the bump's height read 6.18% (VDD) and 4.33% (VSS)
for that reason (``build/signoff/pd-ir2b``). From then on each bump's point
is the node of its own rail under its pad, or the nearest one.

=====================================================  =========  =========
sites                                                  VDD drop   VSS drop
=====================================================  =========  =========
every M9 strap (bound of the grid)                     2.23%      (not run)
first sites (sign-off check)                           3.78%      3.48%
columns from x = 43 (VDD) and 18 (VSS), three rows     3.35%      3.34%
VDD from x = 43 in rows 38.5 and 88.5, VSS from        3.03%      3.11%
x = 43 in rows 13.5, 63.5 and 113.5
VDD from x = 43 in rows 28.96 and 78.96, VSS from      2.89%      3.03%
x = 18 in rows 19, 69 and 119
=====================================================  =========  =========

The rows of the table below the first are the solver session alone, with
one point a bump on a node. The last arrangement is the one handed over. It
puts a VDD bump at (243, 28.96) um, over the stage 7 and 8 memories, and
keeps every VSS bump 25 um to the side of the VDD columns. Eight of its 35
feed points lie 8.7 to 10.1 um from their bump's centre, just outside a
16 um pad, because no node of the rail lies under it.

The sign-off check of these sites (``build/signoff/pd-ir3``) passed VDD
and failed VSS by 0.03 points, both at the stage 7 memory::

    drop/VDD: 2.89 % (at most 3)
    fail drop/VSS: 3.0264 % (at most 3), 21.2 mV at u_ifft/u_delay7/u_macro (242.848, 37.68)

Open
----

No arrangement at a 50 um pitch met 3% on both rails with margin. The fix
lies in the floorplan's grid over the stage 7 and 8 memories (M5 straps of
their own over the macros, tied up to M6), which needs the floorplan and
the placement to be run again. The memories are counted at the power that
the specification assumes for them (1.2 mW for each of the two), so these
drops are estimates.
