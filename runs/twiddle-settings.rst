Twiddle multipliers and cell count
==================================

The number of general twiddle multipliers in the inverse FFT is set by the
top-level parameter ``TWIDDLE_MULTIPLIERS`` (2 to 5, default 3). The plan
gives the block about 52,000 placed cells, so we synthesized the whole RTL
once for each setting to see which one comes nearest.

The RTL is commit ``4774782`` (``rtl/`` has no local changes). Each run used
the project's synthesis script and make rule at the mission clock (904 ps),
with its own build folder and the parameter as the only change::

    SYNTH_PARAMETERS=TWIDDLE_MULTIPLIERS=T make SYNTH_DIR=build/sweep/T build/sweep/T/dlc.v

``SYNTH_PARAMETERS`` is empty by default. Without it the netlist is the same,
byte for byte, as with ``TWIDDLE_MULTIPLIERS=3`` and as the netlist of the
normal build in ``build/synth``.

Results
-------

The slack is the synthesis estimate of the layout (wires, clock tree and port
buffers), taken under the 1.10 late cell derate of the synthesis script. The
SLVT share counts standard cells only, the ten memories left out.

===  ===========  ==============  ======  =========  ===========  ==========  ============
T    general      constant        cells   registers  area (um2)   slack (ps)  SLVT share
     multipliers  rotators                                                     cells / area
===  ===========  ==============  ======  =========  ===========  ==========  ============
2    2            3 W8, 2 W16     57,609  14,941     23,593.5     +1.4        8.1% / 5.7%
3    3            3 W8            57,852  14,881     23,599.7     +2.0        8.3% / 5.9%
4    4            1 W8            59,648  14,821     23,799.7     +1.1        9.6% / 6.8%
5    5            none            62,019  14,948     24,126.6     +0.6        8.8% / 6.3%
===  ===========  ==============  ======  =========  ===========  ==========  ============

Setting 2 is the nearest to the plan, at 57,609 cells (10.8% over), but it is
only 243 cells (0.4%) below setting 3. No setting comes near 52,000, so this
parameter cannot bring the block to the plan. The placed count will be higher
again. At setting 3, placement added 2,621 cells to the 57,842 standard cells
of synthesis (*First placement of the whole RTL*, section Results).

Why the count moves
-------------------

The groups of stages are those of the *Frangipani-DLC specification*, section
Arithmetic, Inverse FFT. A general multiplier stands ahead of every group but
the first, and inside a group the third stage needs a W8 constant rotator and
the fourth a W16 one. Fewer multipliers therefore mean longer groups and more
constant rotators:

* Every general multiplier brings a full complex multiplier and its own
  twiddle table.
* A W8 rotator multiplies by one constant. A W16 rotator multiplies by three
  and chooses among them, so it is much larger.

If nothing else changed between the rows, their differences give a general
multiplier with its table about 2,950 cells, a W8 rotator about 580 and a W16
rotator about 1,350. From 3 to 4 the added multiplier removes two W8 rotators
and from 4 to 5 only one, so the count rises by 1,796 and then 2,371 cells.
From 3 to 2 the multiplier saved is nearly paid back by the two W16 rotators,
so the count falls by 243 cells only.

The register count changes by less than 1% across the settings.

Every setting meets the clock by the estimate, by 0.6 to 2.0 ps. The worst
paths are in the IFFT arithmetic:

===  =============================================================  ==========================================================================
T    start                                                          end
===  =============================================================  ==========================================================================
2    u_ifft/stage[8].u_stage/constant.u_rotator/result[16]          u_ifft/stage[8].u_stage/result[30]
3    u_ifft/stage[7].general.u_twiddle/u_multiplier/result_real[0]  u_ifft/stage[7].u_stage/result[31]
4    u_ifft/stage[11].u_stage/trivial.turned[0]                     u_ifft/stage[11].memory.u_line/assemble[239]
5    u_ifft/stage[8].u_stage/result[11]                             u_ifft/stage[9].general.u_twiddle/u_multiplier/partial_imag_cosine_low[22]
===  =============================================================  ==========================================================================

Testbench at every setting
--------------------------

``make twiddle-settings`` regenerates the cases from the reference model for
each setting, builds the top-level testbench with Verilator and runs all nine
runs of the testbench against them. Verilator sets parameters of the top
module only, so the parameter is put on the instance of ``dlc`` in a copy of
the testbench in the build folder. As a check that it reaches the build, each
build must also reject the ``sizes`` case generated for another setting with
a sample mismatch. All 36 runs passed and all four builds rejected the other
cases (1 minute 11 seconds from a clean folder):

===  =========================  ==================================
T    runs of the testbench      ``sizes`` of another setting
===  =========================  ==================================
2    9 of 9 passed              rejected (cases of 3)
3    9 of 9 passed              rejected (cases of 2)
4    9 of 9 passed              rejected (cases of 3)
5    9 of 9 passed              rejected (cases of 3)
===  =========================  ==================================

A rejection shows as a sample mismatch in the least significant bit, for
example with the build of 2 and the cases of 3::

    ERROR at cycle 12805: sample mismatch at expected index 2 (sample 2): expected 0xff63ff98 axc 0 first 0, seen 0xff62ff98 axc 0 first 0

Not checked
-----------

* Only setting 3 has been placed. Timing at the other settings is the
  synthesis estimate alone.
* The netlists of settings 2, 4 and 5 were not checked for equivalence with
  the RTL, and were not simulated.
* The case generator was the working tree, which differs from the commit in
  the ``sizes`` and ``ordering`` cases.
