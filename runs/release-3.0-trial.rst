Release 3.0 trial: the 1228.8 MHz grade to placement
====================================================

Release 3.0 runs the function of release 2.2 at 813.8 ps on the outline,
pins and floorplan of release 2.1. The trial takes the grade from its first
synthesis to a placed netlist, decides which paths need new pipeline
registers, and reads the known risks of the faster clock at placement. We
also ran the tree and global routing of the last placement, because the
decision on pipeline registers has to be taken against what closure needs
after the tree.

Every run below was made with 8 threads from committed inputs (the stamps of
synthesis, floorplan, placement and tree stage match the commits named).
Release 2.1's figures at the same stages come from the rebuild of release
2.1 in a clean checkout of ``2b07ec6`` (``make signoff``, run Release 2.2 of
the release runs), at 904 ps.

First synthesis
---------------

Synthesis of ``daa8149`` at 813.8 ps, with ``TWIDDLE_MULTIPLIERS`` at 2:

=========================  ==================  ==================
figure                     release 2.1, 904    release 3.0, 813.8
=========================  ==================  ==================
standard cells             52,846              53,474
registers                  16,196              16,196
standard-cell area         8,549.2 um2         8,667.5 um2
SLVT cells                 5,203 (9.8%)        7,858 (14.7%)
estimate, worst setup      -81.0 ps            -108.8 ps
=========================  ==================  ==================

The estimate carries the synthesis script's late derate of 1.10, so it reads
worse than placement. Its worst paths at both clocks are the first partial
products of the stage 5 general multiplier, from the twiddle table's output
register. The cell count is 1.2% above release 2.1's, almost all of it in
faster and larger cells on those paths. No path report asked for another
number of twiddle multipliers, so it stays at 2. The outline keeps release
2.1's core (372.924 x 124.2 um), so the netlist starts at 54.2% on it; the
zones derived from the netlist on that core narrow the prefix channel from
9.5 to 9.0 um and leave the rest as in release 2.1. The spare plan from the
grade's netlist gives 77 groups of 15 (1,155 cells, 1.49% of the cell area).

Placement 1
-----------

``make place`` on ``daa8149``. The flow's own report at SS with ideal
clocks (``build/flow/place_timing.rpt``)::

    wns max -15.41
    Startpoint: u_egress/out_valid$_SDFF_PP0_
    Endpoint: eg_valid (output port clocked by clk)
         4    8.4  113.3  101.9  101.9 ^ u_egress/out_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         1   11.3   79.1   54.0  155.9 v rebuffer4286/Y (INVx2_ASAP7_75t_L)
         1   11.6   68.4   56.4  212.3 ^ rebuffer4287/Y (INVx3_ASAP7_75t_L)
         1    3.1   43.6   41.9  254.3 v _058350_/Y (NOR2x1_ASAP7_75t_SL)
                      -410.0  376.8   output external delay
                             -15.4   slack (VIOLATED)

Every other path met, the worst inside the block at +54.5 ps (the rotation
multiplier's partial products). The egress output path is a flop with four
loads, two repair inverters and the reset gate against 376.8 ps, which the
410 ps budget leaves at this clock. At 904 ps the same path had 90 ps more.
Fix, in the RTL (``3ee1fa7``): ``eg_valid`` comes from a register of its
own, ``port_valid``, loaded by the reset gate alone.

Placement 2
-----------

``make place`` on ``3ee1fa7``, the trial's placement. Synthesis gave 53,551
standard cells (8,672.0 um2, SLVT 15.0%).

=========================================================  ========  ====================
path at SS, ideal clocks                                   slack ps  class
=========================================================  ========  ====================
``u_clock/reset_n`` to ``s_axis_tready``                   -19.6     reset to port
``u_clock/reset_n`` to ``u_control/count_skips[31]``       -3.1      reset into a counter
stage 5 multiplier partial products to ``sum_imag[28]``    -2.9      transform adder
next paths                                                 +4.0 on   mixed
=========================================================  ========  ====================

TNS is -25.6 ps, and the worst hold with ideal clocks is +7.9 ps. The three
misses have these causes:

* The core reset is one register in the west block, and the placement's
  repair drives its 16,000 loads through a tree of buffers, so it reaches
  the ingress port's gate 350 ps after the clock. The gate and the output
  buffer then take 96 ps against 426.8 ps.
* Synthesis put the reset at the head of the 32-bit skip counter's carry
  chain, so the chain starts after the same buffer tree.
* The multiplier's partial-product adder takes most of a cycle at this clock.

Release 2.1's placement at 904 ps had its worst paths in the same kinds of
logic: +7.3 ps from the ingress to the list address, +52.8 ps into a 32-bit
event counter and +52.9 ps into a multiplier's partial products. The
placement repair at this stage only buffers and sizes. The tree stage's
timing repair works on all three, so we ran it before deciding on RTL
changes.

After the tree and global routing
---------------------------------

``make grt`` on the same placement. The flow's report after global routing,
with propagated clocks at both corners (``build/flow/grt_timing.rpt``)::

    summary slow max worst 63.1 tns 0.0 failing 0 at u_rotate/u_multiplier/partial_imag_sine_high[18]$_DFF_P_/D
    summary slow min worst 12.7 tns 0.0 failing 0 at u_egress/underruns[6]$_SDFF_PP0_/SI
    summary fast max worst 182.4 tns 0.0 failing 0 at u_control/strobe$_SDFF_PP0_/D
    summary fast min worst 8.0 tns 0.0 failing 0 at u_ifft/stage[5].flops.u_line/line[990]$_DFF_P_/D

Global routing ended with no overflow. Its tightest spot is 88% of what
detailed routing can fill, at (36.5, 123.1) um, against 95% in release
2.1.

=======================================  ============  ============
after the tree and global routing        release 2.1   release 3.0
=======================================  ============  ============
clock                                    904 ps        813.8 ps
setup at SS (worst)                      +53.6 ps      +63.1 ps
hold at SS / FF                          +13.4 / +8.0  +12.7 / +8.0
placed cells less taps and memories      58,705        60,187
SLVT share                               8.4%          12.9%
global-route wire length                 476,419 um    477,406 um
half-perimeter wire length               367,355 um    370,966 um
middle zone density (165.5 to 236.8 um)  35.7%         38.0%
overflow                                 0             0
=======================================  ============  ============

The repairs aim 30 ps past zero setup slack, and they reach it by global
routing with 33 ps to spare. The three placement misses are gone: none of
their ends is among the eight worst paths after the tree, which are the
multipliers' partial products, the stage 5 rotator and ``eg_valid``
(+63.1 to +71.9 ps). The grade costs 1,482 placed cells more than release
2.1 at the same stage, and 2,848 more SLVT cells.

Decision: no new pipeline register. The transform's latency in pushes, the
good ranges of ``RELEASE`` and the cases stay as the specification gives
them. The one RTL change of the trial is the egress port register, which
adds no cycle.

A route of placement 2, and placement 3
---------------------------------------

Beyond the trial, we routed placement 2 to the hand-off views (``make
views``, 4.5 minutes to the ECO) and ran the sign-off command's ``slack``,
``clocks`` and ``electrical`` checks on it. Slack and clocks passed, at
+73.7 ps of setup and +7.3 ps of hold in the worst mode and corner, and
electrical failed::

    FAIL  electrical   12 of 13 items passed, 289 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: eg_valid

On the same route ``make skew`` read 78.8, 63.4 and 57.5 ps with the memory
clock pins at SS, TT and FF, within the 80 ps limit by 1.2 ps at SS, and the
enable slack was +133.6 ps (``u_egress``).

The placement's repair had rebuffered the output buffer of ``eg_valid`` into
two inverters, and the tree stage's remapping folded them into the reset
gate, an AND2 that drove the pin. Fix, in the flow (``1be6c16``): after the
placement's repair every functional output whose driver is not a buffer
gets one beside its pin (five outputs), and every output buffer is held
(78). The scan outputs are left out, because their chains are ordered again
after the tree, and the first try, which held them too, stopped the tree
stage on ``scan_out_buffer_0`` (ODB-0370).

Placement 3, of ``1be6c16``, is the trial's placement. It reads as
placement 2 (-19.8, -2.8 and -2.2 ps on the same three paths, TNS -24.8 ps,
global placement overflow 0.099). After the tree and global routing it
meets at +56.6 ps of setup at SS and +7.7 ps of hold at FF, with no
overflow, 59,214 cells less taps and memories, SLVT 13.1% and 477,233 um of
global-route wire. The route of placement 3, read by the sign-off command
(``--only slack,clocks,electrical,rebuilt``):

=============================================  ======================================
figure, route of placement 3                   value
=============================================  ======================================
setup at SS / TT / FF, func                    +69.9 / +139.8 / +175.4 ps
setup at SS / TT / FF, shift                   +2,107 / +2,219 / +2,278 ps
hold at SS / TT / FF, both modes               +16.3 / +12.3 / +6.6 ps
ends under 8 ps of hold at FF                  5, from 6.6 to 7.5 ps
skew with memory clock pins, SS / TT / FF      61.6 / 47.9 / 43.8 ps (``make skew``)
enable slack, worst unit                       +160.3 ps (``u_egress``)
skew over registers, port skew, clock slew     32.6 ps, 15.9 ps, 39.2 ps (``clocks`` 13 of 13)
electrical                                     13 of 13 passed
abstract and pin table against release 2.1     2 of 2 passed (``rebuilt``)
router violations                              0
hand-off Liberty against the port budgets      every group met at SS, TT and FF
hand-off constraints against sign-off's        every end and port timed alike
=============================================  ======================================

Hold at FF after the ECO is 8.1 ps by the flow's own reading and 6.6 ps by
the sign-off command's, below the grade's goal of 8 ps (G1). The ECO's list
of ends that sign-off reads low (``flow/eco_hold_ends.txt``) is still the
one written from release 2.1's sign-off, so it names none of these five.
Writing it again from the grade's sign-off is closure's first step.

Known risks at placement
------------------------

On placement 3, at SS with ideal clocks and 5% OCV.

Enable slack from the flags (``make enable-slack`` on the placed DEF)::

    u_egress       21     117.2     36     326.1      2     372.4      117.2  u_egress/u_fifo/head_tag[0]$_SDFFE_PP0P_/D
    u_enable        5     312.4      0         -      0         -      312.4  u_enable/almost_full_ifft_flops$_SDFF_PP0_/D
    u_grid          8     268.0     10     276.6      2     376.6      268.0  u_grid/queue_count[1]$_SDFFE_PP0P_/D
    u_ifft         10     328.8     27     328.1      6     320.1      320.1  u_ifft/u_delay11/u_macro/ce_in
    u_rotate        0         -      3     565.5      0         -      565.5  u_rotate/u_gate_control/u_cell/ENA

The worst, +117.2 ps in the egress, has no clock tree yet. The plan expected
about +79 ps once the clock gates' earlier arrival is counted. On the route
of placement 3, with the tree and extracted wires, the worst is +160.3 ps
(``u_egress``), then +208.5 ps (``u_grid``), +215.1 ps (``u_ifft``), +317.8
ps (``u_enable``) and +392.8 ps (``u_rotate``).

Port paths against their budgets (``make port-budgets``)::

    group          dir   slack ps     paths  worst path
    ingress        in       328.2       144  s_axis_tvalid -> u_ingress/port_valid$_SDFF_PP0_/D
    ingress        out      -19.7         1  u_clock/reset_n$_DFF_P_/QN -> s_axis_tready
    egress         in       250.6         4  eg_ready -> u_egress/skid_select$_SDFF_PP0_/D
    egress         out      133.8        35  u_egress/port_valid$_SDFF_PP0_/QN -> eg_valid
    strobe         in       214.4        10  sym_strobe -> u_control/strobe$_SDFF_PP0_/D
    axi4-lite      in       532.8        50  s_axil_awvalid -> u_regs/write_address[5]$_DFFE_PP_/D
    axi4-lite      out      510.8        37  u_clock/cfg_reset_n$_DFF_P_/QN -> s_axil_arready
    reset          in       127.9         1  rst_n -> u_clock/reset_n$_DFF_P_/D
    phase          out      225.2         1  u_clock/cfg_phase$_DFF_P_/QN -> cfg_phase

Every group but the ingress outputs keeps over 100 ps. The ingress output is
the reset path above, which the tree stage closes. The ``rst_n`` input and
the ``cfg_phase`` output are timed against the chip's 452 ps.

Density by 20 um column (``make place-zones``) differs from release 2.1's
placement by at most 6 points in any column. The columns of the middle zone
and above the stage 7 to 10 memories, where the repairs add their cells,
gain up to 5.7 points (222 to 242 um: 45.7% against 40.0%), and columns at
82 to 102 um and 322 to 362 um lose 3 to 6. The full-height middle zone
reads 37.3% on placement 3 (37.2% on placement 2, and 38.0% there after the
tree's repairs, against 35.7% for release 2.1). The north-east corner above
the stage 10 and 11 memories stays as empty as in release 2.1. The
placement picture (``doc/layout_1229_place.png``) and the congestion
estimate (``doc/congestion_1229_place.png``) show no hot spot outside the
macros' own pin edges.

Checks
------

On placements 2 and 3: ``make check-place`` and ``make check-floorplan``
pass (utilization 54.9% with the spares, 16,274 scan flops in 16 chains),
``make equiv`` proves the placed netlist equal to the RTL (EQUIVALENT, exit
0), and ``signoff run signoff/dlc_1229.toml --early`` on the placed DEF
gives SIGNOFF PARTIAL with lock, placement, sdc (20 of 20), constrained and
exceptions passed. The early check reads no slack, so the paths above are
the flow's own.

Not run in the trial: IR drop, power, DRC, LVS, antennas, gate-level
simulation, the faults, the record and the rest of the whole sign-off. The
route of placement 3 was made to read the risks after the tree, and it is
not a closure run.
