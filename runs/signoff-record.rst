Recorded whole sign-off run
===========================

The second whole run of the sign-off command, on the layout that the flow of
commit ``31d2b92`` builds (run ``layout-hold-cells``: delay cells allowed
from the clock tree on, ECO stage with nothing to mend), in both modes at SS,
TT and FF, with ``--record``. The DEF, GDS and netlist were copies of
``build/views/dlc.def``, the ECO variant's GDS and ``build/synth/dlc.v``. It
took 44 minutes on eight cores (``build/signoff/whole2``) and wrote
``runs/signoff.csv``.

Verdict: ``SIGNOFF FAIL``, 27 checks passed, IR drop failed. The open-items
file was written while the run was going, so the run did not read it; with
it the verdict is open on IR drop alone.

=============  ====================================================================
check          result
=============  ====================================================================
slack          setup +65.0 / +208.8 / +253.5 ps (SS, TT, FF), hold +23.1 / +14.1 /
               +7.7 ps, shift setup +2.13 ns at SS
clocks         register skew 33.5 ps, port skew 15.2 ps, clock slew 39.9 ps at TT
structure      pass with the listed constant outputs and unread inputs
ir             fail: 5.31% on VDD (37.2 mV) and 4.77% on VSS (33.4 mV), both at
               ``u_ifft/u_delay7/u_macro``
power          66.0 mW, of which 54.1 mW the memories' assumed power
drc, lvs       pass; 60,029 markers in the 13 rules that stock blocks break, not
               judged; 99 of 494 windows checked
gatesim, rtl,  pass
equiv
coverage       99.8% of lines, 99.9% of branches
mutants        27 of 30, 16 of 20 in control logic
=============  ====================================================================

Before and after
----------------

=======================  ======================  ======================
figure                   first run (first-route)  this run
=======================  ======================  ======================
setup at SS (ps)         +64.9                   +65.0
hold at FF (ps)          +7.7                    +7.7
register skew (ps)       31.5                    33.5
placed cells             66,610                  66,653
IR drop VDD              5.31%                   5.31%
structure                fail (not listed)       pass
=======================  ======================  ======================

The layout change between the runs (delay cells for hold) moved no main
figure by more than 0.1 ps or 0.1%. IR drop stays the open item; the
diagnosis and the fix it needs are in ``first-signoff.rst`` and
``power-feed.rst``.

Not checked
-----------

Only 99 of the 494 DRC windows, as the command draws them for this die. The
memories have typical-only models and an assumed power, so timing, power and
drop are estimates.
