Second reading of the plan: RTL, layout and sign-off
====================================================

A second reading of the plan found three faults (R22 to R24 in the review
table): small transforms starved the framer, a long framer stall left every
later symbol late, and a lost strobe turned the upconversion phase for good.
This record covers the RTL changes after the freeze, the two layouts they
needed and the sign-off runs on them.

RTL
---

========================  ===========================================================
unit                      change
========================  ===========================================================
``dlc_egress_fifo``       32 entries, almost full at 28 (was 8 and 4); head tag in a
                          register
``dlc_egress``            release count and symbol index, late tag on first samples,
                          drop of late and abandoned symbols at one entry a cycle,
                          cut of the current symbol at the next release, replay
                          cancel, ``UNDERRUNS`` counts drops and cuts
``dlc_control``           phase step times the symbol-number difference in three
                          registered stages; ``symbol_close`` four cycles after the
                          strobe
========================  ===========================================================

The RTL hash went from ``ed87066e349b`` to ``b0686065e622``. Each change has a
test that fails on the frozen RTL: the new bench runs ``framer_stall``,
``sustained_512`` and ``sustained_256``, the ``holdoff`` run (its first symbol
is now dropped), the ``ordering`` run with the new model's data, the control
unit bench (2,557 errors on the old control unit) and the egress unit bench.
Synthesis went from 59,617 to 64,107 cells (sign-off ``size``).

Layouts
-------

The first layout of the new RTL kept the old outline and routed clean, but
the floorplan stood at 56.5% against the starting utilization of 54%
(``make check-cells``). The core grew to 379.08 x 126.36 um.

The whole run on that layout with ``--record`` was open on IR drop alone::

    fail drop/VDD: 3.3547 % (at most 3), 23.5 mV at u_ifft/u_delay7/u_macro (251.542, 37.68)
    fail drop/VSS: 3.2646 % (at most 3), 22.9 mV at u_ifft/u_delay7/u_macro (251.542, 37.68)

Its hold at FF was +0.8 ps, at ``u_grid/u_grid1/u_macro/wd_in[107]``. The
memory clock pins now hang two tree levels up, so the memories are no longer
clocked 60 ps early, and the flow's hold margin of 10 ps left almost nothing
at sign-off.

The grown outline had moved the stage 7 memory 8.7 um east of the bump
column chosen for it (``bump-rows.rst``). Moving the columns alone made it
worse (3.52% and 3.47% in the check's solver session, the neighbouring
column then fed a farther strap). M8 and M9 carry no signals, so the mesh
went from 21.6 to 10.8 um pitch, the bump columns to x = 51.5 + 50k um, and
the flow's hold margin to 20 ps.

Results
-------

=============================  ===========================  ===========================
figure                         21.6 um mesh, margin 10 ps   10.8 um mesh, margin 20 ps
=============================  ===========================  ===========================
setup SS / TT / FF (ps)        +77.3 / +226.9 / +263.8      +74.9 / +213.3 / +255.3
hold SS / TT / FF (ps)         +14.0 / +12.5 / +0.8         +31.3 / +22.6 / +12.0
IR drop VDD / VSS              3.35% / 3.26%                2.53% / 2.42%
cell area (um2)                11,292                       11,928
skew with memory pins, SS      30.1 ps                      34.8 ps
power (mW)                     66.7                         66.5
verdict                        open on ir                   fail on the stale pending
                                                            row only
=============================  ===========================  ===========================

Both runs passed every other check: bench (twelve runs), coverage (99.8%
of lines, 99.9% of branches), mutants (27 of 30, 16 of 20), gate-level runs,
equivalence, crossings, DRC (no class beyond a stock block's), LVS, routing,
clocks and slack in both modes at SS, TT and FF. The own checks (scan shift
through 16 chains, four-state run, cell mix at 54.0% starting utilization,
skew, enable slack) passed on both layouts.

With the stale row removed, ``make signoff`` on ``4e4fb7d`` ran the sign-off
command and the own checks on the same views::

    PASS  ir           2 of 2 items passed, 1914 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not judged
---------------------

Timing and power through the memories rest on their typical-only models and
the specification's assumed memory power, so those figures are estimates.
``make signoff`` from a clean checkout of ``ef9a9df`` rebuilt every stage
from synthesis and gave ``SIGNOFF PASS`` (28 passed; ``lock`` not applicable,
since no lock folder stood beside the clone), with ``record`` matching
``runs/signoff.csv``, and the own checks passed. The hold figures are the
block's alone; a flat analysis at the top may read
a few ps less. The release model checks RELEASE ranges at 128 points and at
15 kHz spacing, which the bench does not run.
