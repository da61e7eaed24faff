First whole sign-off run
========================

The first whole run of the sign-off command, in both modes at SS, TT and FF,
on the layout of ``first-route`` (RTL ``ed87066e349b``, netlist
``build/synth/dlc.v`` of 59,617 cells). The DEF, GDS and netlist were copies
taken from ``build/flow`` before the run, so that the flow could go on. The
power was fed at 21 points a rail, one on the nearest M9 strap of each bump
site of the integration notes. The run took 47 minutes with six cores
(``build/signoff/whole1``).

Verdict: ``SIGNOFF FAIL``, 26 checks passed, three failed.

==============  ======================================================================
check           result
==============  ======================================================================
structure       fail: four constant outputs (``bresp``, ``rresp``, always OKAY) and
                19 unread inputs (address bits 1:0, unused data bits, ``tkeep[2:0]``)
                were not listed
ir              fail: 5.31% on VDD (37.2 mV) and 4.77% on VSS, both at
                ``u_ifft/u_delay7/u_macro`` (242.8, 37.7 um), against 3%
record          error: ``runs/signoff.csv`` had no row yet
slack           pass: setup +64.9 / +206.8 / +252.2 ps (SS, TT, FF), hold +25.5 /
                +14.1 / +7.7 ps, both modes
clocks          pass: register skew 31.5 ps, clock slew 39.9 ps, port skew 14.0 ps
gatesim, rtl,   pass
equiv, bench
drc, lvs        pass, no marker outside the 13 rules that stock blocks break
                (60,142 markers there, not judged)
power           pass: 66.0 mW, of which 54.1 mW in the memories at their assumed
                power, 3.2 mW in the clock
coverage        pass: 99.8% of lines, 99.9% of branches
mutants         pass: 27 of 30, 16 of 20 in control logic
==============  ======================================================================

Drop map
--------

The worst drop per 25 um square (VDD, mV) shows that the excess is local to
the south-east, where the delay memories of stages 7 to 11, the prefix
buffer and the transform's memory stages lie::

    row 100-125 um   7.0  7.3   -   10.6 11.5  9.3  9.2  6.4  6.3  7.1  9.3 11.5 11.4  9.1  9.2
    row  75-100 um   7.0  8.5  8.2  9.4  9.5 11.3 11.2  8.9  9.5 12.3 14.8 16.5 16.3 14.8 13.6
    row  50- 75 um   6.9  7.8   -   10.9 10.3 11.8 11.7 17.7 17.1 23.0 23.0   -    -   19.8 19.8
    row  25- 50 um   7.7  8.0  7.5  9.4  9.5 11.3 11.9 14.8 20.7 37.2 26.3 22.6 22.0 21.9 24.1
    row   0- 25 um   6.6  7.2  6.6  7.5  8.8 10.6 12.2 16.3 23.0 33.4 29.5   -    -   25.7 25.4

Most of the block's power is the memories' assumed power, so the drop
follows them. Fed along every M9 strap, the grid still drops 2.2% at the
stage 7 memory (``power-feed.rst``), so most of it is the grid's own path
into that narrow memory.

Fixes
-----

* The constant outputs and unread inputs are by design; each is listed under
  ``[[allow]]`` in ``signoff/dlc.toml`` with its reason.
* The grid over the narrow delay memories must be strengthened, which needs
  the floorplan and everything after it run again.
* ``runs/signoff.csv`` is written by a run with ``--record``.

Not checked
-----------

Only 99 of the die's 494 DRC windows were run, as the command does for a die
of this size. Every figure through the memories rests on their typical-only
models and their assumed power, so timing, power and drop are estimates.
