Trial at IR drop and memory skew
================================

A trial on a clone of commit ``a1504b7``, from the floorplan on, at the two
open items. Nothing of it is in the committed flow: the grid change did not
cure the drop, and a whole run of the sign-off command did not fit in the
time left.

Changes tried
-------------

* Grid: over each memory the core straps on M5 and M6 give way to denser
  ones of its own (M5 at 2.16 um pitch, 1.08 um over the register file; M6
  at 2.7 um), tied from M4 to M5, M5 to M6 and M6 to M7, with the grids'
  halo narrowed from 2 to 1 um. Over ``u_delay7`` the M4 to M5 vias went from
  36 to 123 a rail and the M5 to M6 vias from 12 to about 70.
* Clock: each memory's clock buffer fed two levels up the tree instead of
  four (``DLC_MEMORY_CLOCK_LEVELS``).

Results
-------

================================  =========================  =========================
figure                            committed layout           trial
================================  =========================  =========================
IR drop VDD (sign-off)            5.31% at ``u_delay7``      5.14% at ``u_delay7``
IR drop VSS                       4.77%                      not finished
skew with memories, SS / TT / FF  96.4 / 77.9 / 67.5 ps      44.2 / 32.9 / 29.4 ps
setup at SS / TT / FF             +65.0 / +208.8 / +253.5    +73.2 / +235.2 / +278.3
hold at SS / TT / FF              +23.1 / +14.1 / +7.7       +16.8 / +10.3 / +5.9
hold cells (tree and global)      4,225                      4,857
utilization (flow)                56%                        57%
================================  =========================  =========================

Diagnosis
---------

The denser straps over the memories moved the worst drop by 1.2 mV only,
and the worst nodes are still the single point at each memory's centre where
the check attaches its current. So the limit is not the grid inside the
memory's area. It is either the path from M7 to the bumps in the south-east,
where the memories' assumed power gathers, or the way the check attaches a
memory's current at one node. The next trial should feed the check's own
solver session along every M9 strap on this layout: if it still drops about
2.2% at the memory, the attachment rules the figure, and the bumps' reach
over the south-east the rest.

The two-level memory clock passes the skew check at every corner and keeps
setup and hold positive, for 632 more hold cells. It is the fix for the skew
item once DRC, LVS and a whole run confirm it.

Not run
-------

DRC, LVS, equivalence, VSS drop and the other own checks on the trial
layout. The memories have typical-only models and assumed power, so all
figures are estimates.
