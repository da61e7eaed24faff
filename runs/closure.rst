Closure of the long-prefix RTL
==============================

The RTL with hash ``286a4233e8d8`` (long-prefix release and phase advance,
``runs/long-prefix.rst``) was laid out with the flow of ``7f4bf49``: hold
margin 8 ps with 12 ps more at the memory inputs, ECO floor 8 ps
(``runs/hold-margin.rst``), and ``clk_cfg`` on its true edges. The outline
stayed at the frozen 383.184 x 130.68 um. The whole sign-off run with
``--record`` was made on the tree of ``bbf6802``.

Layout
------

One pass through the flow closed. The first layout of ``0161669c47f8``
(before the phase advance) had passed every check of a whole run as well,
but for the recorded figures of the RTL before it::

    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 11312, recorded as 11928 (within 239)
            fail synth_cells: 62068, recorded as 64107 (within 1.28e+03)

Both moved for the expected reason, 2,000 fewer synthesized cells and 10,000
fewer hold cells, and the run on the final RTL recorded new figures.

========================  ==============  ==============
figure                    ``4e4fb7d``     this run
========================  ==============  ==============
synthesized cells         64,107          62,563
placed cells              83,227          71,826
hold cells                about 15,900    5,045
utilization, routed       57.2%           55.9%
setup SS / TT / FF        +74.9 / +213.3  +69.2 / +190.6
                          / +255.3 ps     / +238.4 ps
hold SS / TT / FF, func   +31.3 / +22.6   +14.0 / +11.8
                          / +12.0 ps      / +7.4 ps
hold FF, shift            +12.0 ps        +5.2 ps
clock skew, registers     31.5 ps         39.4 ps
port skew                 14.3 ps         15.2 ps
IR drop VDD / VSS         2.53 / 2.42%    2.53 / 2.42%
power at TT               66.5 mW         67.1 mW
mutants                   27/30, 16/20    28/30, 20/20
========================  ==============  ==============

The worst hold in shift mode is on the AXI4-Lite inputs, whose least input
delay is 0 ps with every flop on ``clk``. The ECO mends func mode only, so
those ends keep what the flow left them.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 99 s
    PASS  clocks       13 of 13 items passed, 299 s
    PASS  drc          3 of 3 items passed, 464 s
            note: 74357 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 566 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 166 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``goals`` holds the outline: ``die_area_um2 | 50074 (at most 50100)``.
``rebuilt`` was not applicable in this run, since the committed views came
after it; ``--only faults,rebuilt`` then passed both (7 of 7 views equal,
5 of 5 faults caught).

The sign-off session's clocks, read with ``report_clock_properties`` after
the func constraints::

    Clock                   Period          Waveform
    ----------------------------------------------------
    clk                     904.00        0.00    452.00
    clk_cfg                1808.00        0.00    452.00 (generated)

Own checks
----------

=======================  ===============================================
check                    result
=======================  ===============================================
``make skew``            47.3 / 41.0 / 36.9 ps at SS / TT / FF with the
                         memory clock pins (80 ps)
``make check-cells``     53.9% at the floorplan, SLVT 7.5% there and
                         6.6% routed
``make enable-slack``    u_egress +196.9, u_enable +322.2, u_grid +197.0,
                         u_ifft +309.8, u_rotate +450.5 ps
``make scan-shift``      16 chains of 1,026 and 1,027 flops pass
``make four-state``      no unknown control output after reset
=======================  ===============================================

Not run
-------

Power at SS and FF comes from the sign-off command's power check run once
more with ``[power] corner`` set in a scratch copy of the configuration (see
the integration notes); the recorded run gives TT only. Every figure that
passes through a memory rests on its typical-only model and is an estimate.
