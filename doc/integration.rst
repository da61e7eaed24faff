Integration notes
=================

``dlc`` is a flat hard macro for the strip between the fronthaul packet engine
(north) and the CPRI framers (south). These notes give what the chip needs to
place, feed, clock and time it. Ports and registers are in the interface
description (``doc/interface.rst``).

Outline and pins
----------------

=====================  ==============================================
item                   value
=====================  ==============================================
die                    374.49 x 127.98 um
core                   370.39 x 123.66 um, at (2.052, 2.160)
north edge             ``s_axis_*`` over the west third
south edge             ``eg_*`` at the east end
west edge              ``clk``, ``rst_n``, ``cfg_phase``, ``sym_*``,
                       ``s_axil_*``, ``scan_*``
signal layers          M1 to M7; pins on the edge layers of the flow
supply layers          M8 and M9 mesh, M5 to M7 straps, M1 and M2 rails
=====================  ==============================================

Power
-----

The block has no supply pins of its own on the edges. The chip's bumps feed
its M9 mesh from above. Each rail's bumps are 50 um apart in both
directions, in shared columns, with the VSS rows 25 um from the VDD rows:

========  =====================================  ==================
rail      bump sites, x (um)                     y (um)
========  =====================================  ==================
VDD       51.5 + 50k, k = 0 to 6                 37.7, 87.7
VSS       51.5 + 50k, k = 0 to 6                 12.7, 62.7, 112.7
========  =====================================  ==================

The columns and rows put a VDD bump over the stage 7 delay memory and a VSS
bump over the stage 8 memory below it, since the drop of both rails peaks
there. Each bump's pad is taken as 20 um across and must land on the M9 strap of its rail nearest the
bump centre, which lies at most 5.4 um from it. The sign-off's drop analysis
feeds that strap at points every 2 um along the pad's length (``[power]`` in
``signoff/dlc.toml``, written by ``scripts/power_sources.py``). The
specification's limit is 3% static drop per rail for the chip's whole path
from bump to cell. The chip's own grid from the bumps down to M9 takes its
share on top of what this block reports, so the block must be closed with the
share that the chip assigns to it.

Clocks and resets
-----------------

* ``clk`` is the only clock input, 904 ps. ``clk_cfg`` is made inside from a
  clock gate opened every second cycle; the AXI4-Lite master must run on
  ``clk_cfg``, which it can rebuild from ``clk`` and ``cfg_phase``.
* Port budgets count from the mean clock arrival at the block's registers.
  The chip's clock tree must deliver ``clk`` at the pin early enough for the
  block's insertion delay, which the timing views give.
* Both resets are synchronous and active low. ``rst_n`` is timed on ``clk``,
  ``s_axil_aresetn`` on ``clk_cfg``.

Scan
----

16 chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at 200 MHz with
``scan_en`` and ``test_mode`` high. Every flop is a scan flop with an inverted
output, so a chain inverts the data an odd or even number of times according
to its length; the scan shift check (``make scan-shift``) gives each chain's
length and polarity.

Release delay
-------------

``RELEASE`` sets the block's latency from the closing strobe to the symbol's
first output sample. Its reset value (28,000 cycles) suits 2048 points,
Ncp = 144 and a framer taking a sample every nine cycles. Other symbol sizes,
prefixes and framer rates need their own value; the specification's
throughput section gives the rule.
