Bump rows and pads over the stage 7 memory
==========================================

The recorded whole run failed static drop at 5.31% (VDD) and 4.77% (VSS),
both at ``u_ifft/u_delay7/u_macro`` (242.8, 37.7 um), with one feed point a
bump at the bump's centre on rows y = 14, 64 and 114 um. These trials reuse
the check's own solver session (``ir/VDD.tcl`` and ``ir/VSS.tcl`` of a
``--only power,ir`` run on the layout of ``31d2b92``) with other source lists,
so the power is that of the same workload. Nothing else of the layout changed.

Pads along the strap
--------------------

The first trial kept the sites and fed each bump's strap at nine points every
2 um over a 16 um pad (``--only power,ir``)::

    fail drop/VDD: 3.3396 % (at most 3), 23.4 mV at u_ifft/u_delay7/u_macro (242.848, 37.68)
    fail drop/VSS: 3.2161 % (at most 3), 22.5 mV at u_ifft/u_delay7/u_macro (242.848, 37.68)

One point at the bump's centre lies up to 8 um along the strap from the
nearest node where an M8 strap of the same rail crosses it. At about 4.5 mA a
bump that stretch of 1.6 um M9 costs about 1% by itself. The pad reaches the
node.

Rows
----

Every standard cell stays under 1.8%; the drop beyond that is the path into
the narrow stage 7 and 8 memories. So the rows were moved to put bumps over
them. Solver session alone, 16 um pads, columns every 50 um:

=====  ===========  ===========  ===========  =================  =====  =====
trial  VDD columns  VDD rows     VSS columns  VSS rows           VDD    VSS
=====  ===========  ===========  ===========  =================  =====  =====
sites  25 + 50k     14, 64, 114  50 + 50k     14, 64, 114        3.34%  3.22%
A      42.8 + 50k   37.7, 87.7   17.8 + 50k   12.7, 62.7, 112.7  2.81%  3.06%
B      42.8 + 50k   37.7, 87.7   17.8 + 50k   37.7, 87.7         2.81%  3.85%
C      42.8 + 50k   14, 64, 114  17.8 + 50k   14, 64, 114        3.03%  3.46%
D      42.8 + 50k   37.7, 87.7   42.8 + 50k   12.7, 62.7, 112.7  2.81%  2.76%
=====  ===========  ===========  ===========  =================  =====  =====

D puts a VDD bump over the stage 7 memory and a VSS bump over the stage 8
memory below it. Each rail's bumps stay 50 um apart in both directions. With
16 um pads two of its columns had no strap of their rail within the pad, so
the handed-over sites take 20 um pads and columns from x = 43 um, where every
bump has its strap within 10 um of its centre
(``scripts/power_sources.py``, integration notes).

Not run
-------

The trials ran on the layout before the outline grew for the 32-entry FIFO;
the whole run on the new layout gives the figure that counts. The memories'
power is the specification's assumption, so every figure is an estimate.
