Frangipani-DLC specification
============================

Frangipani-DLC converts the downlink U-plane of two antenna-carriers (AxC) from
O-RAN split 7.2 to CPRI time-domain samples. Each AxC has up to 2048 points at
up to 61.44 Msps. Sections arrive compressed on a 128-bit AXI4-Stream and are
sorted into a grid per symbol. The grid is read back in bit-reversed order,
expanded, rotated, transformed by a streaming inverse FFT, given its cyclic
prefix and sent to the CPRI framer as 32-bit samples.

The block is one flat hard macro, ``dlc``, on ASAP7, with ten SRAM macros. It
is built in two speed grades, 1105.92 MHz and 1228.8 MHz, on the same outline
and pins (see Speed grades). It was planned at about 52,000 placed cells and takes about
72,000 (see Size). It sits in a 3:1 strip between the
fronthaul packet engine (north) and the CPRI framers (south). The ports, the
section format, the register map and the behaviour at the ports are given in
the interface description (``doc/interface.rst``). This document covers what
lies behind them.

Data flow
---------

.. code-block:: text

   s_axis --> ingress --> order --+--> grid0 --+
                            |     +--> grid1 --+--> read/expand --> rotate --> IFFT --> egress --> eg_*
                            +--> staging, list                                           |
   sym_strobe --> control ----------------- control word -------------------------------+
   s_axil --> regs (clk_cfg) --> active bank (clk)

A symbol of N points is read as index i = 0 .. N-1, with bin k = bitrev(i),
first for AxC 0 and then for AxC 1, one subcarrier per enabled cycle. Both AxC
therefore travel interleaved through the whole datapath, and a symbol of both
AxC takes 2N enabled cycles.

Units
-----

==============  =========================================================================
unit            job
==============  =========================================================================
dlc_clock       divider, ``clk_cfg`` clock gate, ``cfg_phase``, reset input registers
dlc_regs        AXI4-Lite slave on ``clk_cfg``, register bank, commit request, read-back
dlc_control     strobe input, filling symbol, commit, active bank, control word, release
dlc_ingress     header parse, two-register barrel shifter, PRB extraction, classification
dlc_order       staging buffer and list, grid write arbitration, move, PRB valid maps
dlc_grid        the two grids, bit-reversed read, band mapping, expansion
dlc_rotate      phase per subcarrier, twiddle table, streamed complex multiply
dlc_ifft        eleven single-delay-feedback stages, twiddle multipliers, control queue
dlc_egress      prefix buffer, prefix insertion and replay, egress FIFO, output register
dlc_enable      flag registers of the datapath enable, one set per zone, and their gates
==============  =========================================================================

The ordering state and the results of its model check are in the ordering
chapter (``doc/ordering.rst``), and the floorplan with its derivation in the
floorplan notes (``doc/floorplan.rst``).

The wrappers ``dlc_ram_256x256``, ``dlc_ram_256x128``, ``dlc_ram_256x64``,
``dlc_ram_128x64``, ``dlc_rf_64x64`` and ``dlc_clock_gate`` hold every macro and
clock-gate cell. The project writes its own simulation model of each macro type
(``sim/``), with the kit's read timing and a plain write, because the kit's
models OR new data into the word, the 128x64 model is an empty stub and the
register file model has the wrong ports.

Clocks and resets
-----------------

=========  ================  =====================================  =====================================
clock      period            source                                 serves
=========  ================  =====================================  =====================================
clk        904 or 813.8 ps   port ``clk``                           everything except the AXI4-Lite slave
clk_cfg    1808 or 1627.6    clock gate in ``dlc_clock``, enabled   AXI4-Lite slave and register bank
           ps                every second cycle by a toggle
                             register
=========  ================  =====================================  =====================================

``clk_cfg`` is synchronous to ``clk`` and is defined as a generated clock on the
clock gate's output pin. Paths between the two clocks are ordinary single-cycle
paths with no synchronizer and no exception. ``cfg_phase`` is the registered
divider state, high in each ``clk`` cycle that begins with a ``clk_cfg`` rising
edge.

Both resets are active low and synchronous, since no ASAP7 scan flop has an
asynchronous reset. Each is registered once at the block edge in ``dlc_clock``,
``rst_n`` on ``clk`` and ``s_axil_aresetn`` on ``clk_cfg``.

* ``rst_n`` resets the datapath, the ordering state, the counters and the
  active control bank. The active bank is loaded from the register bank in the
  first cycle after ``rst_n`` ends. The control unit keeps the commit
  acknowledge through ``rst_n``, because a commit pending in the register bank
  must stay pending until that load.
* ``s_axil_aresetn`` resets the AXI4-Lite slave and the register bank, and
  clears a pending commit. The datapath runs on with the active bank. While
  both resets are asserted, the acknowledge and the request clear to 0, which
  gives the pair its value at power-up.
* While a domain's reset is asserted every clock-gate enable in that domain is
  forced on, so that the synchronous reset reaches registers behind a closed
  gate. SRAM chip enables are low during reset.
* The divider's toggle register has no reset and runs through both resets, so
  ``clk_cfg`` and ``cfg_phase`` never stop. Its gate is not forced on.

Modes
-----

=======  ===================================================================
mode     description
=======  ===================================================================
func     ``clk`` at the grade's period, ``clk_cfg`` at twice that,
         ``scan_en`` and ``test_mode`` at 0
shift    every flop on ``clk`` at 5.0 ns, ``scan_en`` = 1, ``test_mode`` = 1;
         every clock gate is open, so ``clk_cfg`` equals ``clk``
=======  ===================================================================

``scan_en`` and ``test_mode`` are buffered only, never registered, because a
scanned flop on either would corrupt the shift. The 16 scan chains are stitched
by location after the first global placement and have about 690 flops each.

Datapath stream
---------------

Every unit from the grid read to the egress input moves in lockstep. A cycle in
which the datapath enable is high is a *push*. On a push every datapath
register takes its next value, and a sample enters the read unit. Between units
the stream carries, per push:

=================  =========================================================
field              meaning
=================  =========================================================
valid              a real sample; low for an empty sample
first              first sample of a symbol (AxC 0, i = 0)
axc                antenna-carrier of the sample
data[31:0]         I in [31:16], Q in [15:0], two's complement
control            the symbol's control word, meaningful with ``first``
=================  =========================================================

The pipeline moves only when it is pushed. The read unit therefore pushes empty
samples (no SRAM read) whenever no grid is ready to be read while any symbol is
still inside the transform, and the egress drops them. Empty samples only ever
fall between symbols. Every symbol drains without waiting for the next one,
sizes can change from one symbol to the next with no flush. Normally at most
two symbols are inside the transform at once. Strobes closer together than the
transform's latency of about 4,130 pushes can put more there, since a read of
128 points takes only 256 pushes. The transform's control queue has four
entries, so the read unit starts a read only while fewer than four started
symbols hold an entry, and a fifth symbol waits in its grid. The wait can give
a hold-off, as a long read does.

Control word
------------

``dlc_control`` builds one control word at each strobe that closes a grid, from
the active bank. It enters the datapath with the symbol's first sample.

============  =====  ==========================================================
field         bits   meaning
============  =====  ==========================================================
log2_size     4      n = log2 N, 7 to 11
prefix        9      Ncp, 0 to 256, and less than N: ``PREFIX_LONG`` if the strobe
                     that opened the grid had ``sym_long_prefix`` high, else ``PREFIX``
scaling       11     bit s-1 set: stage s scales by one half
phase0        16     theta of AxC 0 for this symbol, in units of 2 pi / 65536
phase1        16     theta of AxC 1
band0         20     AxC 0 band: nprb (8), k0 (11), dc_gap (1)
band1         20     AxC 1 band
============  =====  ==========================================================

The phase of AxC a follows the symbol numbers, so that a lost strobe costs no
phase. From one symbol to the next it changes by -f0 (N + Ncp) Ts modulo one
turn, with the Ncp of the new symbol, as the upconversion of 3GPP TS 38.211
(NR; Physical channels and modulation), clause 5.4, needs behind a radio whose
oscillator runs freely at f0. The advance into a long-prefix symbol therefore
differs from the normal step. It is 0 for the first symbol closed after
``rst_n``. For a later closed symbol s, with p the symbol closed before it,

  theta_a(s) = (theta_a(p) + step_a ((s - p) mod 256) + (long(s) ? long_a - step_a : 0)) mod 65536,

where step_a and long_a are the AxC's phase step and long-prefix advance
(``PHASE_STEP0``, ``PHASE_LONG0`` and so on) in force for s, and long(s) is the
flag that came with the strobe that opened s. A long symbol s = p + 1 thus
gets theta_a(p) + long_a. A long symbol hidden between p and s by a lost strobe
loses its extra advance. At a strobe that loads a commit, the new values apply
to the symbol that it closes: its phase grows by the new step and long
advance, and its release time is the new ``RELEASE`` after its opening strobe.

The product takes three registered stages after the closing strobe, so the
control word and ``symbol_close`` follow the strobe by four cycles. The
second stage forms long_a - step_a beside the partial products, and the third
adds it with them. The read unit waits for the word, since it starts a grid
only with a word in its queue.

Inside the transform the control word travels in a queue of four entries beside
the stages, since the delay words are full and nothing rides with the samples.
It is released to each stage, and to the egress, a fixed number of pushes after
its symbol's first sample entered. The latency in pushes is the same for every
size. Each stage takes its bypass and scaling settings at that sample.

Arithmetic
----------

This section is the bit-exact definition that the reference model
(``model/dlc_model.py``) and the RTL share.

Convergent rounding
~~~~~~~~~~~~~~~~~~~

``round(x, f)`` divides the integer x by 2\ :sup:`f` and rounds to the nearest
integer, ties to the even one. All results are then taken modulo 2\ :sup:`16`
as 16-bit two's complement (``wrap16``); the scaling settings are chosen by the
user to avoid overflow.

Expansion
~~~~~~~~~

A PRB holds a 4-bit exponent e and 24 signed 9-bit mantissas (I0, Q0, I1, Q1,
..., I11, Q11 for resource elements 0 to 11). The exponent is clipped to 6, and
each mantissa m becomes the 15-bit value m * 2\ :sup:`min(e,6)`, sign-extended
to 16 bits.

Band mapping
~~~~~~~~~~~~

For AxC a with band (nprb, k0, dc_gap) and bin k of an N-point symbol:

1. u = (k - k0) mod N.
2. If dc_gap is set: u = 6 nprb gives zero (the DC bin), and u > 6 nprb is
   replaced by u - 1.
3. If u >= 12 nprb the bin gives zero.
4. Otherwise the PRB is p = u div 12 and the resource element r = u mod 12.
   If the grid's valid bit for (a, p) is clear, the bin gives zero; else it
   gives the expanded I and Q of element r of PRB p.

Twiddle table
~~~~~~~~~~~~~

``W(e)`` for e = 0 .. 2047 represents exp(+j 2 pi e / 2048) as two 16-bit
integers (c, s) in units of 2\ :sup:`-14`. For e' = 0 .. 256,
C(e') = round-half-away(16384 cos(2 pi e' / 2048)) and S(e') likewise with sin.
With quadrant q = e div 512 and f = e mod 512, the first-quadrant value is
(C(f), S(f)) for f <= 256 and (S(512-f), C(512-f)) otherwise. It is then turned
by q quarter turns, each mapping (c, s) to (-s, c).

The complex product of x = (xi, xq) and W(e) is

  yi = wrap16(round(xi c - xq s, 14)),  yq = wrap16(round(xi s + xq c, 14)).

Every rotation in the design, trivial, constant or general, gives exactly this
result. For e a multiple of 512 the product is exact (a swap and negation).

Rotation
~~~~~~~~

Each subcarrier (AxC a, bin k) is multiplied by W(e) with

  e = ((theta_a >> 5) - ((k Ncp) mod N) * 2048 / N) mod 2048.

The ramp term is phi_k = -2 pi k Ncp / N, which starts the transform's output
Ncp samples before its end, so that the prefix needs only a prefix-length
buffer. ``theta_a >> 5`` truncates the 16-bit phase to 11 bits.

Inverse FFT
~~~~~~~~~~~

The transform is radix-2\ :sup:`k` decimation in time, with bit-reversed input
and natural-order output, as single-delay-feedback stages. Per AxC, p is the
sample's index within the symbol (0 .. N-1). Stage s (1 .. 11) combines pairs
2\ :sup:`s-1` samples apart, which is a delay of 2\ :sup:`s` interleaved
samples.

Stages are grouped. With ``TWIDDLE_MULTIPLIERS`` = T the group sizes are:

===  ==================
T    groups (stages)
===  ==================
2    4, 4, 3
3    3, 3, 3, 2
4    3, 2, 2, 2, 2
5    2, 2, 2, 2, 2, 1
===  ==================

A general twiddle multiplier stands ahead of every group but the first. For a
group that starts after stage s0 (M = 2\ :sup:`s0`) and holds k stages, of
which k' = min(k, n - s0) are active for the symbol (B = 2\ :sup:`s0+k'`), a
sample at index p is multiplied by W(e) with

  r = p mod B,  q = bitrev_k'(r div M),  j = r mod M,  e = (q j 2048 / B) mod 2048.

If k' <= 0 the multiplier passes the sample unchanged.

Inside a group, stage s = s0 + t (t = 1 .. k) is a radix-2 butterfly stage.
For an active stage (s <= n) at index p with h = 2\ :sup:`s-1`:

* the top input is the sample of index p - h when p mod 2h >= h, held in the
  delay;
* the bottom input x is first multiplied by W(u 2048 / 2\ :sup:`t`) with
  u = (p div M) mod 2\ :sup:`t-1` (trivial for t <= 2, the W8 constant for
  t = 3, the W16 constant for t = 4);
* the outputs are top + x at index p - h and top - x at index p, each halved by
  ``round(., 1)`` when the stage's scaling bit is set, and ``wrap16`` in any
  case.

A stage with s > n passes every sample through its own delay unchanged, so the
latency is the same for every size. The output for AxC a is the natural-order
sequence y[0] .. y[N-1], which is x[N-Ncp], .., x[N-1], x[0], .. x[N-Ncp-1] of
the symbol because of the ramp.

Single-delay-feedback stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage s with delay D = 2\ :sup:`s` works on the push index t, counted from the
symbol's first sample at the stage input. With the stage's phase bit b = bit s
of t:

* b = 0, or the stage bypassed, or an empty sample: the output is the delay's
  oldest sample, and the input enters the delay;
* b = 1: the output is the butterfly's sum, and the difference enters the
  delay.

Its latency is D pushes. Stages 1 to 6 keep their delays in flops. Stages 7 to
11 keep them in memories (``u_delay7`` .. ``u_delay11``) of 2, 2, 2, 4 and 8
samples per word. A single-port delay reads one word and writes one word back in
different pushes of each word period.

Egress
------

The transform's output for one AxC starts at x[N-Ncp]. Per AxC the first Ncp
outputs are sent as the prefix and written to the prefix buffer (both AxC of
one index in one 64-bit word, AxC 0 in the low half), the next N-Ncp are sent,
and then the prefix buffer is replayed as the last Ncp samples: N+Ncp samples
per AxC, interleaved AxC 0, AxC 1.

The prefix buffer is single-port and holds one symbol's prefix, so the next
symbol's prefix must not be written before the replay has read it. The datapath
is therefore held while a replay is unfinished and the sample at the egress
input is the first sample of the next symbol. Empty samples and the rest of the
current symbol pass meanwhile. Holding the datapath for the whole replay
instead would leave the pipeline stopped with empty samples ahead of the next
symbol, and the framer would miss pulls at every symbol boundary.

Samples leave through a FIFO of 32 entries in flops. Its almost-full flag is
set at 28 entries and stops the datapath with four entries to spare. The depth
is set by the smallest sizes (see Throughput and latency). The FIFO's read
side, the output register, the replay counter and the prefix reads run on
their own enable, never on the datapath enable.

Each symbol's output is released a programmable delay after the strobe that
opened its grid (register ``RELEASE``), so that the block's latency is fixed.
The first sample of a symbol leaves no earlier than that strobe's cycle plus
the delay. Since the strobe period is the length of the symbol that fills in
it, a long-prefix symbol and a normal one leave back to back. The control unit
counts the cycles since the last strobe, and at a strobe that closes a grid it
starts the release timer for the delay less that count, or releases at once
if the count has passed it. The count saturates at 2\ :sup:`18` - 1, so a
symbol closed after a longer pause in the strobes is released at once and
dropped. A strobe that arrives while the timer is still running releases the
pending symbol at once and restarts the timer.

A symbol that misses its release time is not sent late, because a late symbol
would make every later one late too. The egress counts the release pulses and
numbers the symbols in order of arrival, both modulo 16:

* A symbol whose first sample enters the FIFO after its release is dropped
  whole.
* A symbol that has not started, or is still being sent, when the next
  symbol's release comes is cut. What is left of it in the FIFO and its
  replay are dropped. Samples already in the output register still leave.
* Dropping reads the FIFO at one entry per cycle without offering it, whatever
  ``eg_ready`` does. The datapath therefore never waits on the framer past the
  next release, and the output is back on schedule with the first symbol that
  was in the FIFO before its release.
* ``UNDERRUNS`` counts each dropped or cut symbol once.

The replay reads of the next symbol wait until the current symbol's replay has
ended, so that cancelling a replay never touches the next symbol's reads.

A prefix as long as its symbol, which only a symbol out of range can have,
ends on the last pair, and that pair is written one push after the symbol's
last sample. The hold then begins at the push of that write, and a drop or cut
of the symbol before or at the write leaves no replay read behind it.

Throughput and latency
----------------------

One subcarrier enters per push, so a symbol of N points takes 2N pushes, and
4,096 for 2048 points. At 61.44 Msps with Ncp = 144 a symbol carries 2 x 2,192
= 4,384 output samples. At 1105.92 MHz it lasts 39,456 cycles, one sample
every nine cycles, and the figures of this section up to the subsection on
the 1228.8 MHz grade are those of that clock. At 1228.8 MHz it lasts 43,840
cycles, one sample every ten cycles.

The first symbol of each half subframe has a longer prefix, 176 samples at
2048 points and 30 kHz, so it lasts 40,032 cycles. The timing unit marks it
with ``sym_long_prefix`` at the strobe that opens it, and its control word
carries ``PREFIX_LONG``. Each symbol is released ``RELEASE`` cycles after the
strobe that opened its grid. The strobe period that follows is the symbol's
own length, so with S_s the strobe that opens symbol s, the symbol leaves in
[S_s + RELEASE, S_{s+1} + RELEASE), and symbols of both lengths leave back to
back. Counted from the closing strobe, the next release came 576 cycles
(at either spacing) before a long symbol was out. Its tail was cut in every
half subframe, and in the cycle model the symbol after it was dropped as
well, because its first sample had waited behind the cancelled replay.

The transform holds about 4,130 pushes of samples (4,094 in its delays and the
rest in registers), about one symbol. With the framer taking a sample every
nine cycles, the pipeline moves only as fast as the output drains it. A
symbol's first sample therefore reaches the egress long after its strobe, and
the release delay must cover that.

Between two symbols the pipeline holds at least 4,130 - 2N empty pushes, and
more when the next grid closes after the read of the previous one has ended.
They pass only after the last body sample of the earlier symbol has entered
the FIFO, and must have passed by the next release. They get the prefix replay
and the FIFO's content to do it, (MARK + 2 Ncp) R cycles for a framer period of
R cycles and an almost-full mark of MARK entries. By this count a mark of four
falls short at 30 kHz spacing with 512, 256 and 128 points. The cycle model
(``model/release_model.py --fifo --cycles-per-sample 9``) falls shorter still, because the read of
the next grid waits for its closing strobe and the pushes wait one framer
period for the FIFO to fall below the mark. For a normal symbol after a normal
one at RELEASE 72,456 and pipelines of 4,140 and 4,300 pushes, the empty
pushes overrun the next release by:

=====  ===  ===  ==========  ============
N      Ncp  R    count       cycle model
=====  ===  ===  ==========  ============
512    36   36   380 to 540  585 to 745
256    18   72   748 to 908  899 to 1,059
128    9    144  716 to 876  894 to 1,054
=====  ===  ===  ==========  ============

The next symbol then reaches the FIFO after its release and is dropped. The
FIFO therefore holds 32 entries with the mark at 28. At that mark and RELEASE
the cycle model puts the first sample of each symbol into the FIFO at least
24 cycles before its release, for every carrier at 30 kHz.

The carriers are those of 15 and 30 kHz spacing: a normal symbol period T of
78,912 or 39,456 cycles, Ncp = 9N/128, a long prefix of Ncp + N/128 or
Ncp + N/64 on every 7th or 14th symbol, and R = 36864/N or 18432/N cycles per
output sample. We checked each with a cycle model of the pipeline, the FIFO,
the replay hold, the release and the drop rules (``model/release_model.py
--table --cycles-per-sample 9``, pipelines of 4,140 and 4,300 pushes). Each run covers one half
subframe and one more symbol, once from the long symbol and once from the
middle of a half subframe. A RELEASE is good when every sample leaves exactly
R cycles after the one before from the first sample on, with no hold-off, drop
or cut, in all four runs:

==============  ======  ==============  =======  =====================  ====================
carrier         Ncp     long Ncp        R        good RELEASE, mark 28  good RELEASE, mark 4
==============  ======  ==============  =======  =====================  ====================
30 kHz, N 2048  144     176             9        56,500 to 78,500       58,000 to 78,500
30 kHz, N 1024  72      88              18       65,000 to 78,500       72,500 to 78,500
30 kHz, N 512   36      44              36       70,000 to 78,500       none
30 kHz, N 256   18      22              72       44,500 to 78,500       none
30 kHz, N 128   9       11              144      44,500 to 78,500       none
15 kHz, any N   9N/128  9N/128 + N/128  36864/N  84,000 to 157,500      84,000 to 157,500
==============  ======  ==============  =======  =====================  ====================

The ranges were searched in steps of 500 cycles up to two normal symbol
periods. The timer runs from the close for RELEASE less the closed symbol's
period, and a close that comes first ends it and releases the symbol, so the
search stops below 78,912 at 30 kHz and 157,824 at 15 kHz. The lowest values
are set by the long
symbol, which has the least time from its close to its release. At 15 kHz it
needs 4,302 cycles to cross the 4,300-push pipeline, after reset and in steady
state alike, so the range starts at 83,790, or 84,000 in steps of 500. The
old range moved by one normal period would start at 83,412, and there the
long symbols are dropped.

A framer stop also bounds RELEASE from above. During a stop the FIFO holds a
released symbol and the pipeline stands, so the read of the next grid waits
from its strobe until the next release drops what blocks it. Its 2N reads must
then end before that grid reopens, two symbol periods less RELEASE later. In
the cycle model the largest RELEASE with no hold-off after a stop of any
length is 2T - 2N - 1 (74,815 at 2048 points and 76,863 at 1024, 30 kHz, and
153,727 at 2048 points, 15 kHz). The register depth of the RTL adds a few tens
of cycles to the one cycle of the model.

The reset value of RELEASE, 67,456, serves the reset carrier (2048 points,
Ncp 144 and 176, 30 kHz). We give 72,456 for every carrier at 30 kHz spacing,
and 84,000 to 157,500 serve at 15 kHz, up to 153,727 if a stop must cause no
hold-off. In the cycle model the read of a grid at 2048 points and 67,456 ends
12,992 cycles before the grid must reopen. After an 80,000-cycle framer stop
in the middle of a symbol, at 2048 or 1024 points and 67,456, two symbols are
cut and two dropped, and the output is back on schedule from the sixth
symbol. Under the earlier rule, which sent a late symbol at once, every later
symbol stayed late and each strobe from the fourth on waited for a grid.

The testbench runs, at the framer periods of the 1228.8 MHz grade (below),
the sustained workload at the reset size, prefixes and RELEASE (2048 points,
30 kHz, 15 symbols with the long prefix on the first and the last), 512 points
at 30 kHz and 72,456 (15 symbols from the middle of a half subframe), 256
points at 15 kHz and 100,000 (8 symbols with the long prefix on the first and
the last), and the stop at 1024 points. Each run
checks that no pull is missed outside the stop and that every whole symbol
starts within R + 3 cycles of its release. The three sustained runs also
check that every sample leaves exactly R cycles after the one before and that
``UNDERRUNS`` reads 0.

In the sustained runs the framer pulls two cycles after each release, one
cycle before the block offers the first sample. Each symbol's first sample is
therefore taken R + 2 cycles after its release, the latest of any pull phase,
and its last sample two cycles after the next release. Such a symbol is sent
whole and must not be counted in ``UNDERRUNS``.

The model leaves out the release pulse's registers, the strobe latency of the
ordering unit, the grid memory's read latency and the control queue, and it
holds the pipeline at a fixed length. It keeps the output and skid registers
only in the cut rule: at the next release a symbol with at most two samples
left, or one if the framer took a sample in the cycle before, is not cut.

1228.8 MHz grade
~~~~~~~~~~~~~~~~

The 1228.8 MHz grade (``clk`` at 813.8 ps) sends 122.88 Msps at 2048 points
and 30 kHz, one output sample every ten cycles, so every framer period is 10/9
of the one above: R = 20480/N cycles at 30 kHz and 40960/N at 15 kHz. A
2048-point symbol lasts 43,840 cycles with Ncp 144 and 44,480 with Ncp 176,
and still takes 4,096 pushes. The same search of the cycle model
(``model/release_model.py --table``, ten cycles per sample by default, nine
with ``--cycles-per-sample 9`` for the table above), with pipelines of 4,140
and 4,300 pushes, gives:

==============  ======  ==============  =======  =====================  ====================
carrier         Ncp     long Ncp        R        good RELEASE, mark 28  good RELEASE, mark 4
==============  ======  ==============  =======  =====================  ====================
30 kHz, N 2048  144     176             10       59,500 to 87,500       61,500 to 87,500
30 kHz, N 1024  72      88              20       65,500 to 87,500       74,500 to 87,500
30 kHz, N 512   36      44              40       61,000 to 87,500       none
30 kHz, N 256   18      22              80       49,000 to 87,500       none
30 kHz, N 128   9       11              160      49,000 to 87,500       none
15 kHz, any N   9N/128  9N/128 + N/128  40960/N  93,000 to 175,000      93,000 to 175,000
==============  ======  ==============  =======  =====================  ====================

The search again stops below two normal periods, 87,680 at 30 kHz and 175,360
at 15 kHz. Searched to the cycle below each range, the lowest values good for
both pipelines are 59,106
at 2048 points, 65,351 at 1024, 60,873 at 512 and 48,782 at 256 and 128. At
1024 points the long symbol sets it: 500 cycles lower its own first sample
misses the release. At 512 points a normal symbol sets it: 500 cycles lower
every other symbol reaches the FIFO after its release and is dropped. At
15 kHz the long
symbol needs 4,302 cycles from its close, so the range starts at its period,
88,320, plus 4,302, or 92,622. A framer stop causes no hold-off up to
2T - 2N - 1, 83,583 at 2048 points and 85,631 at 1024, 30 kHz, and 171,263
at 2048 points, 15 kHz (``--bound``).

The reset value stays 67,456. It lies in the range of the reset carrier
(2048 points, Ncp 144 and 176, 30 kHz), 8,350 cycles above its lowest value
and 16,127 below the stop bound, and at this grade it also serves every other
carrier at 30 kHz, at 1024 points with the least room, 2,105 cycles. The
read of a grid at 2048 points and 67,456 ends 21,329 cycles before the grid
must reopen. After an 80,000-cycle framer stop at 2048 or 1024 points, two
symbols are cut and two dropped and the output is back on schedule from the
sixth symbol, as at nine cycles per sample. We keep 72,456 for every carrier
at 30 kHz, 7,105 cycles above the lowest value at 1024 points and 11,127
below the stop bound at 2048. At 15 kHz 90,000 now drops the long symbols, so
the grade takes 100,000, the old value scaled by 10/9 and 7,378 cycles above
the lowest value. At this grade a mark of four still falls short at 512, 256
and 128 points: for a normal symbol after a normal one at 72,456 the cycle
model puts the first sample into the FIFO 486 to 646, 688 to 848 and 609 to
769 cycles after its release, and 95, 175 and 335 cycles before it at mark 28
(``--fifo``).

A register added to the transform lengthens the pipeline by a push, which
moves the lowest good RELEASE up by about one framer period. In the cycle
model 67,456 holds the rate at 1024 points up to a pipeline of 4,410 pushes
and at 512 points up to 4,448, 72,456 up to 4,660 and 4,573, and both at
2048, 256 and 128 points, like 100,000 at 15 kHz, up to 4,800 or more, the
end of the search, each length checked in turn from 4,300 on. The values
above therefore hold for a pipeline of 4,140 pushes and for every length from
4,300 to 4,410.

The RTL has more room than the cycle model's longer pipeline. In throw-away
runs of the regression's 1024-point cases with other values of RELEASE, the
RTL held the rate at 30 kHz down to 61,900 and lost the long symbol at its
first pull at 61,800, so 67,456 leaves it about 5,550 cycles, near 280 pushes
at R = 20. At 15 kHz it held the rate at 92,600 and dropped both long
symbols at 92,400, about 7,400 cycles below 100,000.

Datapath enable
---------------

The datapath enable is low when the almost-full flag is set, when a replay holds
the next symbol (see Egress), or when there is neither a grid to read nor a
symbol to drain. Each of
these three flags is a register, duplicated once in each floorplan zone (read,
rotation, IFFT flop stages, IFFT RAM stages, egress input) with the same
next-state logic. Each zone's copies are combined by gates and buffers only
onto that zone's clock-gate enables and SRAM chip enables. No register stands
between a flag and the pins that it stops, so the enable reaches every datapath
register and SRAM enable in the cycle after the flag is registered, with no
multicycle exception.

Memory reads under stall
~~~~~~~~~~~~~~~~~~~~~~~~

A macro drives unknown read data after a cycle in which its chip enable is low.
Each memory wrapper therefore has a hold register that loads the macro output
only on a stalled edge that directly follows a read. The consumer's capture
register takes the hold register if it is loaded, and the macro output
otherwise. Read data is thus used on the first push after the read, whatever
the stall pattern, in every memory on the chain (grids, staging, delays 7 to 11,
prefix).

Memories
--------

=====================  ====================  ======================================
instance               macro                 use
=====================  ====================  ======================================
u_order/u_staging      fakeram7_256x256      staging buffer, one PRB per word
u_order/u_list         fakeram_256x64        staged-PRB list
u_grid/u_grid0         fakeram7_256x256      grid 0 (AxC 0 in words 0-127)
u_grid/u_grid1         fakeram7_256x256      grid 1
u_ifft/u_delay7        fakeregfile_64x64     stage 7 delay, 128 samples
u_ifft/u_delay8        fakeram7_128x64       stage 8 delay, 256 samples
u_ifft/u_delay9        fakeram_256x64        stage 9 delay, 512 samples
u_ifft/u_delay10       fakeram_256x128       stage 10 delay, 1024 samples
u_ifft/u_delay11       fakeram7_256x256      stage 11 delay, 2048 samples
u_egress/u_prefix      fakeram_256x64        prefix buffer, up to 256 per AxC
=====================  ====================  ======================================

Timing rules
------------

At SS, 0.63 V, 100 C, the 1105.92 MHz grade's 904 ps less 27 ps of
uncertainty and 5% derate leaves about 830 ps of logic and wire, of which a
scan flop takes about 100. The rules below hold at both grades, and the
tighter budget of the 1228.8 MHz grade is given under Speed grades.

* An SRAM output (218 ps at SS) goes straight into its capture register.
  Address, data and enables come from registers placed in the pin channel.
* Multipliers take three stages. No adder wider than 20 bits shares a stage with
  other arithmetic. The barrel shifter takes two stages. Twiddle tables are read
  in a stage of their own.
* Every unit's outputs are registered. Nets that cross more than one zone get a
  register at each end.
* The datapath enable gets one cycle from its flag registers to the clock-gate
  enable and chip-enable pins, less the clock gates' earlier clock arrival.

Speed grades
------------

Releases 2.1 and 2.2 are the 1105.92 MHz grade (18 x 61.44 MHz). Release 3.0
is the 1228.8 MHz grade, for a gateway whose core PLL runs at 20 x 61.44 MHz.
It carries release 2.2's function in its base layers, and ``ID`` reads
0x444C4303 (base-layer version 3, metal revision 0). Both grades have the same
outline (377.028 x 128.52 um), the same pins in the same order and the same
abstract, and the same port budgets in picoseconds, except that the scan
ports get half the period. Each grade has its own
sign-off configuration and limits, ``signoff/dlc.toml`` for the slower one (in
the commits of releases 2.1 and 2.2) and ``signoff/dlc_1229.toml`` for the
faster one.

==========================================  ======================  ======================
item                                        1105.92 MHz             1228.8 MHz
==========================================  ======================  ======================
``clk``                                     904 ps                  813.8 ps
``clk_cfg``                                 1808 ps                 1627.6 ps
scan shift, 16 chains                       5.0 ns                  5.0 ns
output samples at 2048 points, 30 kHz       one every 9 cycles      one every 10 cycles
pushes per 2048-point symbol of both AxC    4,096                   4,096
assumed power of a 256x256 / 256x128 /      3.0 / 2.0 / 1.2 mW      3.334 / 2.223 / 1.334 mW
smaller memory
==========================================  ======================  ======================

The framer takes 122.88 Msps at the faster grade, both AxC of a 2048-point,
30 kHz carrier interleaved. The memories' power was scaled from the slower
grade by 20/18 and rounded up. The memories have typical-only models, so
every figure of this grade that rests on their timing or power is an estimate.

Timing at 813.8 ps
~~~~~~~~~~~~~~~~~~

At SS, 27 ps of setup uncertainty and 5% derate leave about 750 ps for a path
from flop to flop, and about 650 ps of logic and wire beside a scan flop. The
pipeline rules under Timing rules are unchanged. The grade is signed off to
these limits:

* Setup at SS closes at zero slack or better.
* Hold at FF is at least +8 ps in functional mode and in scan shift. A flat
  analysis of the chip reads hold 4 to 6 ps lower than the block alone.
* Uncertainty is 27 ps for setup and 8 ps for hold, with 5% derate on cells
  and nets.
* Clock skew is at most 80 ps, SLVT cells are at most 25% of all cells, and
  the static drop is at most 3% per rail.

Strobe periods
~~~~~~~~~~~~~~

A carrier of N points has Ncp = 9N/128. The long prefix is Ncp + N/64 on
every 14th symbol at 30 kHz, and Ncp + N/128 on every 7th at 15 kHz. At the
1228.8 MHz grade the framer period is R = 20480/N cycles at 30 kHz and
40960/N at 15 kHz (18432/N and 36864/N at 1105.92 MHz), and a symbol, which
is also its strobe period, lasts 2 (N + Ncp) R cycles. The periods are thus
the same for every size of one spacing. A half subframe takes 552,960 cycles
at 1105.92 MHz and 614,400 at 1228.8 MHz, 0.5 ms at either spacing.

=======  ====  ===  =====  ====  ======  ======  ====  ======  ======
\                          1105.92 MHz grade     1228.8 MHz grade
-------------------------  --------------------  --------------------
spacing  N     Ncp  long   R     normal  long    R     normal  long
                    Ncp
=======  ====  ===  =====  ====  ======  ======  ====  ======  ======
30 kHz   2048  144  176    9     39,456  40,032  10    43,840  44,480
30 kHz   1024  72   88     18    39,456  40,032  20    43,840  44,480
30 kHz   512   36   44     36    39,456  40,032  40    43,840  44,480
30 kHz   256   18   22     72    39,456  40,032  80    43,840  44,480
30 kHz   128   9    11     144   39,456  40,032  160   43,840  44,480
15 kHz   2048  144  160    18    78,912  79,488  20    87,680  88,320
15 kHz   1024  72   80     36    78,912  79,488  40    87,680  88,320
15 kHz   512   36   40     72    78,912  79,488  80    87,680  88,320
15 kHz   256   18   20     144   78,912  79,488  160   87,680  88,320
15 kHz   128   9    10     288   78,912  79,488  320   87,680  88,320
=======  ====  ===  =====  ====  ======  ======  ====  ======  ======

The good ranges of ``RELEASE`` at both clocks are given under Throughput and
latency.

Counter widths
~~~~~~~~~~~~~~

Every register that counts cycles was checked against the longest interval
that it must span at 813.8 ps. That is two strobe periods of a 15 kHz carrier
at 2048 points, one of them with the long prefix, 87,680 + 88,320 = 176,000
cycles (158,400 at 904 ps). A larger ``RELEASE`` releases each symbol at the
strobe that closes the next one, and the count since the last strobe reaches
it when one strobe is lost. Registers that
count pushes, FIFO entries or symbols do not depend on the clock, because a
symbol takes 2N pushes at either grade. They are listed for completeness.

==================================  =======  ====  =============  =======  =======
register                            counts   bits  largest value  limit    margin
==================================  =======  ====  =============  =======  =======
``RELEASE`` and its copies          cycles   18    175,999        262,143  86,144
``u_control/elapsed``, held at the  cycles   18    176,004        262,143  86,139
limit
``u_control/elapsed_closed``        cycles   18    176,004        262,143  86,139
``u_control/timer_count``           cycles   18    88,315         262,143  173,828
``u_grid/drain_count``              pushes   13    4,608          8,191    3,583
``u_grid/push_count`` and           pushes   13    4,096          8,191    4,095
``read_pushes``
ages in ``u_ifft/u_queue``          pushes   13    4,129          8,191    4,062
``u_egress/u_fifo/level``           entries  6     32             63       31
==================================  =======  ====  =============  =======  =======

The copies of ``RELEASE`` are its field in the register bank, in the
control unit's sampled and active banks and in ``u_control/release_closed``.
The queue ages stop one push after the age of 4,128 at which a word
retires, with two twiddle multipliers as built.

The count since the last strobe starts at 5 (``ELAPSED_START``), so at a
close it reads the strobe period plus 4, 88,324 after a long symbol and
176,004 after a lost strobe. The timer starts at ``RELEASE`` less that count,
which is below the next strobe period less 4, and never above ``RELEASE``.
The RTL has no watchdog or time-out counter. These counters wrap by design:

* the push count within a symbol in each stage track (12 bits, 2N - 1 at
  most, 4,095 at 2048 points) and the word counts of the delay memories;
* the FIFO pointers (5 bits, 32 entries);
* the egress release count and symbol indices (4 bits, modulo 16);
* the event counters of the register map (32 bits), whose rates of PRBs,
  sections, strobes and symbols the air interface sets at either grade.

Unit boundaries
---------------

The top (``rtl/dlc.v``) fixes every unit's ports. What crosses between units:

==========================  ==============  ===================================================
signal                      from, to        meaning
==========================  ==============  ===================================================
reset_n, cfg_reset_n        clock, all      registered resets of ``clk`` and ``clk_cfg``
gate_test                   clock, all      ``scan_en`` or ``test_mode``: opens every clock gate
bank[154:0]                 regs, control   register bank on ``clk_cfg``: [3:0] log2 N, [12:4]
                                            Ncp, [23:13] scaling, [41:24] release, [61:42]
                                            band0, [81:62] band1, [97:82] phase step 0,
                                            [113:98] phase step 1, [122:114] long Ncp,
                                            [138:123] long advance 0, [154:139] long
                                            advance 1; a band is {dc_gap, k0, nprb}
commit_request, commit_ack  regs, control   toggles; a commit is pending while they differ.
                                            ``rst_n`` alone keeps both
strobe, strobe_number       control         registered ``sym_strobe`` and ``sym_number``, high
                                            in the cycle after the edge that sampled the strobe;
                                            ``sym_long_prefix`` is registered beside them
filling_valid,              control         F and whether it exists, updated one edge after
filling_symbol                              ``strobe``
symbol_close,               control, grid   one pulse for every strobe but the first after
symbol_control[95:0]                        ``rst_n``, four cycles after ``strobe``, with the
                                            control word of the closed symbol
release_pulse               control,        the release time of the oldest unreleased symbol
                            egress
prb_*                       ingress,        one classified PRB per handshake; class 0 filling,
                            order           1 staged, 2 late, 3 ahead; slot {AxC, PRB};
                                            data [219:216] exponent, mantissa m in
                                            [9m+8:9m]
ingress_hold                order,          hold ``s_axis_tready`` low (move or hold-off)
                            ingress
grid_write*                 order, grid     write of one PRB word into grid 0 or 1
valid_map0, valid_map1      order, grid     PRB valid bits of grid 0 and 1, bit {AxC, PRB}
grid_ready,                 order, grid     a closed grid waits to be read; exactly one for
grid_ready_index                            each ``symbol_close``, in the same order
read_start, read_done       grid, order     the read of the ready grid began; it ended, and
                                            the grid may be written from the next cycle
transform_retire            ifft, grid      one pulse, a cycle late, for each transform
                                            control word whose symbol has left the stages
run_next                    grid, enable    next value of the run flag: a grid to read or a
                                            symbol to drain
almost_full_next,           egress,         next values of the almost-full and replay flags
replay_next                 enable
enable_*                    enable, units   the zone's datapath enable: high on a push
read_*, rotate_*, ifft_*    datapath        the stream of the datapath; control fields are
                                            symbol_control[55:0], [23:0] and [12:0]
count_*                     units, regs     counters on ``clk``, read by the register bank
==========================  ==============  ===================================================

The memory wrappers take a ``chip_enable`` that the user has already combined
with its zone enable by gates only, and an ``advance`` that is the enable of
the registers that capture the read data.

Size
----

The plan counted about 52,000 placed cells. Release 1.1 takes 58,005:
52,856 from synthesis and about 5,100 that the layout adds. The figures are
from the layout of the RTL with hash ``49fdb5304830`` (``scripts/unit_cells.py``
on the synthesized netlist and ``scripts/layout_cells.py`` on the routed
database). A cell that no register of its own unit holds counts with the
registers or memory that it feeds.

==========  =========  =========  =======  =======  ======
unit        registers  inverters  buffers  logic    total
==========  =========  =========  =======  =======  ======
u_ifft      8,690      5,264      58       14,582   28,594
u_rotate    734        1,110      43       3,050    4,937
u_grid      1,607      1,071      10       1,923    4,611
u_order     1,448      1,213      4        1,775    4,440
u_egress    1,630      358        3        1,268    3,259
u_control   947        960        1        952      2,860
u_ingress   883        352        9        976      2,220
u_regs      238        152        0        602      992
others      19         875        0        49       943
all         16,196     11,355     128      25,177   52,856
==========  =========  =========  =======  =======  ======

The logic column holds the ten memories. The layout adds, by the step that
places them:

=========================  =======
kind                       cells
=========================  =======
port buffers               313
clock tree buffers         767
hold cells                 2,070
repair buffers             2,471
logic rebuilt by repair    204
tie cells                  264
synthesized cells removed  -931
taps and row end cells     5,884
=========================  =======

Taps and row ends are not counted as placed cells, and neither are filler
and decap cells. ``runs/hold-cells.rst`` gives the hold cells by the end
they serve, and ``runs/baseline-1.0.rst`` the same tables for release 1.0
(62,573 synthesized, 71,826 placed, 5,045 hold cells).

The kit's flops have only an inverted output (DFFHQN, and SDFH for scan),
and synthesis keeps every register's stored polarity so that the
equivalence check and the sign-off's register match can pair it with the
RTL. In release 1.0 nearly one inverter stood beside each register, 4,693
of them alone between two flops. In release 1.1 the transform's delay lines
store every other stage inverted, which leaves 772 between two flops, and
clock gates took the hold multiplexers, and the inverters that fed them, off
the enable-held banks. ``scripts/inverter_kinds.py`` sorts the inverters by
what drives and reads them (``runs/release-1.1.rst``).

RTL freeze
----------

The RTL is frozen at commit ``f549579`` (``sha256sum rtl/*.v | sha256sum``
gives ``ed87066e349b``), after the first whole layout and sign-off run. From
here on, every change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, named in its commit message and in the run record
that follows it.

The egress FIFO, the drop and cut rules and the phase rule changed after the
freeze, for the review findings R22 to R24 (hash ``b0686065e622``, run record
``runs/second-review.rst``). The release now counts from the strobe that
opens a grid, and ``sym_long_prefix`` with ``PREFIX_LONG`` gives the long
prefix of the first symbol in each half subframe, for finding R25, and
``PHASE_LONG0`` and ``PHASE_LONG1`` give the phase advance into such a
symbol, for R30 (hash ``286a4233e8d8``, run record ``runs/long-prefix.rst``).

Release 1.1 changed how registers are stored, for R37 and R38, with the
function and every register's name unchanged:

* The transform's flop delay lines, and a few of its single registers that
  only copy another, store every other stage inverted, so that each stage
  loads the inverted output of the one before with no inverter. The kit's
  flops have an inverted output alone, and synthesis keeps each register's
  stored polarity.
* Banks of 16 bits and more that an enable or a valid holds sit behind
  clock gates of their own, in place of a multiplexer at D and a clock
  every cycle.
* The order unit's two memory wrappers, whose reader never stalls, have no
  hold registers.

The release 1.1 RTL has hash ``49fdb5304830``. The same storage in the
rotator's data pipe, the control unit's field pipe and the grid's bin number
pipe was built and passed every bench (hash ``b83f31f81a97``). Its netlist
had 1,048 fewer cells, 859 of them inverters, but its layouts carried 2,836
to 2,941 hold cells against the 2,500 that this release allows, and it was
taken back (``runs/hold-cells.rst``). Each change was run through the unit
benches and the top-level bench, and the verification plan describes the
proof against the RTL of release 1.0.
