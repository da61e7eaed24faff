Hold cells by cause
===================

Release 1.0 carries 5,045 hold cells. ``scripts/hold_cells.py`` follows
each one forward through other hold cells and buffers to the pins it
serves, and back to its source, on the hand-off DEF:

=========================  ======  ===========
end                        cells   from a port
=========================  ======  ===========
scan input                 2,553   31
other register             1,283   675
memory input               1,109   0
delay line                 61      0
logic                      39      1
=========================  ======  ===========

By stage, 2,976 came from the repair after the clock tree, 2,062 from the
repair after global routing and 7 from the ECO. The tree-stage repair
prints the hold slack of every end before it starts, split by kind, at
both corners (``flow/cts_repair.tcl``), and the classes above follow from
it.

Causes
------

* **Scan paths across leaves.** The chains were stitched by place before
  the tree existed, stepping through the band of each chain by x alone, so
  consecutive flops sat on different leaf nets of the tree. A scan path is
  QN straight to SI, so any skew between the two leaves went into its hold
  slack. Before repair about 1,500 scan inputs sat under 8 ps at FF.
* **Padding after global routing.** Of the 2,062 cells of that stage, about
  280 mended the 267 ends that missed. The rest padded ends that met the
  margin narrowly.
* **Memory inputs.** The memories' clock buffer hung a fixed two levels
  above the leaf of the nearest flop. With the RTL of release 1.1 the tree
  is one level deeper, and the memories were clocked about 40 ps after the
  flops that feed them, so that 900 memory inputs sat between -65 and
  -20 ps before repair.
* **Port paths.** The port budgets count from the mean register arrival
  with an input delay of 0 ps, while the capturing register takes the late
  derate on its whole clock latency. About 200 port registers need 30 to
  55 ps of delay at either corner. This is set by the interface and stays.
* **Sign-off against the flow.** On the same layout sign-off read some ends
  lower than the flow's timer did: memory inputs by up to 6 ps (the memory
  clock nets' extraction), ports by up to 8 ps (sign-off picks its own
  register near the mean arrival as the budgets' reference) and internal
  ends by about 1 ps.

Fixes
-----

* After the tree is built, each chain visits the flops of one leaf net
  together (``flow/scan_order.tcl``). The chain still runs east through
  the lower half of its band and back west through the upper half, leaf by
  leaf, so that the steps between leaves stay short and it ends beside its
  port. An order by the leaves' first or mean place in the old chain put
  long wires on functional QN nets (a miss of 160 ps at the tree) or the
  chain's end 300 um from its port (132 ps).
* The repairs at the tree and after global routing mend only the ends that
  miss, as the ECO already did (``tools/layout.mk``).
* Each memory's clock buffer is timed at every level up to four above the
  leaf and at three sizes, and keeps the pair whose arrival at SS comes
  nearest 40 ps before the nearest flop's. A larger lead was tried: 60 ps
  broke the 80 ps skew limit over registers and memory clock pins
  (80.9 ps at SS).
* The memory inputs keep 6 ps of margin above the 8 ps of every end, and
  the ports 8 ps, in the tree's repair and in the ECO. The ECO mends every
  end under 10 ps.
* The repairs see scan shift's reference for the AXI4-Lite ports beside the
  functional one (``flow/port_hold.tcl``).
* The extra margin of 12 ps at the memory inputs of release 1.0 is gone.
  The memory models' 50 ps of hold is a typical figure, and the kit's flops
  need less hold at FF than at TT (SDFHx1 D: 14.0 ps against 17.4 ps at
  most; SI: 12.7 ps against 20.6 ps), so the typical figure is not short
  at the corner where hold binds.
* A tighter limit on the tree's skew (25 ps in place of 40 ps) gave 420
  more hold cells on the netlist of release 1.0 and was not kept.

Runs
----

Trials on the netlist of release 1.0, hold cells from the repairs at the
tree and after global routing:

=====================================================  =====  ======
flow                                                   tree   global
=====================================================  =====  ======
release 1.0                                            2,976  2,062
no extra memory margin                                 2,892  2,048
and chains ordered by leaf                             1,741  1,129
and no padding                                         1,625  98
order by leaf, east and back west (kept)               1,640  129
same with the tree's skew limited to 25 ps             2,063  49
=====================================================  =====  ======

With the RTL of release 1.1 (hash ``49fdb5304830`` unless named), hold
cells by stage and the worst hold at FF that sign-off read:

==================================================  =====  ======  ===  =====  =========
flow                                                tree   global  ECO  total  sign-off
==================================================  =====  ======  ===  =====  =========
memory buffer two levels above the leaf             2,978  146     n/a  n/a    not run
memory buffer by arrival, nearest level             1,800  109     65   1,974  +2.1 ps
by arrival, level and size, memory margin 6 ps      2,092  206     81   2,379  +1.0 ps
port margin 8 ps, ECO margin 10 ps                  2,126  215     345  2,685  +7.9 ps
ECO margin 8 ps, ECO list of 47 ends                2,126  214     150  2,490  +8.5 ps
pipes inverted, RTL b83f31f81a97                    3,024  133     n/a  n/a    not run
same, taps from the median launching flop           2,743  112     86   2,941  +6.1 ps
same, and a looser skew bound                       2,619  140     77   2,836  not run
pins fixed at release 1.0, list of 47 ends          1,781  129     97   2,007  +6.2 ps
same, list of 112 ends (final)                      1,781  129     160  2,070  +8.5 ps
==================================================  =====  ======  ===  =====  =========

The second row read +2.1 ps at FF at sign-off on a memory input that the
flow read at +8.2 ps, and the third +1.0 ps on a scan input from a port that
the flow read at +9.1 ps; both led to the margins above. An ECO margin of
10 ps still left +7.9 ps at sign-off on a scan path that the flow read at
+12.7 ps, so the ECO list took the place of a wider margin. With the pipes
outside the transform inverted the tree's repair needed about 900 more hold
cells (and that route left one track of overflow), and no aim of the memory
taps brought the total under 2,500, so that RTL was taken back. Fixing the pins at their release 1.0 shapes moved the
placement and took about 300 cells off the tree's repair. The final run is
in ``runs/release-1.1.rst``.
