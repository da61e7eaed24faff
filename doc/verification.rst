Verification
============

The block is verified at the top level by one testbench, ``tb/dlc_tb.sv``,
which drives every port of ``dlc`` and checks its outputs cycle by cycle. Its
stimulus and expected output come from the reference model as cases in
``tests/cases`` (see Testbench cases). Each unit also has a bench of its own,
run with ``make unit-NAME``. The sign-off command runs the top-level bench for
the ``bench``, ``coverage``, ``gatesim`` and ``mutants`` checks, so everything
that must count for sign-off lives in that bench and its runs in
``design.json``.

Top-level bench
---------------

A run loads one case, holds ``rst_n`` low while it checks the registers, and
then plays the case's beats, strobes, register accesses and resets at their
cycles. The framer pulls at the rate given by ``+ready``. Every sample taken is
compared with the expected output, and whole and cut symbols are told apart by
the release cycles in the expected file. A run passes when its last line is
``BENCH PASS``.

These checks hold in every run:

* The AXI4-Lite outputs change only at a ``clk`` edge that begins a
  ``clk_cfg`` cycle, and every access gets exactly one response. Read data must
  hold while ``rvalid`` waits for ``rready``. Every second read holds
  ``rready`` low for two edges.
* ``s_axis_tready`` and ``eg_valid`` are low through each core reset, with the
  lag given in Frangipani-DLC interface, section Resets.
* An offered sample holds until it is taken, and no first sample is offered
  before its release cycle plus two.
* With a fixed framer rate, no pull inside a whole symbol finds ``eg_valid``
  low, and each whole symbol is on offer by its release plus four.
* In the three sustained runs every sample is taken exactly R cycles after
  the one before, from the first sample on and across the long-prefix
  symbols, and ``UNDERRUNS`` must read 0. ``+phase`` sets the framer's pull
  phase after the first release; phase 2 takes each symbol's last sample two
  cycles after the next release.
* At the end ``UNDERRUNS`` must equal the cut and dropped symbols that the
  bench saw, and ``HOLDOFFS`` must be 0 unless the case allows hold-offs.

Register checks at setup
~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_n`` is still low, every run reads the reset value of each
register, writes the read-only and unlisted addresses, checks byte enables and
field widths, and restores the reset values. The last setup access reads
``ID`` with ``test_mode`` high over the ``clk`` edge between two ``clk_cfg``
edges. ``test_mode`` opens every clock gate, so the slave must take the address
at that edge and answer one ``clk_cfg`` edge early. The edge check above is
waived for that one edge.

Runs
~~~~

============================================================  ========================================
run                                                           checks
============================================================  ========================================
``+case=workload +ready=10 +phase=2``                         2048 points at 30 kHz, reset values,
                                                              15 symbols with two long-prefix
                                                              ones, NR phase steps, the cycle
                                                              figures
``+case=stalls +ready=random +seed=2``                        phase steps under random stalls
``+case=long_stall +ready=random +seed=3 +stop=30000:6000``   a framer stop of up to 6,000 cycles
``+case=sizes``                                               every size from 2048 to 128, a commit
                                                              at each strobe
``+case=small +own_symbols``                                  128 points with changing prefixes,
                                                              then the bench's own symbols (below)
``+case=ordering``                                            the ordering rules, malformed and cut
                                                              sections, stray beats, a lost strobe
``+case=core_reset``                                          core resets in mid-section and
                                                              mid-output
``+case=axil_reset``                                          AXI4-Lite resets in mid-traffic and a
                                                              lost commit
``+case=holdoff +ready=4 +stop=63000:2500``                   a grid that reopens late, a dropped
                                                              symbol, both grids full at a read
                                                              start
``+case=framer_stall +ready=20 +stop=134000:80000``           a stop of 80,000 cycles at 1024 points
``+case=sustained_512 +ready=40 +phase=2``                    steady output at 512 points, 30 kHz,
                                                              from mid half subframe
``+case=sustained_256 +ready=160 +phase=2``                   steady output at 256 points, 15 kHz,
                                                              long-prefix first and last symbols
============================================================  ========================================

The twelve runs should take under 40 s together, since gate-level runs and
mutants repeat them. No quiet machine was at hand for release 2.2. With
``make bench`` at a higher priority than a whole sign-off run beside it,
they took 44.6 s, of which ``holdoff`` took 1.3 s and the three steady runs
25.6 s. The sign-off bench check counted 40 to 48 s on the same loaded
machine, on the RTL of release 2.1 before and after the longer ``holdoff``
run. The ``holdoff`` run took 1.0 s before its stop was added, under
another load, so the extension costs about a second at most. The limit of
40 s is not shown to hold on this machine. At the 1228.8 MHz grade the runs
that follow a carrier last 10/9 as many cycles. Beside another flow run on
eight cores, ``make bench`` took 59.3 s over its twelve runs, and right after
it, under the same load, 55.6 s on the bench of the release 3.0 base at nine
cycles per sample (whose ``axil_reset`` run fails at once on the identifier).
The sign-off bench check of release 3.0 counted 47 s. The
runs of nine cases, all but ``framer_stall`` and the two sustained ones, also
run under the other twiddle settings with ``make twiddle-settings``.

Own symbols
~~~~~~~~~~~

Some timing corners cannot be reached from the generated cases without a new
run, so the ``small`` run goes on after its case with symbols that the bench
builds itself (``+own_symbols``). The bench writes the configuration, pulses
``rst_n`` to load it, and sends two groups. Every symbol of a group carries the
same PRBs and the phase steps are 0, so each symbol that leaves whole must
equal the first one of its group sample for sample. At the end of each group
the bench reads ``UNDERRUNS`` and ``SYMBOLS``, which pins down how many symbols
were dropped or cut.

=====  =====================  ===============================================================
group  setting                sequence
=====  =====================  ===============================================================
hold   2048/144, reset band,  symbol 17 is staged whole with one PRB wrong, and the right
       RELEASE 10,000         copy waits at the port for the staging move. Symbols 18 to 20
                              are closed less than one read apart and read back to back. 18
                              and 19 are released before they reach the egress and dropped,
                              and the replay hold that 19 raises stops the datapath while
                              20's first samples are in the rotation zone. ``SYMBOLS`` is read
                              with ``rready`` held low for 60 edges while symbol 16 ends.
cut    128/1, 10 PRBs per     the framer stops 18 samples before the end of symbol 49. 50's
       AxC, RELEASE 10,000    prefix reaches the egress during the stop, and 50's release
                              cuts 49 and cancels its replay while 50's replay read waits.
=====  =====================  ===============================================================

The expected outcome of the hold group is three whole symbols with
``UNDERRUNS`` 2, and that of the cut group two whole symbols and one cut with
``UNDERRUNS`` 1. The strobe times give these outcomes whether ``RELEASE``
counts from the strobe that opens a symbol or from the one that closes it. Each
whole symbol reaches the egress at least 840 cycles before its release, and
each dropped one at least 250 cycles after its release. We checked with
internal probes, outside the bench, that the hold falls on valid samples in the
rotation zone, that the cancel meets a pending read of the next symbol, and
that beats wait at the port during the move and the hold-off. Both hold under
every twiddle setting.

Values out of range
-------------------

The guarantees for register values out of range (Frangipani-DLC interface,
section Values out of range) are checked by six range cases, ``range_1`` to
``range_6``, each from its own seed. A case closes 14 symbols, one commit at
each strobe, in stretches of one to three commits out of range between one or
two in range, and ends with two in range. The values out of range are drawn
from every field that has them, and each case also tries a few settings that
upset the egress: SIZE 0 with a prefix of 1, prefixes of 128, 200, 256 and 300
at small sizes, SIZE 3 and SIZE 15. The settings in range include prefixes of
0, 1 and 9, bands that wrap past bin N - 1 and bands wider than N.

Each strobe period is 10,400 cycles and ``RELEASE`` 15,400, so each symbol is
released 5,000 cycles after its close, and a symbol of 2048 points with a
prefix of 256 fits in a period with the framer pulling in every cycle. Every
symbol, out of range or not, must therefore be on offer at its release.

The expected file marks each symbol out of range with a free word, and the
bench skips its data but keeps the other checks. In addition it checks:

* A beat waits at most 300 cycles at the port. The longest wait that the
  rules allow is a staging move of the whole buffer, 256 PRBs at one a cycle,
  and its pipeline, since the cases have no hold-off (``HOLDOFFS`` must read
  0).
* First samples are offered at most 10,404 cycles apart. A symbol is offered
  from its release plus two to its release plus four, or two pulls later
  after a cut symbol, so two first samples are at most one strobe period and
  four cycles apart.
* ``LATE``, ``AHEAD`` and ``SYMBOLS`` are read after every close, and
  ``READ_PUSHES`` after every close of a symbol in range. A short section
  ahead of the filling symbol in every period keeps ``AHEAD`` moving.
* At the end ``SYMBOLS`` and ``UNDERRUNS`` must add up to the symbols closed,
  and ``UNDERRUNS`` must lie between the cut and dropped symbols and that
  number plus the symbols out of range that reached the port.
* The symbol that each in-range commit closes, and every symbol in range, is
  bit-exact and is sent whole on schedule.

``make regress-range`` runs the list in ``tb/range_runs.txt`` with the
sign-off bench program and judge, and ``make ci`` runs it. The target fails if
a range case has no run. The range runs are not in the sign-off draw. The six
range runs and the sixteen prefix runs below took 22 s together, 1.6 to 1.9 s
each for the range runs and 0.6 to 1.0 s for the others.

On the RTL of release 2.1, four of the six runs fail:

=========  =========================================================================
run        first failure
=========  =========================================================================
range_1    ``missed pull in symbol 2 after 4096 of 4114 samples``
range_2    ``sample mismatch at expected index 12321 (sample 256 of symbol 12):
           expected 0x01700246 axc 0 first 0, seen 0x00000000 axc 0 first 0``
range_3    ``missed pull in symbol 5 after 2048 of 2066 samples``
range_4    passes, two symbols out of range are cut (``UNDERRUNS`` 2)
range_5    ``missed pull in symbol 7 after 512 of 530 samples``
range_6    passes, two symbols out of range are cut (``UNDERRUNS`` 2)
=========  =========================================================================

The egress tags a symbol's last sample for a replay whenever the symbol has
a prefix, and it reads the replay words only after the last prefix pair has
been written. A prefix of N or more pairs never reaches its last pair, which
happens for N of 128 or less (range_1: SIZE 1 with a long prefix of 7). The
symbol then waits in its replay until the next release cuts it, and if the
next symbol's prefix is short enough to be written meanwhile, its words are
sent as the waiting symbol's replay. That symbol in turn ends with no words
to replay, so the fault passes from symbol to symbol while prefixes stay
short. SIZE 0 takes the transform's output for one pair but sets the last
pair at index 2047, so its symbol has no last sample. With a prefix of 1 its
one replay word is read and held, the next symbol replays it in place of its
own, and the symbol after that stops the datapath with its replay flag until
a core reset. range_2 fails on the replay. In seed 7 of the extra seeds
below, symbol 12 stops at its first sample at cycle 141,004, and with the
limits lifted in a throw-away run no sample leaves until the watchdog at
cycle 254,450.

Release 2.2, the metal-only revision of release 2.1, carries the fix in
``eco/rtl.patch``. It has two parts. The egress tags a last sample for the
replay only if the prefix is complete at that pair, that is the prefix flag
is down or the pair is the last prefix pair, and the control unit takes
SIZE 0 as 1. Neither changes a symbol in range. ``make unit-control`` draws
SIZE 0 among its random banks and failed on it with 161 control words until
its cycle model took SIZE 0 as 1 as well, so ``eco/bench.patch`` changes that
model too.

At release 2.2, ``make eco-regress-range`` ran the same list on the patched
RTL, in the patched copy of the bench. Release 3.0 carries the patch in its
base layers, so ``make regress-range`` now runs the list on ``rtl/`` itself,
in ``make ci``, and all six runs pass there as well. On the patched copy of
release 2.2 all six runs passed. Every
symbol out of range is sent whole, ``UNDERRUNS`` and ``HOLDOFFS`` read 0, and
each first sample is taken three cycles after its release:

=========  ================  ===============  =================  ======
run        symbols complete  samples matched  longest beat wait  time
=========  ================  ===============  =================  ======
range_1    9                 20,994           20 cycles          3.3 s
range_2    8                 17,524           28 cycles          3.4 s
range_3    8                 15,572           19 cycles          4.7 s
range_4    7                 17,578           26 cycles          3.4 s
range_5    6                 23,106           23 cycles          3.2 s
range_6    7                 24,052           28 cycles          3.2 s
=========  ================  ===============  =================  ======

On the patched copy the twelve sign-off runs (``make eco-bench``), the
control unit bench with its eight seeds (``make eco-unit-control``) and the
83 runs of the egress unit bench (``make eco-unit-egress``) pass as well.
Before the patch was written, the same RTL passed 30 more seeds of the range
cases (7 to 36), of which 12 fail without the fix. Those seeds were not run
on the patched copy.

As a metal-only change on the database of release 2.1 the fix takes three
spares of group 3 (two inverters and an AOI21, 5.1 to 6.4 um from where they
are wanted) and four of group 25 (two inverters, a NOR2 and an AOI21, 6.8 to
8.2 um). The changed layout is proved equal to the patched RTL, and the
patched RTL differs from that of release 2.1 at exactly the 68 ends of
``eco/cones.txt`` (run record Metal revision 1).

Each new check was seen to fail once on a bad input, in throw-away runs:

================================  ==============================  ==========================================
check                             bad input                       message
================================  ==============================  ==========================================
beat wait                         limit of 10 cycles              ``a beat waited 11 cycles at the port,
                                                                  more than 10 (75 beats accepted)``
first samples                     release 2.1 RTL, seed 7, no     ``no first sample offered for 10405
                                  schedule check                  cycles, more than 10404``
free word                         a sample after a free word      ``free word 1282 is followed by a sample``
release of a free symbol          free word 100 cycles late       ``first sample of symbol 2 offered at
                                                                  cycle 37003, before its release at cycle
                                                                  37100 (+2)``
data after an in-range commit     one bit of one sample           ``sample mismatch at expected index 1290
                                                                  (sample 4 of symbol 5)``
``UNDERRUNS`` bound               ``UNDERRUNS`` read 20 too high  ``UNDERRUNS reads 20, but 0 symbols were
                                                                  cut or dropped and 7 free symbols were
                                                                  sent``
``SYMBOLS`` plus ``UNDERRUNS``    ``SYMBOLS`` read one too low    ``SYMBOLS 13 and UNDERRUNS 0 do not add
                                                                  up to the 14 symbols closed``
run list                          ``range_4`` left out            ``range_4 has no run in ..``
================================  ==============================  ==========================================

The free words of the reference model have tests of their own, which fail
when the model writes a sample in place of the free word.

Prefixes as long as the symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A prefix that the egress takes as long as its symbol ends on the last pair,
and the egress writes that pair one push after the symbol's last sample. If
the symbol is dropped or cut, the cancel of its replay can come in the cycle
of that write or, when the datapath stops in between, before it. Sixteen
cases, ``prefix_drop_S_P``, drop such a symbol. Their strobes come 8,000
cycles apart with ``RELEASE`` 14,000 at 512 points and a prefix of 36, but the
second symbol is closed with SIZE S, PREFIX P and RELEASE 100. It is released
at its close, long before it reaches the egress, and dropped. The settings
are SIZE 8 with PREFIX 256, SIZE 1 to 7 with PREFIX 2\ :sup:`S` and
2\ :sup:`S` + 256, and SIZE 0 with PREFIX 2, every one whose prefix as the
egress takes it equals its size. The commit after it is in range again, and
the four symbols from that commit on must be whole, bit-exact and on offer by
their release, with the framer pulling in every cycle (``+ready=1``).

At the top level the cancel meets the write in the same cycle. After every
symbol the read unit goes on pushing for the drain, and the FIFO of a dropped
symbol holds one entry, so the datapath stops after a last sample only on the
almost-full flag. That sample then stands at the mark, and its write comes
before it reaches the head. We found no input that stops the datapath between
the last sample and its write with that sample at the head, so the order in
which the cancel comes first is checked in the egress unit bench. Its runs
with ``+full=1`` give symbols of 128 and 256 points a prefix of their own
size. Half of the symbols are released before their first sample and dropped,
and the bench stops the datapath for one cycle after the last sample of every
second symbol. It counts the cancels that come with the last prefix write and
those that come before it, and fails a run that does not have both. Its
checks that no prefix is written while replay reads are pending and that the
replay hold stops only the next symbol's first pair cover the symbol that
follows such a prefix directly, whose first sample enters at the push of the
write.

On the RTL before the mend, every ``prefix_drop`` run failed with ``missed
pull in symbol 2 after 1 of 1096 samples``: the symbol after the dropped one
offered its first sample and stopped. Of the eight unit runs, four stopped
(``no progress``) and four failed with ``prefix write before the replay was
read``.

Both grids full
~~~~~~~~~~~~~~~

A read normally starts as soon as its grid closes, so both grids are ready at
once only when the datapath stands for a whole strobe period. The ``holdoff``
case therefore goes on after its reads with a framer stop of 2,500 cycles from
cycle 63,000, while symbol 14 is sent. Symbol 15 closes grid 0 during the stop,
when the FIFO is full and no symbol waits for its release, and symbol 16 closes
grid 1 900 cycles later. The read of grid 0 starts eight cycles after that
strobe, when the release of 15 cuts 14, with grid 1 ready, and grid 0 reopens
late (``HOLDOFFS`` 2). Symbols 13 and 15 are released too soon after their
close and dropped, 14 is cut, and 16 leaves whole and bit-exact. We checked the
state of both grids at the read start with a probe outside the bench.

Regression
~~~~~~~~~~

``make regress`` runs the carriers that the twelve runs leave out, at the
specification's framer period R and RELEASE, the strobe bursts and the
``commit_reset`` and ``reset_in_flight`` runs below, on the bench program and
with the judge of the bench. The list is
``tb/regress.txt``. Every carrier run is a sustained case (``+phase=2``), so
every sample must be taken exactly R cycles after the one before, from the
first on, with ``UNDERRUNS`` 0.

=============================================  =======  ====  ========  =======  ===========
run                                            spacing  N     prefixes  RELEASE  long prefix
=============================================  =======  ====  ========  =======  ===========
``+case=sustained_128 +ready=160 +phase=2``    30 kHz   128   9, 11     72,456   8th of 15
``+case=sustained_1024 +ready=20 +phase=2``    30 kHz   1024  72, 88    67,456   1st and 15th
``+case=sustained_256_30 +ready=80 +phase=2``  30 kHz   256   18, 22    72,456   12th of 15
``+case=slow_128 +ready=320 +phase=2``         15 kHz   128   9, 10     100,000  1st and 8th
``+case=slow_512 +ready=80 +phase=2``          15 kHz   512   36, 40    100,000  4th of 8
``+case=slow_1024 +ready=40 +phase=2``         15 kHz   1024  72, 80    100,000  1st and 8th
``+case=slow_2048 +ready=20 +phase=2``         15 kHz   2048  144, 160  100,000  6th of 8
=============================================  =======  ====  ========  =======  ===========

The burst runs pull in every cycle. Each symbol of a burst is released
before it can reach the egress and is dropped, and every symbol after the
burst must be sent whole, so ``UNDERRUNS`` ends at the number of burst
symbols dropped.

==========================  =====  ==========  ==========================================  ========
run                         N      burst       what the burst fills                        HOLDOFFS
==========================  =====  ==========  ==========================================  ========
``+case=holdoff_burst_4``   2048   4           three closed symbols wait for a read        4
``+case=holdoff_burst_5``   2048   5           four closed symbols wait for a read         5
``+case=transform_bursts``  128    4, then 5   four, then five symbols in the transform    0
``+case=release_burst``     128    8           eight symbols released before the first     3 or
                                               reaches the egress                          more
==========================  =====  ==========  ==========================================  ========

R is 20480/N cycles at 30 kHz and 40960/N at 15 kHz, the framer periods of the
1228.8 MHz grade. ``sustained_1024`` runs the carrier at 30 kHz whose good
range leaves the reset RELEASE the least room (Frangipani-DLC specification,
section Throughput and latency). The regression runs four at a time.
``make ci`` runs it after the sign-off checks. It fails on a wrong framer
period, an unknown case, a blank line and a missing list.

``+case=commit_reset`` reads ``COMMIT`` 200 cycles before each of three core
resets of 300 cycles, 150 cycles into the reset and 150 cycles after it. The
pending bit must read through the reset as the register bank holds it
(Frangipani-DLC interface, sections Commit and Resets):

======  ==============================================  ======  ======  =====
reset   commits before it                               before  during  after
======  ==============================================  ======  ======  =====
1       one, loaded at the first close                  0       0       0
2       two, and a third written 20 cycles into it      0       1       0
3       a fourth, written 500 cycles before it          1       1       0
======  ==============================================  ======  ======  =====

The symbols after the third reset must carry the fourth commit's PREFIX,
which the load after the reset takes. On the RTL before the mend, the read
during the first reset gave 1, and with that read left out, the read during
the third gave 0.

``+case=reset_in_flight`` resets the core while a PRB waits in the ingress
output register, whose valid flag the core reset clears, so that no PRB from
before the reset is taken after it. Each of its four pairs of resets comes 9
and 10 cycles after the header of a section of ten PRBs sent beat after beat.
In such a section a PRB completes in four beats of every seven, and never two
beats running without one, so one reset of each pair lands while the register
holds a PRB, whatever the pipeline's depth. The pairs differ in the class of
that PRB, and a PRB kept through the reset would show in a counter:

==============================  ===============================  ==============================
PRBs of the section             a PRB kept through the reset     read exactly, 0
==============================  ===============================  ==============================
symbol 5, no strobe since the   counted in ``AHEAD``             ``LATE``, ``AHEAD`` after the
reset before                                                     reset
symbol 10, filling symbol 20    counted in ``LATE``              as above
symbol 31, filling symbol 30    staged, then dropped and         ``LATE``, ``AHEAD`` 700 cycles
                                counted in ``LATE`` at the       after the first strobe after
                                first strobe after the reset     the reset
symbol 60, filling symbol 60    written to the grid that the     ``LATE``, ``AHEAD``,
                                second strobe after the reset    ``SYMBOLS`` after two whole
                                opens, which clears its valid    symbols, 70 and 71
                                map first
==============================  ===============================  ==============================

A reset with no traffic ends each pair that leaves a symbol filling, so that
no strobe closes a symbol across the next pair. Symbol 71 leaves slots 0 to 7
of AxC 0 empty, where the kept PRB of the last pair would lie.

On a copy of the RTL whose core reset leaves the flag alone
(``rtl/dlc_ingress.v``, ``prb_valid <= 1'b0;`` under ``if (!reset_n)``
removed), the case fails at its first read::

    BENCH FAIL: register read stimulus word 28 (read 0x044): expected 0x00000000, seen 0x00000001

A probe on the RTL, a display of the register at each core reset edge,
showed a PRB held at the first reset of each pair (slot 3, of class 3, 2, 1
and 0 in turn) and none at the second. Run with one pair at a time, the
first three pairs each fail on that copy,
at ``AHEAD`` (0x044), ``LATE`` (0x040) and ``LATE`` after the first strobe,
each with the reset 9 cycles after the header and none with it at 10. The
fourth pair passes on the copy at both offsets: a PRB of the filling symbol
kept through the reset goes to grid 1, which the first strobe after the
reset leaves alone and the second opens, clearing its valid map before any
PRB of its symbol is written, so no port shows it. That last part rests on
reading ``rtl/dlc_order.v`` and on this run, not on a proof.

Bench of the 1228.8 MHz grade
-----------------------------

Release 2.2's bench was that of release 2.1 with its bench patch
(``eco/bench.patch``), and its cases were written again by the patched model.
Against it, release 3.0 changes the following in ``tb/`` and ``tests/cases/``:

=====================================  ================================================================
change                                 reason
=====================================  ================================================================
``IDENTIFIER`` in ``tb/dlc_tb.sv``     release 3.0 builds release 2.2's function into the base layers
0x444C4303 (was 0x444C4312)            as base version 3, metal revision 0
``+period_ns`` default 0.8138 ns in    the grade's ``clk``; the sign-off runs and ``make bench`` give
``tb/dlc_tb.sv`` (was 0.904)           the period from ``design.json`` in any case, so only a run
                                       without it changes
``workload``, ``sustained_512``,       the generator takes the grade's carriers, R = 20480/N cycles at
``sustained_256``, ``sustained_128``,  30 kHz and 40960/N at 15 kHz, so the strobes, the sections'
``slow_128``, ``slow_512``,            cycles and the release cycles of the expected files are the
``slow_1024``, ``slow_2048`` written   grade's, and the runs pull at ten, 40, 160, 160, 320, 80, 40
again; their runs in ``design.json``   and 20 cycles (was nine, 36, 144, 144, 288, 72, 36 and 18).
and ``tb/regress.txt``                 The sample data do not change
RELEASE 100,000 at 15 kHz in           at ten cycles per sample 90,000 drops the long symbols; the
``sustained_256`` and ``slow_*``       grade's range starts at 93,000
(was 90,000)
``framer_stall`` written again, run    1024 points at one sample in 20 cycles; the stop moves with the
``+ready=20 +stop=134000:80000``       second symbol's output, now 112,536 to 156,376, so that it
(was 18 and 127,000)                   still begins in its middle
``axil_reset.stim`` written again      its read of ``ID`` expects the identifier above
new case ``sustained_1024`` and its    1024 points at 30 kHz at the reset RELEASE, the carrier whose
run in ``tb/regress.txt``              range leaves that value the least room at this grade (2,105
                                       cycles in the cycle model)
new case ``sustained_256_30`` and      256 points at 30 kHz, the one size and spacing that no run
its run in ``tb/regress.txt``          took at either grade; every sample 80 cycles after the one
                                       before, ``UNDERRUNS`` 0
``tests/cases/README.rst``             the framer rates, RELEASE values and stop above, and the new
                                       cases
new cases ``holdoff_burst_4`` and      a hold-off with strobes waiting behind it left more closed
``holdoff_burst_5`` and their runs in  symbols than the grid's control queue held, and no symbol was
``tb/regress.txt``                     sent again until ``rst_n``; both failed before the queue of six
new case ``transform_bursts`` and its  a fifth symbol inside the transform overwrote a live control
run in ``tb/regress.txt``              word, and no symbol was sent again; it failed before the read
                                       unit waited for a free entry
new case ``release_burst`` and its     eight symbols released before the first reached the egress
run in ``tb/regress.txt``              were taken as not yet released; it failed before the egress
                                       took every nonzero distance as released
``tests/cases/README.rst``             the burst cases, and a symbol that may be lost counted from
                                       the start of its read
new cases ``prefix_drop_S_P``          a dropped symbol whose prefix ends on its last pair left its
(sixteen) and their runs in            replay reads pending and stopped the block at the next symbol
``tb/range_runs.txt``                  until a core reset; the cases check that the symbols from
                                       the next in-range commit on leave whole (see Prefixes as long
                                       as the symbol)
new case ``commit_reset`` and its      ``COMMIT`` read 1 during a core reset after an odd number of
run in ``tb/regress.txt``              commits with none pending; the case reads it around three
                                       resets (see Regression)
new case ``reset_in_flight`` and its   no other case resets the core while a PRB waits in the
run in ``tb/regress.txt``              ingress output register (a probe on ``core_reset`` and
                                       ``commit_reset`` found none); the case fails on a copy of the
                                       RTL whose core reset leaves that register's valid flag alone
                                       (see Regression)
``+full`` in the egress unit bench     we found no way to reach the cancel before the last prefix
and eight runs with it                 write at the top level
model of the acknowledge in the        rst_n alone keeps the acknowledge; the bench drives
control unit bench                     ``cfg_reset_n``, low with ``reset_n`` at its start
=====================================  ================================================================

The cases ``stalls``, ``long_stall``, ``sizes``, ``small``, ``ordering``,
``core_reset``, ``holdoff`` and ``range_1`` to ``range_6`` are written again
unchanged, since their framer pulls in every cycle, at random or one sample
in four, and they set their own strobe periods and ``RELEASE``. For the same
reason the runs of ``range_1`` to ``range_6`` in ``tb/range_runs.txt`` are
unchanged. No check of the bench changed. The model tests now also hold every
sustained run and the stop run of
``design.json`` and ``tb/regress.txt`` to its carrier's R, each stop to the
generator's, and each case to one run. The egress unit bench adds the
grade's framer rates, 2048 points at one sample in ten cycles and 1024 points
at one in 20, each at every pull phase, beside its runs at nine and 18
(113 runs in all).

For the burst cases the model takes three rules. A strobe that comes while the
ingress is still held for an earlier one is a hazard only if a beat came since
the strobe that began the hold. A read waits while four symbols are inside the
transform. A symbol may be lost when it is released less than 4,700 cycles
after the start of its read, not of its close. The other cases are written
again unchanged. The grid's unit bench lets some closes come before their
grid is written, so that its control queue holds six words, and it models the
transform's four entries with five short reads back to back. The transform's
unit bench checks one retire pulse for each symbol at its first output.

With these cases the sign-off checks ``bench``, ``coverage`` and ``mutants``
pass on the mended RTL of release 3.0 (``make function`` on ``b4e39f1``, and
the recorded sign-off run on ``7ec4dbe``):
99.94 % of lines and 99.65 % of branches, and 26 of 30 mutants over all
modules and 17 of 20 in control logic (see Mutants of the mended RTL).

Unit benches
------------

===========================  ===========================================================
target                       bench
===========================  ===========================================================
``make unit-control``        control unit against a cycle model of its strobe, commit,
                             control word, skip and release outputs, eight seeds
``make unit-egress``         egress and datapath enable against a transform stand-in
                             and a framer model, with late stops, scheduled releases,
                             long stalls, one-word prefixes, prefixes as long as the
                             symbol and resets
``make unit-grid``           grid read and rotation units against the reference model,
                             with random stalls
``make unit-ifft``           transform against the reference model for each twiddle
                             setting, with stalls and empty samples
``make unit-infra``          clock divider, clock gate, memory wrappers and register
                             slave, also in four states
``make unit-order``          ingress and order units against the ordering rules at the
                             port
===========================  ===========================================================

Besides these, ``make four-state`` runs the whole block in four states, ``make
model-test`` tests the reference model, ``make model`` explores the ordering
state models in ``formal/``, and ``make scan-shift`` checks the scan chains of
the placed netlist with ``tb/dlc_scan_tb.sv``.

Release equivalence
-------------------

Release 1.1 changed how registers are stored but not what the block does,
and ``make equiv-release`` checks that against the RTL of release 1.0
(commit ``812aa14``, taken from the repository's history). The files that
no unit proof covers (``dlc.v`` and the units ``u_clock``, ``u_regs``,
``u_enable`` and ``u_rotate`` with their modules) must be identical. Each of
the six changed units is synthesized on its own and proved twice by the
equivalence checker: against its current RTL, and against release 1.0 with
its test enable held low and its clock gates taken as enables. The control
and ingress units pair register by register, a register being allowed to
hold the complement of its partner. In the other four the pairing could not
follow a new gate that replaces an enable behind another gate, or the
removed hold registers of the order unit, and those proofs leave the
registers free. All twelve proofs pass, and ``make equiv-release-mutant``
finds an inverter planted in front of one control register. The proof
covers functional mode only, not scan shift or test mode, and neither
glitches nor clock crossings. The tools/ notes give the settings.

Mutants
-------

The sign-off ``mutants`` check draws 30 mutants over all modules and 20 in the
control logic and runs the twelve top-level runs on each. Before the own
symbols and the test-mode read were added, seven of them survived at the
default seed:

======  =======================================================  ===============================
number  mutant                                                   answer
======  =======================================================  ===============================
4       ``running`` of the stage 4 tracker stuck at 1            equivalent, proof below
15      ``replay_rotate`` in ``dlc_enable`` stuck at 0           hold group, symbol 20
17      stage 8 delay line ``count`` loses its reset             equivalent in functional mode,
                                                                 proof below
90      ``test_mode`` stuck at 0 in ``gate_test``                test-mode read at setup
93      ``reads_done`` in ``dlc_egress`` stuck at 0              cut group, symbol 50
107     ``state_next != IDLE`` stuck at 0 in ``busy_next``       hold group, symbol 17
110     ``read_go`` stuck at 1 as the load of ``s_axil_rdata``   slow read of ``SYMBOLS``
======  =======================================================  ===============================

Each answer fails its mutant in the run ``case=small,own_symbols``, and 90 in
every run:

======  ===============================================================================
number  first failure
======  ===============================================================================
15      ``own symbols, hold group: symbol 2 sample 0 is 0x0003fff5 axc 0 first 1, the
        first symbol's is 0x0004fff4 axc 0 first 1``
90      ``test_mode high, but the read address was not taken at the clk edge between
        clk_cfg edges``
93      ``own symbols, cut group: 3 of 3 symbols begun, 256 samples of the last, at the
        deadline``
107     ``own symbols, hold group: symbol 1 sample 1 is 0x0017fff2 axc 1 first 0, the
        first symbol's is 0x0018fff2 axc 1 first 0``
110     ``own symbols, hold group: SYMBOLS with rready held while a symbol ends: rdata
        changed while rvalid waited for rready``
======  ===============================================================================

In the mutant of 15 the rotation zone takes one push that the zones around it
do not, which shifts symbol 20 by a sample. In 93 the cancel drops symbol 50's
pending replay read, so 50 stops after its body. In 107 the port takes the right
copy of the staged PRB during the move, and the staged copy then overwrites it.
In 110 ``s_axil_rdata`` follows ``SYMBOLS`` while ``rvalid`` waits.

Mutant 4: stage tracker run flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``dlc_ifft_stage`` the tracker's ``running`` is read only in ``bottom =
running & (control[3:0] >= STAGE) & count[STAGE]``, and inside the tracker it
feeds nothing back into ``count``, ``control`` or ``first``. The mutant
therefore changes only ``bottom`` of stage 4, and only in pushes where the
tracker is not running:

* From reset to the first load, ``control`` is 0, so ``control[3:0] >= 4`` is
  false and ``bottom`` is 0 in both designs.
* After a symbol's last push, ``count`` goes on from 2N. For log2 N of 4 or
  more, 2N is a multiple of 32, so ``count[4]`` is 0 for the next 16 pushes and
  ``bottom`` is 0 there as well. For field values of 11 and above, ``last``
  wraps to 4095 and ``count`` to 0, with the same result. Below 4, ``bottom``
  is 0 anyway.

The first push that differs is thus the 17th after the symbol's last push.
Whatever the stage's place in its group, ``butterfly`` and ``halve`` follow
``bottom`` with the same delay as the data, so the same holds at the butterfly.

A single-delay-feedback stage of delay D = 2^s forms its outputs for a symbol
from that symbol's own pushes only. In phase 1 of a block the result is the sum
of ``x`` and ``delay_out``, which is the ``x`` of the same block D pushes
earlier. In phase 0 of the next block, and in the D pushes after the last block,
the result is ``delay_out``, which is the difference of the block before. Those
D pushes after the last block are exactly the 16 pushes that the mutant leaves
alone. Every push that the mutant changes lies outside the symbol's pushes at
stage 4, before the next symbol's load, after which both designs run the same
way. Its output reaches stage 5 outside every symbol's pushes there, since the
tracker offsets move with the data, and an unchanged stage never mixes such
pushes into a symbol's results. By induction this holds up to the output
tracker, whose ``running`` is ``out_valid``. The egress writes its FIFO only
with ``fifo_write = enable & in_valid``, and ``prefix_low``, ``prefix_high`` and
``write_request`` also need ``in_valid``, so no output port changes in any
cycle. The argument counts stage clock edges, so it holds with the clock gates'
test pin high too.

The sign-off proof stopped at its bound of eight frames. In simulation the
mutant's port outputs match the original's in every cycle of all twelve runs.

Mutant 17: delay line counter reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``dlc_ifft_delay_ram`` of stage 8 (``SAMPLES`` 2, ``COUNT_BITS`` 8),
``count`` is read only to form ``lane``, ``write_word``, ``read_word``,
``write_next``, ``read_next``, the capture lane and ``next_lane``. The mutant
keeps ``count`` running through ``rst_n``, since the stage clock gate is open
while ``reset_n`` is low. After the reset both designs add one per stage push,
so the mutant's ``count`` equals the original's plus a constant c modulo 256
until the next reset. The map from ``count`` to word and lane is one to one, and
``read_request``, ``write_request``, ``assemble``, ``held`` and ``oldest``
take their phase from ``count`` in the same way in both designs. The mutant is
therefore the same circular buffer with its words, and for odd c its lanes,
at other places.

With ``gate_test`` low, the stage clock runs only on ``enable_rams`` or in
reset, and ``memory_write = write_request & enable & reset_n`` writes at the
push after every ``write_next``. No write is lost, so in both designs
``delay_out`` at push p after the reset is ``delay_in`` from push p - 256 once
that push falls after the reset. Earlier pushes return words from before the
reset, which differ between the two designs. The first symbol after the reset
starts at stage 8 no earlier than push 0, and its butterflies in phase 1 read
``delay_out`` no earlier than 256 pushes after that start, so they see the same
values. The stale values appear
only in phase 0 of its first block, or before it, and leave the stage outside
the symbol's pushes. As for mutant 4 they never reach a port.

With ``gate_test`` high (``scan_en`` or ``test_mode``), the stage clock runs in
every cycle while the memory still writes only with ``enable_rams``, so which
writes are skipped depends on the phase of ``count``, and the mutant can change
``eg_data``. In that state a stall no longer stops the datapath registers, so
the output is garbled in both designs, and the sign-off rules set aside a
mutant that shows only when a clock gate's test pin rises. In simulation the mutant's port outputs match the original's in every
cycle of all twelve runs, including the core resets of ``core_reset`` and the
two resets of the own symbols.

Results
~~~~~~~

The ``mutants`` check at the default seed, before and after these tests:

=================  ======================  =====================  =====================
draw               before, RTL before the  after, same RTL        after, RTL
                   long-prefix change                             ``286a4233e8d8``
=================  ======================  =====================  =====================
all modules        27 of 30                28 of 30               28 of 30
control logic      16 of 20                20 of 20               20 of 20
=================  ======================  =====================  =====================

The two survivors left are mutants 4 and 17, whose proofs are above. On the
long-prefix RTL one more mutant survived at first: bit 6 of the mask of the
ramp's partial product for input bin bit 6 in ``dlc_rotate``, stuck at 0. It
shows only with an odd ramp step, that is an odd prefix at 2048 points, and
the ``sizes`` run had lost its odd prefix when its last symbol took the long
prefix. The run now ends with one more 2048-point symbol of prefix 161, which
kills it.

Release 1.1
~~~~~~~~~~~

The RTL of release 1.1 moved the draw, which catches 26 of 30 over all
modules and 19 of 20 in control logic (bars 26 and 14). Five mutants
survive:

======  ======================================================  =====================================
number  mutant                                                  answer
======  ======================================================  =====================================
3       ``running`` of the stage 4 tracker stuck at 1           mutant 4 above
16      stage 8 delay line ``count`` loses its reset            mutant 17 above
20      ``read_pending`` of ``u_delay10`` loses its reset       proved equivalent on the
                                                                transform, below
26      ``~advance`` stuck at 1 in the enable of ``u_grid0``'s  proved equivalent on the
        hold gate                                               wrapper, below
96      ``read_pointer`` stuck at 1 in ``ready_next1`` of       order unit bench, hand-over check;
        ``u_order``                                             proved equivalent on the order and
                                                                grid pair by induction, below
======  ======================================================  =====================================

* Mutant 20: ``read_pending`` loads ``chip_enable & ~write_enable`` in
  every cycle, and the transform drives ``chip_enable`` from
  ``memory_read`` and ``memory_write``, both of which carry ``& reset_n``.
  While ``reset_n`` is low the flag therefore loads 0 with or without its
  reset. The wrapper alone is not equivalent, because a read issued during
  reset sets the mutant's flag, after which ``hold_valid`` is set and the
  held word is returned. The proof is therefore made on the whole
  transform (``dlc_ifft``).
* Mutant 26: the mutant loads ``hold_data`` on every read, also when
  ``advance`` is high. ``hold_data`` is read only while ``hold_valid`` is
  set, and ``advance`` clears ``hold_valid`` at the same edge. The flag is
  set again only by a read with ``advance`` low, which loads ``hold_data``
  in both designs, so the extra loads are never read. The argument needs
  nothing outside ``dlc_ram_256x256``, so the proof is made on the wrapper
  and holds for every instance with ``HOLD`` set.
* Mutant 96 hands grid 1 over a cycle late when a read of grid 0 starts
  while grid 1 is ready. The order unit bench fills both grids before it
  lets the read side go, in both orders, and checks that ``grid_ready``
  points at the other grid on the next cycle. On the mutant it fails with
  ``grid 1 READY at the read start of grid 0 (cycle 2771), next cycle
  grid_ready 0 index 1``.

  The ``holdoff`` run now reaches the same state at the top level (see Both
  grids full), and the mutant still passes it and the other eleven runs,
  because the late cycle never reaches a port. ``grid_ready`` is read only
  by the read unit, as ``ready = grid_ready & ~queue_empty``, which feeds
  ``start = ready & ~transform_full & (~reading | sample_last)`` and
  ``run_next = reading | ready | (drain_count != 0)``. ``read_start`` is ``queue_pop``
  registered, so the cycle that the mutant changes is the second after the
  pop. ``reading`` has been set by then and ``sample_last`` is clear, since a
  read takes 2N pushes (at least 256), whether or not the test pin holds the
  read clock open. ``start`` is therefore 0 and ``run_next`` 1 in both designs,
  and from the next cycle on ``grid_ready`` is the same again. A reset at
  any of these edges clears ``grid_ready`` in both designs. The top-level
  bench may not look inside the block, and the sign-off prover did not try
  the survivors on this design, so the mutant stays in the count. The draw
  on the RTL with the new ``holdoff`` run again catches 26 of 30 over all
  modules and 19 of 20 in control logic, with mutant 96 a survivor.

Mutants of the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

The mends of release 3.0 moved the draw again. Over all modules 3, 16, 20
and 26 survive as above. In control logic three survive:

======  ======================================================  =====================================
number  mutant                                                  answer
======  ======================================================  =====================================
90      bit 0 of the decremented count of symbols in the        ``release_burst`` and
        transform inverted                                      ``transform_bursts`` (``make
                                                                regress``), on a copy of the mutant
91      ``prefix_stale`` of the egress stuck at 0               egress unit bench with ``+full``
                                                                (``make unit-egress``), on a copy
98      mutant 96 above, renumbered                             as mutant 96
======  ======================================================  =====================================

The twelve runs of the draw hold none of the new cases, and the sign-off's
design check allows no thirteenth. On a copy of mutant 90, ``release_burst``
fails at the ``SYMBOLS`` read (``expected at least 6, seen 0``) and
``transform_bursts`` too (``expected at least 12, seen 0``). On a copy of
mutant 91 the egress unit bench fails with ``no progress at cycle 30135``,
while ``prefix_drop_8_256`` passes. Mutant 91 only changes a cancel that
comes before the late prefix write, and we found no top-level input that
stops the datapath there, so the top-level bench cannot tell it apart. That
is an argument, not a proof. ``make equiv-mutants`` still names release
2.2's number 96 for mutant 98.

``make equiv-mutants`` proves mutants 20 and 26 with the equivalence checker,
and mutant 96 by induction (see Mutant 96 by induction). Each mutant is written as a one-line change in a copy of
the RTL. For mutant 20 that is line 31, where ``read_pending`` takes its reset
value, because the ``if (!reset_n)`` of line 30 also resets ``hold_valid``.
The unit is synthesized from the copy and its netlist is proved equal to the
mutant RTL (link) and to the RTL (mutant). Both designs start from one clock
edge with ``reset_n`` low and are compared from then on, with free registers
and every other input free, including ``gate_test``. Without the reset the
search found no relation for mutant 26, whose ``hold_data`` differs between
the designs while ``hold_valid`` is clear.

Mutant 96 needs the order and grid units together, and no unit below the top
holds both. ``formal/dlc_order_grid.v`` therefore joins the two as the top
does and leaves their other inputs free, so a proof on this pair would also
hold in the top. The results of the last run, with two threads a proof:

======  ====================  =======================  =======================
mutant  unit                  link proof               mutant proof
======  ====================  =======================  =======================
20      ``dlc_ifft``          equivalent, 63 s         equivalent, 66 s
26      ``dlc_ram_256x256``   equivalent, 2 s          equivalent, 5 s
96      ``dlc_order_grid``    equivalent, 4 s          no answer after 824 s
======  ====================  =======================  =======================

The run took 16 minutes and failed with 1 of 6 proofs not passed. Mutants 20
and 26 alone took 2.5 to 3.0 minutes in earlier runs. For mutant 96 the
checker found no difference and no trace in which the designs part, but no
relation between the registers within its budget either, so the checker
leaves the mutant unproved (see Mutant 96 by induction). The top with its
memories as boxes gave no answer after 860 s, nor after 1324 s with the
registers that the reset leaves unset chosen after it.
On the pair a budget of 2400 s (no answer after 2242 s), ``gate_test`` held
low and a one-way comparison gave no answer either. On the order unit alone
the mutant differs at ``grid_ready`` in 13 s, as expected. On the wrapper
``dlc_ram_256x128`` alone, mutant 20 ends as not equivalent in 3 s, with the
read during reset described above.

``make equiv-mutants-fault`` runs the same proofs on ``read_pending`` of
``u_delay10`` stuck at 0, on ``~advance`` stuck at 0 in the hold gate and, on
the pair, on the strobe term of ``ready_next0`` stuck at 0, which hands grid 0
over a cycle late when it becomes ready. It passes only if all three end as
not equivalent, which they do in 114 s, 2 s and 27 s. The third differs at
``run_next`` in a trace of 14 frames, where a symbol waits in the read side's
queue for grid 0. ``read_pointer`` stuck at 0 in the place of mutant 96
cannot serve as a fault. Where ``ready_next1`` is chosen,
``read_start & read_pointer`` is always 0, and the checker proves that fault
equivalent on the order unit alone in 5 s. The proofs do not cover the state
before the first reset, glitches, clock crossings or timing. The tools/ notes
give the settings and the verdicts.

Mutant 96 by induction
~~~~~~~~~~~~~~~~~~~~~~

Because the equivalence checker gives no answer on mutant 96, we decide it
with the open prover (SymbiYosys with Yices) in its place. ``make
prove-mutant-96`` writes the mutant copy of ``dlc_order.v`` as above,
flattens the pair of ``formal/dlc_order_grid.v`` from the RTL and from the
copy, and joins the two in a miter (``formal/mutant96/``). The set-up
follows that of the checker's mutant proofs:

* Both copies see the same inputs, all of them free, ``gate_test``,
  ``enable`` and ``symbol_close`` among them.
* Both power up in the same free state. The mutant has the registers of the
  original, so a state of one is also a state of the other.
* ``reset_n`` is low in the first cycle, and all 13 output ports are
  compared from the next cycle on.
* Each clock gate is read as the cell's simulation model and becomes an
  enable of its registers on ``clk``.
* The four macros are cut out. Each returns one free read value per cycle
  to both copies, and their 20 pins are checked equal in every cycle, so a
  memory with the same contents would return the same data to both.
* The x values of the RTL (the idle arms of the indexed writes of
  ``valid_map0``, ``valid_map1``, ``staged`` and ``numbers``, and bit
  selects out of range) are free in each copy on its own.

Induction on the ports alone would start from states in which the copies
differ deep in the read pipeline. The miter therefore also asserts the
argument of the Release 1.1 section as invariants. They are proved together
with the ports, and nothing is assumed after the reset cycle:

================  ==============================================================
assertion         claim
================  ==============================================================
``ports``         every output port of the pair is equal, from the cycle after
                  the reset on
``pins``          every macro pin is equal
``registers``     each of the 156 registers (3,167 bits), except ``grid_ready``,
                  equals its partner
``ready_apart``   the two ``grid_ready`` differ only while ``reading`` is set
                  and ``sample_last`` and ``read_start`` are clear
``read_started``  after the reset, ``read_start`` implies that ``reading`` is
                  set, ``sample_last`` and ``sample_axc`` are clear and
                  ``sample_index`` is 0
================  ==============================================================

``make prove-mutant-96-fault`` runs the same miter on fault ``96_late``. Its
first difference lies seven cycles after the reset, when the second strobe
is taken, so its base case runs to a depth of 8. A second run keeps only
the port and pin checks and must fail at a port. The target passes only if
both end with a counterexample. Results of the last runs, beside a
whole sign-off run:

=============  ============================  ===============================================  ======
copy           run                           result                                           time
=============  ============================  ===============================================  ======
mutant 96      k-induction, depth 3          proved (base case and induction pass)            146 s
``96_late``    k-induction, depth 8          counterexample at step 7 (``ready_apart``)       832 s
``96_late``    bounded, ports and pins only  counterexample at step 7, ``run_next`` 1 in the  640 s
                                             RTL and 0 in the fault
``96_late``    k-induction, depth 3          no answer (induction fails), target fails        126 s
mutant 96      PDR, same miter               no answer, stopped                               1500 s
=============  ============================  ===============================================  ======

In four runs the mutant took 101 to 146 s, and in three the fault target
took 10 to 14 minutes with its two runs side by side, as the sign-off run's
load varied.
The fourth row is ``prove-mutant-96`` given the fault as its mutant, and the
last a run by hand.

The grid's control queue of six keeps its last five words in a ring read
through a pointer that stays within 0 to 4. A pointer out of range would
read an x arm, a free value in each copy. The copies therefore power up with
both ring pointers in range, and the miter asserts ``pointers`` (both in
range) as one more invariant. With it the mutant of the mended RTL (163
registers, 3,561 bits) is proved by induction in 83 to 96 s. Without it the
base case failed at step 1 on the ``registers`` assertion.

On the mended RTL ``make equiv-mutants`` proves mutants 20 and 26 with the
checker and mutant 96 by induction, but the checker's link proof of 96 (the
pair's netlist against its RTL) ended without an answer after 675 s, so the
target fails::

    96       link     exit 2   675 s  INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 674 s
    96       mutant   exit 0    96 s  PASS prove-mutant-96 (mutant 96 equivalent on dlc_order_grid from reset)
    FAIL equiv-mutants: 1 of 6 proofs did not pass

Before the mends this proof stood in for the checker's undecided mutant
proof of 96 in the same way, and ``make equiv-mutants`` then passed in 6.4
minutes, with the mutant proof of 96 in 162 s::

    96       mutant   exit 0   162 s  PASS prove-mutant-96 (mutant 96 equivalent on dlc_order_grid from reset)
    PASS equiv-mutants (mutants 20 26 96 proved equivalent, 96 by induction)

As with the checker's proofs, the state before the first reset, glitches, clock
crossings and timing are not covered. The clock gates are taken as enables
sampled at the clock edge, and the memory cut assumes that a macro's read
data depend only on its contents and the history of its pins.
