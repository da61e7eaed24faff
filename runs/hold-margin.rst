Hold margin where it is needed
==============================

The layout of ``4e4fb7d`` placed 83,227 cells (sign-off count) from a
netlist of 64,107. Of the 19,000 cells that the layout added, 15,912 were hold
cells. The flow's hold margin had gone from 10 to 20 ps at every end when the
memory clocks moved two tree levels up, though only the memory inputs had
lost their margin.

Cause
-----

We printed the hold slack of every end at the fast corner after the clock
tree and before any repair (``flow/cts_repair.tcl`` now does this in every
run). With 12 ps of extra hold uncertainty at the memory clock pins::

    hold register from    0 ps:    635 ends
    hold register from    5 ps:   1262 ends
    hold register from   10 ps:   3433 ends
    hold register from   15 ps:   9152 ends
    hold register from   20 ps:   5868 ends

About 9,000 register ends lie between 15 and 20 ps, most of them flop to flop
in the transform's delay lines and the scan path between neighbouring flops.
A margin of 20 ps gave each of them a hold cell that no corner needs. Below
0 ps there are 532 register ends and, with the extra 12 ps, 925 memory inputs.

Fix
---

* ``HOLD_SLACK_MARGIN`` is 8 ps at every end, and the memory inputs get
  ``DLC_MEMORY_HOLD_MARGIN`` = 12 ps more as hold uncertainty on the memory
  clock pins, which the later stages read back from the clock tree stage's
  constraints. The memory models are typical only.
* The ECO mends the ends that routing took below 8 ps at either corner
  (``ECO_HOLD_MARGIN``), each 3 ps past it. That is 8 ps of margin where the
  routed design needs it, since a flat analysis at the top can read a few ps
  less than the block alone.

Trials
------

Both trials are on the RTL and constraints of ``18f4c0f``, full flow to the
ECO, with the sign-off command's ``slack``, ``clocks`` and ``routing`` checks
on the views. Setup and hold are func mode; shift mode's hold is within
0.7 ps of func. The first column's cell counts are from a rebuild of
``fc3fbac`` (same RTL and flow as ``4e4fb7d``), its timing from the recorded
sign-off run of ``4e4fb7d``. Figures marked (flow) are the flow's own
report, where no sign-off check was run.

==========================  ==========  ==========  ============
figure                      margin 20   8 + 12 ps   4 + 16 ps
==========================  ==========  ==========  ============
hold cells at the tree      14,393      3,419       3,507
hold cells at global route  1,519       1,661       1,771
hold cells in the ECO       0           15          not run
placed cells (sign-off)     83,227      70,394      not run
setup SS                    +74.9 ps    +66.5 ps    +63.5 ps (flow)
hold SS                     +31.3 ps    +17.5 ps    +10.8 ps (flow)
hold FF, before the ECO     +12.0 ps    +6.2 ps     +5.3 ps (flow)
hold FF, after the ECO      +12.0 ps    +7.8 ps     not run
clock skew (sign-off)       31.5 ps     37.8 ps     not run
==========================  ==========  ==========  ============

The second trial cut the register margin to 4 ps and raised the memories' to
16 ps. It took more hold cells, not fewer: the memory inputs each need
several cells, and the register ends below 8 ps are few. The first setting
went into the flow. The synthesis of ``18f4c0f`` has 61,956 cells against
64,107 before, since the clock definition changed and synthesis draws its
cells anew, so placed cells compare only roughly.

Not run
-------

DRC, LVS, IR drop and the bench on the trial layouts; the whole sign-off runs
on the layout of the new RTL.
