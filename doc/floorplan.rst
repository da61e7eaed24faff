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
54%, counting cells and memories over the core area. ``scripts/outline.py``
derives the outline and the zones below and writes them into
``flow/outline.mk``. ``make outline`` writes the file again after a new
synthesis, and ``make check-outline`` fails while the committed file differs
from what the netlist gives. The figures are those of release 2.0 (RTL hash
``49fdb5304830``).

==========================================  ==================================
item                                        value
==========================================  ==================================
standard cells, flops counted as SDFH       9,730 um2
memories                                    15,278 um2
core area at 54%                            46,312 um2
core as set (460 rows, 6,906 sites)         372.924 x 124.200 um (3.00:1)
starting utilization                        54.0%
die                                         377.028 x 128.520 um (48,456 um2)
==========================================  ==================================

* The memories are four 256x256, three 256x64, one 256x128, one 128x64 and
  one 64x64 register file, at their LEF sizes.
* The core height is the whole number of rows nearest a 3:1 strip of that
  area, and the width the number of sites that reaches the area.
* The core's lower left corner is at (2.052, 2.160), on the site and row
  grid, so the margin is 2.05 um at the sides and 2.16 um at the top and
  bottom.
* Release 1.0 and 1.1 used a die of 383.184 x 130.68 um, sized for 54% with
  release 1.0's larger netlist. On the netlist of release 1.1 it started at
  52.2%, which ``make check-cells`` fails.

Zones
-----

.. code-block:: text

    +-------+---------------------------------+--------+------------------------------+-------+
    | clock | staging | list | grid0 | grid1  |        |                              |       |
    | regs  | (R0)    | (R0) | (MY)  | (R0)   | middle |  stage 7-11 logic            |       |
    | ctrl  |                                 | rotate |                              |egress |
    | enable|  order logic, grid read and     | IFFT   | st7 |     |      |      |     |       |
    | ingr. |  expansion below the memories   | 1-6    | st8 | st9 | st10 | st11 | pre |       |
    +-------+---------------------------------+--------+------------------------------+-------+

Every zone gets room for the cells that it holds at the block's mean density
of cells over the rows that the memories leave, 31.3%. The script assigns
each cell to a unit by its name, or by the unit of the registers that it
feeds. A pin channel holds the cells within two logic levels of the pins of
the memories that face it. Rows stop 2 um short of a memory, so each memory
side adds 2 um.

=====================  =================================================  ========
zone                   cells it holds                                     width
=====================  =================================================  ========
west block             clock, register bank, control, enable, ingress,    34.0 um
                       and the staging memory's pins (1,243 um2)
list channel           the list memory's pins (7 um2)                      5.0 um
grid channel           both grids' pins (100 um2)                          8.0 um
delay channel          stage 9 and 10 memory pins (82 um2)                 7.5 um
prefix channel         stage 11 and prefix memory pins (132 um2)           9.5 um
egress block           egress, less the prefix memory's pins (751 um2)    21.5 um
middle zone            what is left, full height                          70.8 um
=====================  =================================================  ========

* The west block holds the clock unit, the register bank, the symbol
  control, the enable flags and the ingress, whose pins sit above it on the
  north edge.
* The north row starts at the end of the west block and runs east.
* The south row ends at the egress block, which leaves the egress and its
  pins at the east end.
* The middle zone between the two rows has the full height for the
  rotation and the flop stages of the transform. The two rows cannot
  overlap in x, because an 84 um memory on each edge needs 168 um of height.
* Release 1.1's zones (west block 48 um, channels 10 to 14 um, middle zone
  48.5 um) were set by hand. Its channels held cells at 24% to 46% density
  after placement, its west block at 26%.

We judged the zones at placement (``runs/release-2.0.rst``). Two other
arrangements were placed on the same outline: every delay memory pinned on
its west side, so that each stage's logic sits in a channel between its
memory and the one before, and a lower placement density of 0.45, which
spreads the transform into the north-east corner. Both gave longer wires and
less setup slack, so the arrangement above stands.

In the picture of release 2.0 the transform's logic fills the middle zone
and the rows above the stage 7 to 10 memories up to about x = 305 um, in a
ring round the stage 5 and 6 flop lines. The north-east corner above the
stage 10 and 11 delays and the prefix buffer is still nearly empty. The
cells that would use it are those of stages 10 and 11 and of the egress,
which the placer keeps at their memories' pins, and the lower density that
moved stage 6 there lengthened the wires by 12%.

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
u_order/u_list         fakeram_256x64      16.72 x 42.0    R0      west      5.0 um, from staging
u_grid/u_grid0         fakeram7_256x256    33.25 x 84.0    MY      east      8.0 um, with grid1
u_grid/u_grid1         fakeram7_256x256    33.25 x 84.0    R0      west      8.0 um, with grid0
u_ifft/u_delay8        fakeram7_128x64     16.72 x 21.6    R0      west      middle zone
u_ifft/u_delay7        fakeregfile_64x64   8.36 x 28.0     R0      west      middle zone, notch
u_ifft/u_delay9        fakeram_256x64      16.72 x 42.0    MY      east      7.5 um, with st10
u_ifft/u_delay10       fakeram_256x128     16.72 x 84.0    R0      west      7.5 um, with st9
u_ifft/u_delay11       fakeram7_256x256    33.25 x 84.0    MY      east      9.5 um, with prefix
u_egress/u_prefix      fakeram_256x64      16.72 x 42.0    R0      west      9.5 um, with st11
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
  and the prefix buffer. The channel next to the prefix buffer is the widest
  of the south row, as it takes the stage 11 capture registers (256 bits) as
  well as the prefix writes.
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
``eg_*``                                       south   under the egress block at the
                                                       east end
``clk``, ``rst_n``, ``cfg_phase``, ``sym_*``,  west    whole edge
``s_axil_*``, ``scan_*``, ``test_mode``
=============================================  ======  ================================

Pins on the north and south edges are on M5, those on the west edge on M4.
For release 1.0 the placer ordered the pins inside each region after a
first placement, and release 1.1 kept them where they were. From release 2.0
the pins follow a plan (``flow/pin_plan.tcl``, written by
``scripts/pin_locations.py`` from release 1.1's abstract). Each pin keeps its
name, edge, layer, shape and order, and its place is the same fraction of its
edge's span as in release 1.1:

* west edge: the whole edge, from the bottom;
* north edge: from the west end of the die to the east side of the west
  block;
* south edge: from the west side of the egress block to the east end of the
  die.

``flow/pins.tcl`` reads the die, the core and the zone widths from the
design, puts each pin on the nearest track of its layer, and keeps pins two
tracks apart. ``make check-abstract`` compares the hand-off LEF with the
committed abstract of the release and with the plan's order. The integration
notes list every pin's old and new position.

Rows and taps
-------------

The rows are 0.27 um high on the ``asap7sc7p5t`` site. Taps stand every
25 um in every row, with a tap cell as end cap, which keeps every cell within
the kit's 30 um of a tap. The strips above and below the 84 um memories are
38 um high, well above the 14 um under which a row gets no taps.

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
* The straps start at fixed offsets from the core's corner and the memory
  grids are made for each memory instance, so the grid follows the outline.
  The bumps are set over the stage 7 and 8 memories by
  ``scripts/power_sources.py`` from the routed DEF (integration notes).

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

Spare cells
-----------

The layout carries spare cells so that a later change can be made with
metal and vias alone (implementation notes, spare-cell ECO). They are
arranged in 75 groups, and every group holds the same cells.
``scripts/spare_plan.py`` derives the plan in ``flow/spares.txt`` from the
synthesized netlist and the outline, and ``make check-spare-plan`` fails
when the committed plan differs from what the netlist gives.

=========  =======================  ==========  ===============================
kind       cell                     per group   netlist use of its family
=========  =======================  ==========  ===============================
inv        ``INVx1_ASAP7_75t_L``    2           11,355
buf        ``BUFx3_ASAP7_75t_L``    1           128
nand2      ``NAND2x1_ASAP7_75t_L``  1           743
nor2       ``NOR2x1_ASAP7_75t_L``   1           683
aoi        ``AOI21x1_ASAP7_75t_L``  1           138
oai        ``OAI22x1_ASAP7_75t_L``  1           463
xor2       ``XOR2x2_ASAP7_75t_L``   1           868
xnor2      ``XNOR2x2_ASAP7_75t_L``  1           324
fa         ``FAx1_ASAP7_75t_L``     1           3,739
flop       ``SDFHx1_ASAP7_75t_L``   1           16,083 (as ``DFFHQNx1``)
delay      ``HB1xp67_ASAP7_75t_L``  1           hold repair only
tiehi      ``TIEHIx1_ASAP7_75t_L``  1
tielo      ``TIELOx1_ASAP7_75t_L``  1
=========  =======================  ==========  ===============================

* Each logic kind takes the netlist's most used cell of its family, at the
  drive and threshold that the netlist uses most and the flow allows. The
  AND-OR and OR-AND inverting kinds take the most used AOI and OAI cell. A
  kind used by more than a quarter of the spare kinds' cells gets a second
  cell in each group, which gives the inverter two.
* The flop is the scan twin of the netlist's flop. The delay cell is the
  smallest of the four that hold repair takes, since no delay cell is in
  the synthesized netlist.
* Each group also has a tie-low cell of its own (``spare_gNNN_tie``), whose
  net ties every input of the group's spares.
* The group count follows from a spare area of 1.5% of the synthesized cell
  area (8,549 um2): 75 groups of 1.691 um2, 126.8 um2 and 1,125 cells in all,
  or 1.48% of the synthesized and 1.2% of the routed cell area.

``make check-cells`` counts the spares as cells. The floorplan holds none
yet, so there it adds the plan's 1,125 cells and 126.8 um2, and the starting
utilization reads 54.3% against 54.0% without them.

Group sites
~~~~~~~~~~~

The groups are placed right after global placement (``flow/spares.tcl``),
before the tree, from the cells' places at that moment:

* The cells are counted in bins of 5 um, each bin standing at the centroid
  of its cells. Most groups go where a weighted k-means over the bins puts
  them, so the denser logic gets more groups. A seeded start keeps the sites
  the same from run to run.
* The rest go where they cover most of what is still out of reach, until
  every bin and every port pin (which its port buffer will stand beside)
  lies within 18 um of a site. That leaves 7 um for a cell's place in its
  bin and for the group's spread.
* No site stands over a memory, in a bin with less than a quarter of the
  mean density of logic (for the k-means sites), or within 5 um of the
  core's top and bottom edges, where a pin channel's rows are full.
* Each group then stands in a block of five rows, about as wide as the scan
  flop, fixed on legal sites before detailed placement, so that the logic is
  legalized around it. A block moves up or down by whole rows off a
  memory's halo. Left to the legalizer, a group in a full pin channel lost
  its largest cells to places up to 38 um away.
* Row segments with less room between their end caps than the scan flop
  (1.35 um) are blocked to placement. On this outline that is the sliver of
  the list channel between the staging and list memories, 0.9 um wide,
  where no group fits and whose cells lay up to 41 um from the nearest one.

On the layout of release 2.1 (placement of ``51b3e3c``) 65 sites came from
the k-means and 10 were added for reach. ``make spare-reach`` measures the distance from every
standard cell of the hand-off DEF to the centroid of the nearest group:
at most 23.0 um (a repair delay cell of the order unit at the south edge), 14.4 um
at the 99th percentile and 6.6 um at the median. No group stands where no
cell lies within 5 um, and no spare lies more than 0.8 um from its group's
centroid.

===================  ======  ======  ===========  ================
unit                 cells   groups  cells/group  farthest (um)
===================  ======  ======  ===========  ================
``u_ingress``        2,833   7       405          13.9
``u_order``          5,180   5       1,036        23.0
``u_grid``           5,246   7       749          19.7
``u_rotate``         5,044   7       721          18.0
transform stage 3    1,884   3       628          14.9
transform stage 4    2,768   2       1,384        16.1
transform stage 5    5,545   8       693          17.5
transform stage 6    2,866   6       478          17.3
transform stage 7    2,255   2       1,128        14.9
transform stage 8    2,811   2       1,406        12.0
transform stage 9    5,059   8       632          15.1
transform stage 10   1,861   3       620          16.5
transform stage 11   3,719   3       1,240        17.5
``u_egress``         3,713   5       743          17.3
``u_control``        3,291   6       548          16.6
``u_regs``           1,187   1       1,187        17.5
others               2,257   0                    18.0
all                  57,519  75      767          23.0
===================  ======  ======  ===========  ================

A group counts for the unit that owns most cells within 25 um of it. A cell
without a unit in its name takes the unit of the cells it feeds. The others
are the clock, enable and top-level cells and stages 1 and 2 of the
transform, whose cells lie within reach of groups counted for stage 3 and
the rotation. The layout picture marks each group with a box.

Ties and the tree
~~~~~~~~~~~~~~~~~

* Every spare input is on its group's tie net, and every spare output is
  open. The flop's clock pin is on ``clk`` when the groups are placed, so the
  tree builder takes it as a sink and a change that uses it needs no clock
  wire. Its data, scan-enable and scan-input pins are tied low, and the
  ``SDFH`` flop has no reset pin. The spare flops are in no scan chain, and
  the 16 chains keep their 1,012 and 1,013 flops.
* The spares and the tie nets are ``dont_touch``. The flops are freed for the
  tree builder alone, which stops on a sink it may not touch, and fixed again
  before the tree's repair (``flow/cts_setup.tcl``, ``flow/cts_repair.tcl``).
* After detailed placement every spare is held in place
  (``flow/spares_in_place.tcl``), since the legalizations after the tree and
  the repairs had shifted 42 of them by up to 0.56 um.
* ``make check-spares`` finds every planned spare, with its cell, its tie
  net and its place, in every stage DEF from placement to the ECO, in the
  hand-off DEF, netlist and GDS. On the views of release 2.1 all 1,125 are
  there in 9 files, none moved since placement and none used.
