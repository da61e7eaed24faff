Own checks of the layout
========================

These are the first runs of the checks that the sign-off command does not
make: the scan shift through all 16 chains, the Vt mix and utilization, the
clock skew at every corner and the datapath enable's slack from its flag
registers. Each is a make target (``scan-shift``, ``check-cells``, ``skew``,
``enable-slack``), reads the last stage that the flow has written, prints its
table and exits non-zero on a miss. Each was also run once on a bad input to
see it fail.

Layouts
-------

The RTL is that of ``649b13f``. The floorplan and placement are the
committed flow's, and the clock tree, routing and final stages are the
working tree's, not yet committed. The flow rewrote every stage during the
runs with the same content, so the hashes below hold for every figure here.

=================  ====================  ========================================
stage              sha256 (first 16)     read by
=================  ====================  ========================================
``floorplan.def``  ``ae18dcfced00d55b``  check-cells (starting utilization)
``place.def``      ``498c8fb63589e060``  enable-slack, skew (no tree)
``grt.def``        ``a5d0314eed03dd8f``  skew, enable-slack, check-cells
``route.def``      ``74894d860ca11a8e``  skew, enable-slack
``final.def``      ``74894d860ca11a8e``  the three DEF checks (same as route)
``5_1_grt.odb``    ``7528982a1c534d76``  scan-shift
``5_route.odb``    ``725cdd997da805b9``  scan-shift
``6_final.odb``    ``a86e0347cca5b146``  scan-shift
=================  ====================  ========================================

Scan shift
----------

The netlist that the router writes from the stage database is simulated in
four states with cell models made from the Liberty functions at SS and the project's own
models of the clock gate and the memories. With ``scan_en`` and
``test_mode`` high and a 5 ns clock, each chain is fed its own pseudo-random
stream for twice the longest chain plus 64 cycles, and every bit that leaves
``scan_out`` after the chain's length is compared. Chain lengths follow from
the flop count in the way the stitching cuts the chains, and a chain of odd
length gives the complement of its input.

On the final database (14,941 flops), as on the global-route and routed ones:

==========  =====  ========  ============  =====
chains      flops  inverted  bits checked  wrong
==========  =====  ========  ============  =====
0, 5, 10    933    yes       999           0
the others  934    no        998           0
==========  =====  ========  ============  =====

``SCAN PASS: 16 chains``. A run takes about 4 s including the netlist export.

Bad input: ``make scan-shift-broken`` copies the final netlist and moves
the scan input of ``u_grid/capture_word0[210]`` from its neighbour's output
to the neighbour's own scan input, so ``u_grid/capture_word0[218]`` drops
out of chain 9. The run failed as it should::

    9    934        no   998    517  FAIL, 933 flops inverted
    SCAN FAIL: 1 of 16 chains

The target passes only when the shift run fails.

Cells and utilization
---------------------

Cells are the standard cells without taps, fill and decaps. Utilization is
cells and memories over the core, as the floorplan notes size the core. The
starting figure is judged on the floorplan against 54% within one point.
Later stages add buffers, so their utilization is reported only.

==========================  ============  ============
figure                      floorplan     final
==========================  ============  ============
standard cells              59,877        66,610
LVT                         55,400        62,408
RVT (clock gates)           29            29
SLVT                        4,448 (7.4%)  4,173 (6.3%)
cell area                   9,821 um2     10,404 um2
utilization                 54.8%         56.1%
==========================  ============  ============

Both pass the specification's SLVT limit of 25%, and the starting
utilization is within a point of 54%.

Bad input: ``make check-cells SLVT_LIMIT=5`` failed at both stages
(``FAIL SLVT is 7.4% of cells, the limit is 5.0%``), and
``UTIL_TARGET=50`` failed on the floorplan (``FAIL utilization 54.8% is not
within 1.0 points of 50.0%``).

Clock skew
----------

Each corner runs in an OpenROAD session of its own with propagated clocks.
The sinks are every flop and memory clock pin reached from ``clk`` (14,941
flops and 11 memory pins, all of them), and a sink's arrival is its latest
rising edge with the derates set to one. Skew is the latest arrival less the
earliest, over all sinks and by group.

=====================  ======  ======  ======  =====================
layout                 SS      TT      FF      parasitics
=====================  ======  ======  ======  =====================
placed, no tree        0       0       0       ideal clocks
global route, all      156.4   135.9   124.1   estimated
global route, flops    86.9    89.5    88.9    estimated
final, all             96.4    77.9    67.5    extracted
final, flops           31.7    28.6    27.2    extracted
final, memories        28.6    28.8    28.1    extracted
final, all             94.2    75.7    65.4    the flow's final SPEF
final, flops           30.8    28.3    26.4    the flow's final SPEF
=====================  ======  ======  ======  =====================

Figures in ps. On the placed design the check reports zero, says that the
tree is not built and fails, since it cannot judge skew there.

The final layout misses the specification's 80 ps at SS by 16 ps. The flops
spread by 32 ps at most, and so do the memories, but the memories are
clocked about 65 ps ahead of the earliest flop (at SS, ``u_ifft/u_delay9``
at 218.1 ps against ``u_ifft/u_delay10/hold_data[100]`` at 282.9 ps). That
is the memory clock setting of the clock tree stage, which feeds each memory
clock pin from four levels above the leaf of its nearest flop to take the
hold repair off the memory inputs. The clock tree record counts only the
flops for skew, while this check counts the memory clock pins too. Which of
the two the limit covers is open:

* With the flops alone the final layout passes at every corner (31.7 ps at
  SS).
* With the memories, they must move at least 17 ps toward the flops at SS,
  which gives back part of the hold repair at their inputs.

The estimate from placement reads the flops' spread about three times wider
than extraction. We have not looked into the cause. Note that the clock tree
stage estimates clock wires on M5, while this check takes the platform's
clock wire values.

Bad input: the final layout itself missed at SS. The pass path was seen
with the bar raised in a trial run (``SKEW_LIMIT=160`` on the global route,
all three corners ``ok``), which is no figure of the design.

Enable slack
------------

Setup slack at SS with the functional constraints and 5% derates, from the
15 flag registers under ``u_enable`` to every register data pin, clock gate
enable and memory enable that they reach (1,386 ends, scan inputs left out).
Slack in ps.

On the placed design (ideal clocks, parasitics from placement):

==========  =========  ===========  ==============  ======
unit        registers  clock gates  memory enables  worst
==========  =========  ===========  ==============  ======
u_egress    239.5      680.9        407.2           239.5
u_enable    332.9      none         none            332.9
u_grid      276.0      303.1        444.4           276.0
u_ifft      253.5      485.9        408.4           253.5
u_rotate    none       654.7        none            654.7
==========  =========  ===========  ==============  ======

On the final layout (propagated clocks, extracted parasitics):

==========  =========  ===========  ==============  ======
unit        registers  clock gates  memory enables  worst
==========  =========  ===========  ==============  ======
u_egress    209.0      483.1        382.8           209.0
u_enable    301.5      none         none            301.5
u_grid      240.3      212.1        491.4           212.1
u_ifft      222.4      331.1        342.6           222.4
u_rotate    none       500.6        none            500.6
==========  =========  ===========  ==============  ======

The flags reach 298, 448, 586 and 5 registers of u_egress, u_grid, u_ifft
and u_enable, and 1, 7, 13 and 3 clock gates of u_egress, u_grid, u_ifft
and u_rotate. In u_rotate they reach only the three clock gates. The worst
end on the final layout is the clock gate ``u_grid/u_gate_tail``.

Bad input: a copy of the functional constraints with ``clk`` at 600 ps,
given as ``ENABLE_SDC``, on the global-route layout. Four units failed::

    FAIL u_egress misses by 84.2 ps at u_egress/u_fifo/slot[2].data[20]$_DFFE_PP_/D
    FAIL u_grid misses by 157.9 ps at u_grid/u_gate_tail/u_cell/ENA
    FAIL u_ifft misses by 105.7 ps at u_ifft/u_delay9/hold_data[9]$_DFFE_PP_/D
    enable slack: 4 failures

Not checked
-----------

* The memories have a typical view only, so every figure through a memory
  (its clock pin arrival and its enables' slack) is an estimate.
* The extraction is OpenROAD's with the platform's rules, not the sign-off
  command's. The flow's own SPEF of the final stage (``CHECK_SPEF``) gave
  skew within 2.2 ps of it at every corner. Enable slack was not run on
  that SPEF.
* Chain lengths are derived from the stitching rule, not traced. A change of
  the stitching needs the bench's expectation changed with it.
* The shift run is zero-delay. Hold on the shift paths is the timing
  check's, not this one's.
