First routed layout
===================

The first runs of the stages after placement, from the clock tree of
``cts-memory-taps`` to the GDS and the hand-off views. The RTL is that of
``b01a856`` (``sha256sum rtl/*.v | sha256sum`` gives ``ed87066e349b``), and
the placement is that of ``first-place-ports``.

Global route
------------

The global route used 10.7% of the routing resources on M2 to M7 (M3 and M4
the most, at 15% and 14%). Its first pass overflowed on 4,034 gcell edges;
one round of rerouting cleared them, and no later incremental route brought
overflow back. The most crowded spot is at (50.2, 119.7) um, at the pin edge
of the staging memory near the north edge, at 94% of what the detailed
router can fill.

On the global routes setup had +57.5 ps at SS and hold +10.0 ps at FF, so
detailed routing was started. The repair at this stage added 292 ends' worth
of hold padding (1,436 buffers), because the routed estimate reads hold
worse than the placement estimate of the tree stage. Detailed routing ended
with no violation.

Sign-off check
--------------

``signoff run --only slack,electrical,clocks`` on the final DEF and GDS
(``build/signoff/pd-final``) passed all three checks:

=============================  ========  ========  ========
figure                         SS        TT        FF
=============================  ========  ========  ========
setup slack, ``func`` (ps)     +64.9     +206.8    +252.2
hold slack, ``func`` (ps)      +25.5     +14.1     +7.7
setup slack, ``shift`` (ns)    +2.13     +2.24     +2.29
mean clock arrival (ps)        291.8     217.3     175.6
``clk_cfg`` arrival (ps)       292.7     219.3     178.0
=============================  ========  ========  ========

* Register skew is 31.5 ps at most over the corners, against the
  specification's 80 ps, and the port registers lie within 14.0 ps of the
  mean arrival (limit 45.2 ps).
* The worst clock slew at a register is 39.9 ps at TT (limit 60 ps).
* No slew, capacitance or fanout limit is broken.
* The worst setup path runs from the stage 3 butterfly
  (``u_ifft/stage[3].u_stage/result[8]``) into the constant rotator of
  stage 4. The worst hold end at FF is a scan input in the stage 6 delay
  line (``line[80]`` to ``line[1968]``).

Our own report on the same extraction (``build/flow/final_timing.rpt``)
reads setup 4.8 ps worse at SS and hold within 0.2 ps at FF.

Delay cells at global route
---------------------------

The stock global-route stage sets the kit's list of barred cells again, so
its hold repair used plain buffers only. From the tree on, the stages now
get a list of barred cells without the four delay cells, and we ran the
layout again. The repair then used ``HB1xp67`` cells, and the cell area fell
slightly:

=============================  ===================  =====================
figure                         buffers at global    delay cells at global
                               route                route
=============================  ===================  =====================
hold cells at global route     1,436                1,480
design area (um2)              25,851               25,828
setup slack at SS (ps)         +64.9                +65.0
hold slack at SS / FF (ps)     +25.5 / +7.7         +23.1 / +7.7
register skew (ps)             31.5                 33.5
port registers off the mean    14.0                 15.2
(ps)
=============================  ===================  =====================

The second layout (``build/signoff/pd-final2``, all three checks passed) is
the one that the stages now make. The cells differ little in count, but a
delay cell is smaller than the buffers that it replaces. The slack figures
are sign-off's.

ECO
---

Nothing failed on the extracted wires, so the ECO stage copied the final
database unchanged. To prove its repair path we ran it once on the second
layout with a hold floor of 8 ps. Two ends at FF lay under it (worst
+7.5 ps), two hold cells were added, four nets were routed again with no
violation, and the worst hold at FF rose to +8.1 ps (the next end) with
setup unchanged. That trial was not kept, because the margin that flat
timing at the top costs (4 to 6 ps) is already there.

A first version of the stage repaired hold as the tree stage does, aiming
2 ps past the floor. The repair then also padded ends that met that aim
narrowly: the 73 ends under 10 ps took 2,179 cells, and 4,340 nets had to
be routed again. The stage now repairs only the ends that miss.

Run time
--------

On 8 cores, the clock tree stage took 31 s, global route 16 s, detailed
route 15 s, fill, final report and GDS merge 30 s, and the views about a
minute. The sign-off check took 15 minutes, most of it in the clock check.

Not checked
-----------

The whole sign-off (DRC, LVS, power and IR drop, equivalence of the routed
netlist) was not run here. All figures that pass through the memories rest
on their typical-only models and are estimates.
