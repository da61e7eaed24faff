Long-prefix symbols
===================

LTE and NR carriers have one symbol in every half subframe with a longer
cyclic prefix: at 2048 points 160 against 144 samples at 15 kHz, every 7th
symbol, and 176 against 144 at 30 kHz, every 14th. The release counted from
the strobe that closed a grid, and the strobe period that follows a symbol is
the next symbol's. So at 30 kHz and 2048 points the long symbol 0 of a slot
(2 x 2,224 samples, 40,032 cycles) met the next release 39,456 cycles after
its own, and its last 576 cycles were cut and counted in ``UNDERRUNS`` in
every slot. The prefix change also took two timed commits per slot.

Change
------

* The release counts from the strobe that opens a symbol's grid. With S(s)
  the strobe of symbol s, the symbol leaves from S(s) + ``RELEASE`` to
  S(s+1) + ``RELEASE``, so symbols of both lengths leave back to back. The
  control unit counts cycles since the last strobe and at a close starts the
  timer for ``RELEASE`` less that count, in a register stage of its own after
  the close.
* ``RELEASE`` is 18 bits, reset 67,456 (the old 28,000 plus the reset
  carrier's normal period of 39,456).
* ``sym_long_prefix`` comes with ``sym_strobe`` on the west edge and marks
  the symbol that starts filling. Its control word carries ``PREFIX_LONG``
  (0x030, reset 176) in place of ``PREFIX``. Standard carriers need no
  register access per symbol.
* ``ID`` is 0x444C4302. A lost strobe leaves a grid open for two periods; its
  release has then passed, so it is dropped and counted, and the next symbol
  keeps its own release.

The RTL hash was ``0161669c47f8``; synthesis gave 62,078 cells, 88 more
registers than before.

Phase advance
-------------

The review of the change (R30) found that every symbol still advanced the
upconversion phase by the same step. The advance into a symbol is
f0 (N + Ncp) Ts of that symbol, so at 3,450 MHz, 30 kHz and 2048 points a
long symbol needs 53,248 units where the normal step is 61,440, and each
long symbol was 8,192 units (45 degrees) off. ``PHASE_LONG0`` and
``PHASE_LONG1`` (0x034, 0x038, reset 0) give the advance into a long-prefix
symbol, and the control unit adds long - step for it in the existing phase
stages. ``symbol_close`` still follows the strobe by four cycles. The RTL hash
is now ``286a4233e8d8``, and synthesis gave 62,573 cells.

The sustained runs and ``framer_stall`` now use the phase steps of NR
carriers (3,450 and 3,619.635 MHz in ``workload``, 2,140 and 2,167.3 MHz in
``sustained_256``) on both AxC, and ``ordering`` commits ``PHASE_LONG`` at a
long symbol's close next to a lost strobe. On the RTL before this change
every run fails; with the register checks left out, ``workload`` fails at
its first long symbol with nonzero steps (symbol 14, ``expected 0xffbafeb3,
seen 0x00bafee2``). The control unit bench gives E000 for C000 there.

The review also asked whether a symbol whose last sample is taken just after
the next release counts as cut (R31). A sweep of all nine framer pull phases
at 2048 points gave ``UNDERRUNS`` 0 on both RTLs; the egress counts a
symbol as sent once its last sample is in the output or skid register. The
sustained runs now pull at phase 2, the latest, and a copy of the egress that
counted such a symbol as cut fails four runs.

Tests
-----

The sustained runs now carry the long-prefix pattern over a half subframe and
one more symbol and check that every sample is taken exactly R cycles after
the one before, from the first sample on, with ``UNDERRUNS`` read as 0:

=================  =========  ======  ==========  ===========================
run                spacing    N       RELEASE     long-prefix symbols
=================  =========  ======  ==========  ===========================
``workload``       30 kHz     2048    67,456      first and 15th of 15
``sustained_512``  30 kHz     512     72,456      8th of 15
``sustained_256``  15 kHz     256     90,000      first and 8th of 8
=================  =========  ======  ==========  ===========================

On the RTL of ``18f4c0f`` with a dummy ``sym_long_prefix`` port and the old
register map, every run fails. ``workload`` stops at "symbol 0 not offered
at the pull of cycle 68067: released at cycle 68056", 576 cycles late, and
``sustained_512``, ``sustained_256`` and ``framer_stall`` fail the same way.
With the long prefix made by two timed ``PREFIX`` commits instead, the cut
shows: ``workload`` cuts symbol 0 after 4,385 of 4,448 samples and reads
``UNDERRUNS`` 1; ``sustained_512`` has a gap of 612 cycles before the long
symbol, which is then cut after 1,098 of 1,112 samples.

The control unit bench checks the release cycle exactly for normal and long
symbols, lost strobes, skipped numbers, an 18-bit ``RELEASE`` of 200,000 by
commit and a strobe gap that saturates the cycle count. On the frozen
control unit it fails (releases from the closing strobe, ``RELEASE`` cut to
17 bits, the long prefix never taken). The egress unit bench adds three runs
with releases spaced by each symbol's own length at one sample in nine
cycles, all with no missed pull.

The release cycle model (``model/release_model.py --table``) gives the good
``RELEASE`` ranges in the specification's throughput section: 56,500 to
78,500 at 30 kHz and 2048 points, 70,000 to 78,500 at 512 points, 84,000 to
157,500 at 15 kHz. At 15 kHz the old range moved by one period would start at
83,412, where the long symbols are dropped, since a long symbol has the least
time from its close to its release.

Not run
-------

128 points at either spacing, and 15 kHz at sizes other than 256 points, are
covered by the release model only, since the bench has twelve runs. The bench drives ``sym_long_prefix`` against its last value
between strobes, to check that it is sampled with the strobe alone.
