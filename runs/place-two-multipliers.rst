Placement with two twiddle multipliers
======================================

The whole-design synthesis at each setting (``twiddle-settings.rst``) put two
multipliers nearest the planned cell count, so the default became two. This
run places commit ``649b13f`` (the same RTL as ``f549579``) with the flow as
committed.

Results
-------

==============================  =====================================
figure                          value
==============================  =====================================
cells after synthesis           59,627 (14,941 registers)
synthesized area                23,742 um2, of which 15,278 memories
placed standard cells           62,268 (68,045 instances with 5,767
                                taps and end caps and 10 memories)
placed area                     25,459 um2
utilization                     55.2% (cells and memories over core)
SLVT                            4,287 cells (6.9% of standard cells)
global placement overflow       0.099
WNS / TNS (setup, SS)           +45.0 ps / 0
worst hold (SS, ideal clocks)   +7.9 ps
==============================  =====================================

The synthesized count is 2,018 cells above the sweep's 57,609 for the same
setting. The only RTL difference is one gate on ``eg_valid``, so most of the
difference is synthesis finding another solution for the same logic; the
registers are the same 14,941. The worst setup path starts at the first
partial products of the stage 10 general multiplier
(``u_ifft/stage[9].general.u_twiddle/u_multiplier``), as in the first
placement.

Checks
------

``make check-place``, ``make check-floorplan``, ``make four-state`` and
``make early`` passed on this placement. The early sign-off check timed
62,756 ends in both modes with four exceptions and no excepted end.

Not run
-------

Clock tree, hold at FF, routing and extraction. The memories have a typical
view only, so figures through them are estimates.
