Floorplan
=========

``dlc`` is a 3:1 strip with the fronthaul packet engine to the north and the
CPRI framers to the south. The datapath runs west to east: ingress and the
control logic at the west end, the ordering memories and the grids on the
north edge, rotation and the flop stages of the transform in the middle, the
delay memories of stages 7 to 11 and the prefix buffer on the south edge, and
the egress at the east end. The picture (``make layout-picture``) is
``doc/layout.png``.

Outline
-------

We size the core from the synthesized netlist at the starting utilization of
54%, counting cells and macros over the core area.

==========================================  ==================
item                                        value
==========================================  ==================
standard cells after synthesis              9,135 um2
growth of the flops to SDFH scan flops      1,448 um2
memories                                    15,278 um2
core area at 54%                            47,891 um2
3:1 outline of that area                    379.04 x 126.35 um
core as set                                 379.08 x 126.36 um
die                                         383.184 x 130.68 um
==========================================  ==================

* The memories are four 256x256, three 256x64, one 256x128, one 128x64 and
  one 64x64 register file, at their LEF sizes.
* The core is 468 rows of 0.27 um and 7,020 sites of 0.054 um, whole numbers
  at or just above the outline. The outline grew from 370.4 x 123.7 um when
  the 32-entry egress FIFO and the phase multiplier added about 4,500 cells,
  to keep the starting utilization at 54%.
* The core's lower left corner is at (2.052, 2.160), on the site and row
  grid, so the margin is 2.05 um at the sides and 2.16 um at the top and
  bottom.
* Taps, end caps, port buffers and the scan enable tree bring the placed
  utilization to 55.5%.

Zones
-----

.. code-block:: text

    +---------+---------------------------------+--------+------------------------------+-------+
    | clock   | staging | list | grid0 | grid1  |        |                              |       |
    | regs    | (R0)    | (R0) | (MY)  | (R0)   | middle |  stage 7-11 logic            |       |
    | control |                                 | rotate |                              |egress |
    | enable  |  order logic, grid read and     | IFFT   | st7 |     |      |      |     |       |
    | ingress |  expansion below the memories   | 1-6    | st8 | st9 | st10 | st11 | pre |       |
    +---------+---------------------------------+--------+------------------------------+-------+

* The west block is 48 um wide. It holds the clock unit, the register bank,
  the symbol control, the enable flags and the ingress, whose pins sit above
  it on the north edge.
* The north row starts at the end of the west block and runs east.
* The south row ends 16 um short of the east edge, which leaves the egress
  and its pins at the east end.
* The middle zone between the two rows has the full height for the
  rotation and the flop stages of the transform. It is 39.8 um wide. The
  two rows cannot overlap in x, because an 84 um memory on each edge needs
  168 um of height.

Memories
--------

Every memory is flush with a core edge, so that no short row is left beside
it, and is placed in R0 or MY. The memories have all their pins on one
vertical edge on M4 (west in R0, east in MY). Each pin edge faces a channel
of at least 10 um, where the address, data and capture registers sit, and
two memories face each other across one channel where they can.

=====================  ==================  ==============  ======  ========  ======================
instance               macro               size (um)       orient  pin edge  channel
=====================  ==================  ==============  ======  ========  ======================
u_order/u_staging      fakeram7_256x256    33.25 x 84.0    R0      west      west block
u_order/u_list         fakeram_256x64      16.72 x 42.0    R0      west      10 um, from staging
u_grid/u_grid0         fakeram7_256x256    33.25 x 84.0    MY      east      14 um, with grid1
u_grid/u_grid1         fakeram7_256x256    33.25 x 84.0    R0      west      14 um, with grid0
u_ifft/u_delay8        fakeram7_128x64     16.72 x 21.6    R0      west      middle zone
u_ifft/u_delay7        fakeregfile_64x64   8.36 x 28.0     R0      west      middle zone, notch
u_ifft/u_delay9        fakeram_256x64      16.72 x 42.0    MY      east      12 um, with st10
u_ifft/u_delay10       fakeram_256x128     16.72 x 84.0    R0      west      12 um, with st9
u_ifft/u_delay11       fakeram7_256x256    33.25 x 84.0    MY      east      14 um, with prefix
u_egress/u_prefix      fakeram_256x64      16.72 x 42.0    R0      west      14 um, with st11
=====================  ==================  ==============  ======  ========  ======================

Notes on the choices:

* The two grids face each other across one channel. Writes from the order
  logic and both read ports meet there, and the expansion sits under the
  grids, so the grid select needs no long wire.
* Staging faces the ingress in the west block. The list is driven from the
  channel between it and staging.
* The stage 7 and 8 memories stand in one column facing the middle zone. The
  narrower register file sits at the east side of the column, so the notch
  above the 128x64 opens to the middle zone rather than closing into a
  pocket of short rows.
* Stages 9 and 10 face each other across one channel, and so do stage 11
  and the prefix buffer. The channel next to the prefix buffer is 14 um, as
  it takes the stage 11 capture registers (256 bits) as well as the prefix
  writes.
* Rows stop 2 um short of every memory (the tap halo), and the power grid
  keeps a 2 um halo round each memory as well.
* The placer puts each memory's pins on their M4 tracks, so the north row
  ends 12 nm under the core's top edge. No row fits in that gap.

Pins
----

=============================================  ======  ================================
ports                                          edge    place
=============================================  ======  ================================
``s_axis_*``                                   north   over the west block, west of
                                                       the staging memory
``eg_*``                                       south   the last 16 um at the east end
``clk``, ``rst_n``, ``cfg_phase``, ``sym_*``,  west    whole edge
``s_axil_*``, ``scan_*``, ``test_mode``
=============================================  ======  ================================

Pins on the north and south edges are on M5, those on the west edge on M4.
For release 1.0 the placer ordered the pins inside each region after a
first placement. Chip integration has placed that abstract, so from release
1.1 every signal pin is fixed at its release 1.0 shape
(``flow/pin_locations.tcl``, written by ``scripts/pin_locations.py`` from
that release's LEF), and ``make check-abstract`` compares the hand-off LEF
with it.

Rows and taps
-------------

The rows are 0.27 um high on the ``asap7sc7p5t`` site. Taps stand every
25 um in every row, with a tap cell as end cap, which keeps every cell within
the kit's 30 um of a tap. The strips above and below the 84 um memories are
39.7 um high, well above the 14 um under which a row gets no taps.

Power grid
----------

=====  ===========  ==========  ========  ==============
layer  use          width (um)  pitch     note
=====  ===========  ==========  ========  ==============
M1     rails        0.018       0.54      follows the rows
M2     rails        0.018       0.54      follows the rows
M5     straps       0.12        5.4       takes the memories' M4 rails
M6     straps       0.288       5.4
M7     straps       0.544       10.8
M8     mesh         1.6         10.8
M9     mesh         1.6         10.8      block supply pins
=====  ===========  ==========  ========  ==============

* Signals use M1 to M7 only. M8 and M9 carry the supply alone, so their
  pitch costs no routing. At a pitch of 21.6 um the drop at the stage 7
  memory was 3.35% (VDD); at 10.8 um, which spreads a bump's current over
  twice the M7 to M8 vias and puts a strap of each rail within 5.4 um of any
  point, it is 2.53%.
* The via arrays from M6 to M7 use a cut pitch of 0.078 um, and those from
  M8 to M9 0.114 um, because the default arrays break the deck's cut spacing.
* The platform gives M8 and M9 no resistance. We set 8.4e-3 and 8.9e-3
  ohm/sq (the extraction rules' values) before the final report, or the
  drop analysis stops.
* Each memory has a grid of its own that only connects its M4 rails to the
  M5 straps crossing it.

Scan
----

Synthesis maps every register to a plain ``DFFHQN`` flop. Right after the
floorplan we swap each one for the ``SDFH`` scan flop of the same drive and
threshold, under the same name, with the scan enable on ``scan_en``. After
the first global placement the flops are stitched into 16 chains. The
chains take horizontal bands of equal flop count, and each chain runs east
through the lower half of its band and back west through the upper half, so
that it starts and ends next to its ports on the west edge. Every scan
port, ``scan_en`` and ``test_mode`` get a buffer next to their pins, since
the stock port buffering leaves out inputs under case analysis and outputs
that were tied low. The placer's design repair then builds the buffer tree
of ``scan_en`` (573 nets, at most 64 flops a net).

The ``SDFH`` flop has only an inverted output, so the data inverts at every
stage of a chain. The clock gates are the ones that the RTL places, and each is
opened by ``scan_en`` or ``test_mode``.
