Power at SS and FF
==================

The sign-off power check judges TT. For the integration notes the same
check runs at SS and FF from committed configurations, which include the
block's own and set only ``[power] corner``:

=============================================  ========================================
configuration                                  layout
=============================================  ========================================
``signoff/dlc_power_ss.toml``, ``_ff``         release 2.1 (``signoff/dlc.toml``)
``signoff/dlc_metal_power_ss.toml``, ``_ff``   release 2.2 (``signoff/dlc_metal.toml``)
=============================================  ========================================

Each ran as ``signoff run CONFIG --only power --out build/signoff/NAME`` at
low priority beside a whole sign-off run, on the workload run (2048 points,
30 kHz, 602.7 us). Release 2.1's ran on the views of ``b5c3b09``, release
2.2's on those that ``make revision`` wrote with ``eco/metal1.change`` as
committed. TT is the recorded run's::

    PASS  power        3 of 3 items passed, 3980 s
    figures: power_mw=62.027
    SIGNOFF PARTIAL dlc-power-ss (not signed off): 1 passed; not run: ...

========  =======  =======  =========  ======  ==========  ======  ========
release   corner   total    memories   clock   registers   logic   leakage
========  =======  =======  =========  ======  ==========  ======  ========
2.1       SS       62.03    54.09      2.07    4.40        1.47    2.31
2.1       TT       62.65    54.09      2.58    4.86        1.12    1.41
2.1       FF       65.22    54.10      3.38    6.30        1.44    1.36
2.2       SS       62.03    54.09      2.07    4.40        1.47    2.31
2.2       FF       65.22    54.10      3.38    6.30        1.44    1.36
========  =======  =======  =========  ======  ==========  ======  ========

All figures are in mW and estimates, since the memories' power is the
specification's assumption (54.1 mW of every total). Release 2.2 reads the
same as 2.1 to 0.01 mW. Its eight connected spares stood in 2.1's layout
already, and the changed logic has little activity in the workload run.
