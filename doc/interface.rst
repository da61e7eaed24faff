Frangipani-DLC interface
========================

This is what is seen at the ports and registers of ``dlc``, in enough detail to
verify the block from. Times are in ``clk`` cycles unless stated. The block
comes in two speed grades, with ``clk`` at 1105.92 MHz (904 ps, releases 2.1
and 2.2) or at 1228.8 MHz (813.8 ps, release 3.0). The rules below hold in
cycles at both, and the symbol periods and the good range of ``RELEASE`` differ
between them. A cycle is named by the rising edge of ``clk`` that ends it, and
a transfer on a valid/ready pair happens at an edge where both are high.

Ports
-----

Every port is registered at the block edge: one flop between a pin and any
logic. The valid/ready pairs use a skid register, so that the ready path is one
gate level. ``scan_en`` and ``test_mode`` are buffered only.

=====================  ===  =====  =======  ========================================================
port                   dir  width  clock    description
=====================  ===  =====  =======  ========================================================
clk                    in   1               core clock, 1105.92 or 1228.8 MHz
rst_n                  in   1      clk      core reset, active low, synchronous
cfg_phase              out  1      clk      high in each cycle that begins with a ``clk_cfg`` edge
s_axis_tvalid          in   1      clk      ingress beat valid
s_axis_tready          out  1      clk      ingress beat accepted
s_axis_tdata           in   128    clk      beat data, byte b in bits [8b+7:8b]
s_axis_tkeep           in   16     clk      byte b present; all ones but on a last beat
s_axis_tuser           in   1      clk      first beat of a section (its header)
s_axis_tlast           in   1      clk      last beat of a section
eg_valid               out  1      clk      egress sample valid
eg_ready               in   1      clk      framer takes the sample
eg_data                out  32     clk      I in [31:16], Q in [15:0]
eg_axc                 out  1      clk      antenna-carrier of the sample
eg_first               out  1      clk      first sample of a symbol (AxC 0, first prefix sample)
sym_strobe             in   1      clk      symbol strobe from the timing unit, one cycle
sym_number             in   8      clk      number of the symbol that starts filling
sym_long_prefix        in   1      clk      the symbol that starts filling has the long prefix
s_axil_aresetn         in   1      clk_cfg  AXI4-Lite reset, active low, synchronous
s_axil_awvalid         in   1      clk_cfg  write address valid
s_axil_awready         out  1      clk_cfg
s_axil_awaddr          in   12     clk_cfg  byte address, bits [1:0] ignored
s_axil_wvalid          in   1      clk_cfg
s_axil_wready          out  1      clk_cfg
s_axil_wdata           in   32     clk_cfg
s_axil_wstrb           in   4      clk_cfg  byte enables
s_axil_bvalid          out  1      clk_cfg
s_axil_bready          in   1      clk_cfg
s_axil_bresp           out  2      clk_cfg  OKAY (0) always
s_axil_arvalid         in   1      clk_cfg
s_axil_arready         out  1      clk_cfg
s_axil_araddr          in   12     clk_cfg
s_axil_rvalid          out  1      clk_cfg
s_axil_rready          in   1      clk_cfg
s_axil_rdata           out  32     clk_cfg
s_axil_rresp           out  2      clk_cfg  OKAY (0) always
scan_en                in   1      clk      scan shift enable
test_mode              in   1      clk      test mode, opens every clock gate
scan_in                in   16     clk      scan chain inputs
scan_out               out  16     clk      scan chain outputs (low in the RTL)
=====================  ===  =====  =======  ========================================================

The AXI4-Lite master runs on ``clk_cfg``, which it can rebuild from ``clk`` and
``cfg_phase``.

Sections
--------

One packet on ``s_axis`` is one section. Its first beat, marked by
``s_axis_tuser``, is the header:

=======  =====================================================================
byte     field
=======  =====================================================================
0        symbol number, in the numbering of ``sym_number``
1        bit 0: AxC; bits 7:1 ignored
2        first PRB, 0 to 127
3        ignored
4        PRB count, 1 to 128
5        compression header: bits 7:4 IQ width (9), bits 3:0 method (1, block
         floating point)
6-15     ignored
=======  =====================================================================

The PRBs follow from the second beat on, packed byte by byte, 28 bytes each.
Byte 0 of a PRB holds the exponent in bits 3:0 (bits 7:4 ignored). Bytes 1 to
27 hold the 24 mantissas of 9 bits (I0, Q0, I1, Q1, .., I11, Q11) as one
bit string, most significant bit first: the first mantissa starts at bit 7 of
byte 1. PRB j of the section (j = 0, 1, ..) is stored at PRB first + j.

A section ends at ``s_axis_tlast``, whatever its count says. PRBs past the count
are ignored, and a PRB cut short by ``s_axis_tlast`` is dropped. ``s_axis_tkeep``
counts the bytes of the last beat; its set bits are contiguous from bit 0. A
section whose count is 0, whose first PRB plus count passes 128, or whose
compression header is not 9-bit block floating point is dropped whole and
counted in ``MALFORMED``, before any of its PRBs is written. A beat without
``s_axis_tuser`` outside a section is dropped.

Ordering
--------

A PRB is *complete* at the edge that accepts the beat holding its last byte.
It is classified against the state in force at that edge. A strobe takes effect
at the edge where ``sym_strobe`` is sampled high: a PRB complete at that edge or
later sees the new state.

======================================  ========================================================
PRB symbol, against filling symbol F    outcome
======================================  ========================================================
F                                       written to the filling grid, valid bit set
F + 1 (mod 256)                         written to the staging buffer and listed
older (F - 1 down to F - 127)           dropped, counted in ``LATE``
F + 2 up to F + 128, or no F yet        dropped, counted in ``AHEAD``
======================================  ========================================================

Each strobe sets F to ``sym_number``, closes the filling grid, which becomes
ready to read, and opens the other grid for symbol F. Opening clears the grid's
valid map and moves every staged PRB of symbol F into it. Staged PRBs of another
symbol are dropped and counted in ``LATE``. A strobe number that is not the
previous one plus one is counted in ``SKIPS``. The first strobe after ``rst_n``
closes nothing and is not counted in ``SKIPS``.

Strobes may come at any spacing. A strobe sampled during a staging move or a
hold-off waits, and waiting strobes are taken one at a time in order, each with
the move or hold-off that its own grid needs. ``s_axis_tready`` is low while a
strobe waits. A strobe sampled in the last cycle in which ``s_axis_tready`` is
low can be taken after it, with ``s_axis_tready`` high for one cycle between.
The rules of this section hold while at most four strobes wait, and so whenever
at most four strobes are sampled in any one stretch of ``s_axis_tready`` low. A
hold-off lasts until the read of the grid ends (see the bound below), so up to
four further strobes may come within that read. With more strobes waiting the
block's behaviour is not specified, and a core reset may be needed.

``sym_long_prefix`` is sampled only in the cycle that samples ``sym_strobe``
high. When it is high, symbol F has the long prefix, and the control word built
at its close carries ``PREFIX_LONG`` in place of ``PREFIX``. A symbol keeps the
flag of the strobe that opened its grid, even when the next strobe is lost.

Where requests meet on one address or resource, the outcome is fixed:

* A staged and a direct write of one PRB: the move is done before any direct
  write to the opened grid, so the later arrival wins. Two arrivals of one PRB
  into the same place: the later wins.
* The staging move against ingress: ``s_axis_tready`` is low while the move
  runs, and a PRB already inside the ingress waits for it.
* A strobe against a section in flight: each PRB is classified on its own
  completion edge, so a section of the filling symbol that is cut by the strobe
  loses the PRBs that complete at or after the strobe's edge (``LATE``).
* A grid still being read when it must reopen: ``s_axis_tready`` is low until
  the read ends, and the event is counted in ``HOLDOFFS``. When the read of a
  grid neither waits for an earlier read nor stalls, a strobe sampled up to
  2N + 9 cycles after the strobe that closed the grid holds off, and a later
  one does not. That bound holds when the datapath is idle at the closing
  strobe, as for the first grid after ``rst_n``. While an earlier symbol is
  still on its way to the egress, the read starts a cycle sooner and the bound
  is 2N + 8. The bound also needs fewer than four earlier symbols in the
  transform. Each stays there for about 4,130 pushes from the start of its
  read, and a fifth read waits for it.
* A register write against a commit at a strobe: see Commit below.

Egress
------

For a symbol of N points with prefix Ncp, the egress sends N + Ncp samples per
AxC, interleaved AxC 0, AxC 1: the prefix x[N-Ncp] .. x[N-1], then x[0] .. x[N-1].
Samples x[0] .. x[N-Ncp-1] come from the transform, and x[N-Ncp] .. x[N-1] are
replayed from the prefix buffer. ``eg_first`` is high on the first
sample. The values follow the arithmetic in the specification.

A symbol's first sample is offered no earlier than ``RELEASE`` cycles after the
strobe that opened its grid, the strobe whose ``sym_number`` is that symbol.
With S(s) the strobe that opens symbol s, the period S(s+1) - S(s) is the
length of symbol s, and the symbol is sent from S(s) + ``RELEASE`` to
S(s+1) + ``RELEASE``. Symbols with the long prefix and symbols with the normal
one thus leave back to back, with no cut and no gap, when the framer takes
samples at the carrier's rate and ``RELEASE`` lies in the good range of the
carrier at the grade's clock, given in the specification (Frangipani-DLC
specification, Throughput and latency). Below that range symbols are dropped.
A symbol whose release would fall more than two cycles after the strobe that
closes the next symbol is released two cycles after that strobe.

A symbol that is not ready by its release time is dropped whole. A symbol that
has not started, or is still being sent, when the next symbol's release time
comes is cut, as stated exactly below. Either way the symbol is counted once in
``UNDERRUNS``, and the next symbol keeps its own release time. A framer stall
therefore costs the symbols whose release falls in it, and the output is on
schedule again from the first symbol that was ready at its release. A cut
symbol is counted within a few cycles of the release that cuts it, and a
dropped one when its first sample reaches the egress from the transform, which
can be thousands of cycles after its release.

The cut is decided exactly as follows. With T the cycle of the next symbol's
release (S(s+1) + ``RELEASE`` in normal operation), that symbol's first sample
can be offered from cycle T + 3. Symbol s is whole if its second-to-last sample
has been offered on the port by cycle T + 1, and cut otherwise. A cut symbol
offers at most one more sample after cycle T + 1, and never its last. The last
sample of a whole symbol follows it and stays on the port until it is taken,
however long the framer holds ``eg_ready`` low, so a symbol whose last sample
is taken after T is whole and is not counted.

A lost strobe leaves a grid open for two strobe periods. The symbol in it has
the prefix that its own opening strobe gave, and its release has normally
passed by the time the grid closes. It is then dropped and counted in
``UNDERRUNS``, and the next symbol keeps its own release time. A strobe whose
number is not the previous one plus one changes nothing in this timing.

The block counts the cycles since the last strobe in 18 bits and holds the
count at 2\ :sup:`18` - 1 (262,143, or 213 us at 1228.8 MHz and 237 us at
1105.92 MHz) once it gets there, so the count never wraps. A symbol that closes
after a longer pause in the strobes has therefore passed its release at its
close, and it is always dropped.

Symbol phase
------------

Each symbol of AxC a is turned by a phase theta_a, in units of 2 pi / 65536,
as given by the rotation in the specification (Frangipani-DLC specification,
Arithmetic). theta_a is 0 for the first symbol closed after ``rst_n``. For a
later symbol s, with p the symbol closed before it,

  theta_a(s) = (theta_a(p) + step_a ((s - p) mod 256) + (long(s) ? long_a - step_a : 0)) mod 65536,

where step_a is ``PHASE_STEP0`` or ``PHASE_STEP1`` and long_a is
``PHASE_LONG0`` or ``PHASE_LONG1``, as in force for s (see Commit), and
long(s) is the ``sym_long_prefix`` that came with the strobe that opened s.

The phase makes a radio whose oscillator runs freely at f0 give the
upconversion of 3GPP TS 38.211 (NR; Physical channels and modulation), clause
5.4. Against such an oscillator that upconversion turns symbol l by
-2 pi f0 (t_start,l + N_CP,l Tc), which changes from one symbol to the next by
-f0 (N + Ncp) Ts turns, with the Ncp of the new symbol and a sample period Ts.
The step is therefore -f0 (N + Ncp) Ts modulo one turn, and long_a is the same
with the Ncp of ``PREFIX_LONG``. For example, with 2048 points at 30 kHz and
f0 = 3,450 MHz, the step is 4,096 and the long advance 12,288. A long-prefix
symbol s = p + 1 thus gets theta_a(p) + long_a.

The step counts the symbol numbers, so a lost strobe costs no phase on the
normal symbols that it hides. If a lost strobe hides a long-prefix symbol
between p and s, the extra advance of that symbol, long_a - step_a, is lost.

Registers
---------

All registers are 32 bits wide at word addresses. Reads of unlisted addresses
return 0 and writes to them are ignored. Bits outside the fields read as 0,
and writes to them are ignored. The configuration registers are a
register bank on ``clk_cfg``. They take effect through a commit, which loads
the active bank on ``clk``. Counters are on ``clk``, wrap at 2\ :sup:`32`, and
are cleared by ``rst_n`` only.

======  ===============  ====  ============  =====================================================
addr    name             type  reset         fields
======  ===============  ====  ============  =====================================================
0x000   ID               RO    by release    bits 3:0 base-layer version, bits 7:4 metal
                                             revision, bits 31:8 block identifier 0x444C43
0x004   COMMIT           RW    0             bit 0: write 1 to request a commit, and writing 0
                                             has no effect. Reads 1 while it is pending
0x010   SIZE             RW    11            bits 3:0: log2 N, 7 to 11
0x014   PREFIX           RW    144           bits 8:0: Ncp, 0 to 256, less than N
0x018   SCALING          RW    0x7FF         bits 10:0: stage s scales by one half if bit s-1
0x01C   RELEASE          RW    67456         bits 17:0: release delay in cycles, from the
                                             strobe that opens a symbol
0x020   BAND0            RW    0x0005846A    bits 7:0 nprb (0 to 128), bits 18:8 k0, bit 24
                                             dc_gap, for AxC 0
0x024   BAND1            RW    0x0005846A    the same for AxC 1
0x028   PHASE_STEP0      RW    0             bits 15:0: phase step of AxC 0 per symbol number,
                                             2 pi / 65536
0x02C   PHASE_STEP1      RW    0             bits 15:0: the same for AxC 1
0x030   PREFIX_LONG      RW    176           bits 8:0: Ncp of a long-prefix symbol, 0 to
                                             256, less than N
0x034   PHASE_LONG0      RW    0             bits 15:0: phase advance of AxC 0 into a
                                             long-prefix symbol, 2 pi / 65536
0x038   PHASE_LONG1      RW    0             bits 15:0: the same for AxC 1
0x040   LATE             RO    0             PRBs dropped as late
0x044   AHEAD            RO    0             PRBs dropped as too far ahead or before a strobe
0x048   MALFORMED        RO    0             sections dropped as malformed
0x04C   SKIPS            RO    0             strobes whose number was not the previous plus one
0x050   HOLDOFFS         RO    0             grid reopenings delayed by a read
0x054   UNDERRUNS        RO    0             symbols dropped or cut for missing their release
0x058   READ_PUSHES      RO    0             pushes taken by the last completed grid read
0x05C   SYMBOLS          RO    0             symbols sent
======  ===============  ====  ============  =====================================================

The band reset (nprb 106, k0 1412, dc_gap 0) centres a 40 MHz NR carrier at
30 kHz in 2048 points. The ``RELEASE`` reset lies in the good range of that
carrier at both grades, and at 1228.8 MHz in that of every carrier at
30 kHz (Frangipani-DLC specification, Throughput and latency).

Values out of range
~~~~~~~~~~~~~~~~~~~

A field takes any value written to it, and reads return that value. A symbol
is *out of range* when the control word built at its close holds a value
outside the ranges above: its SIZE, the prefix it takes (``PREFIX``, or
``PREFIX_LONG`` if the strobe that opened it had ``sym_long_prefix`` high), or
nprb of either band. A value out of range in a register that the symbol does
not take, such as ``PREFIX_LONG`` for a normal symbol, leaves it in range.
``SCALING``, ``RELEASE``, the phase registers and k0 have no values out of
range. The band mapping of the specification takes k0 modulo N, so a band may
wrap past bin N - 1, and a band of more than N bins covers every bin.

For a symbol out of range the block guarantees:

* Its samples, their number and their values are not specified.
* It is released as any symbol and then sent, cut or dropped by the rules of
  Egress above. It is counted once, in ``SYMBOLS`` if it is sent whole, else in
  ``UNDERRUNS``.
* It takes no longer through the block than a symbol of 2048 points with a
  prefix of 256. Its grid read takes at most 4,096 pushes and it offers at most
  4,608 samples. When ``RELEASE`` and the strobe period serve such a symbol,
  it is therefore on offer by its release, as an in-range symbol would be.
* ``s_axis_tready`` falls only for staging moves and hold-offs, and the
  ordering counters count by the ordering rules, as for symbols in range.

The symbol that a commit of in-range values closes is bit-exact, and so is
every later symbol until the next commit out of range. Each keeps its own
release time. When the symbol before it did not fit the timing of a
2048-point symbol with a prefix of 256, that symbol can still be draining
from the transform at the release, or its grid read can hold the next grid
off. The in-range symbol is then dropped or cut by the Egress rules, and the
output is on schedule again from the first symbol that is ready at its
release, as after a framer stall.

====================  ==========================  ================================================
field                 out of range                what the block does with it
====================  ==========================  ================================================
``SIZE``              0 to 6, 12 to 15            the grid read and the rotation take it as 11, and
                                                  so do the transform and the egress for 12 to
                                                  15. For 1 to 6 these two take 2\ :sup:`SIZE`
                                                  points, and 0 is taken as 1
``PREFIX``            257 to 511, or N to 256     the ramp takes the prefix modulo N, and the
                                                  egress sends its value modulo 256 (256 for 256).
                                                  A prefix that is not complete at the symbol's
                                                  last sample is not replayed
``PREFIX_LONG``       as ``PREFIX``               as ``PREFIX``, for long-prefix symbols only
nprb of ``BAND0``     129 to 255                  PRBs 128 and above give zero, and the bins below
and ``BAND1``                                     follow the band mapping
====================  ==========================  ================================================

In each case the symbol out of range is the only one affected. The RTL of
release 2.1 does not meet these guarantees. It replays a prefix that is not
complete, which needs N of 128 or less, and it keeps SIZE 0, whose symbol
then has no last sample. Its egress is left with a replay that waits for
words, and a later symbol in range can lose its replay or stop the datapath
until a core reset (Verification, section Values out of range).

``ID`` tells software which layout it runs on. The block identifier is
"DLC" in ASCII. The base-layer version changes when the block is placed
anew, and the metal revision counts the metal-only releases on the same base
layers from 0, so software can tell a metal-only revision from a new base.
The fields were defined with release 2.2. Every earlier release reads base
version 2 and metal revision 0, so ``ID`` does not tell releases 1.0 to 2.1
apart. Release 3.0, the 1228.8 MHz grade, has the function of release 2.2
in new base layers, and its metal revision starts again from 0.

==========  ==========  ==================  ==============
release     ID          base-layer version  metal revision
==========  ==========  ==================  ==============
1.0 to 2.1  0x444C4302  2                   0
2.2         0x444C4312  2                   1
3.0         0x444C4303  3                   0
==========  ==========  ==================  ==============

Commit
~~~~~~

Writing 1 to ``COMMIT`` bit 0 makes a commit pending. At the next strobe that
closes a grid, the active bank is loaded from the register bank, and the
control word of the symbol closed by that strobe is built from the new values.
Its release time is also taken from the new ``RELEASE``, counted from its own
opening strobe.
The pending bit then clears. A write takes effect at the ``clk_cfg`` edge that
raises its BVALID. One that takes effect at the edge that samples the strobe,
or later, is not in that load. The pending bit belongs to the register bank,
so ``rst_n`` leaves it as it was. A commit that is pending when ``rst_n`` is
asserted, or written during it, reads 1 until the load that follows the reset,
which takes it.

Resets
------

=====================  =====================================================================
reset                  effect
=====================  =====================================================================
rst_n                  clears the datapath, the ordering state, the counters and the active
                       bank; ``s_axis_tready`` and ``eg_valid`` are low from the first cycle
                       of reset to the first cycle after it. The register bank keeps its
                       contents and its pending commit, and the active bank is loaded from
                       it in the first cycle after the reset. After the reset the ingress
                       drops beats until one with ``s_axis_tuser``.
s_axil_aresetn         clears the AXI4-Lite slave and the register bank, and a pending
                       commit. No AXI4-Lite channel accepts a transfer during it. The
                       datapath runs on with the active bank.
=====================  =====================================================================

Every input is registered once, so the block acts on a reset one cycle after
the pin. A beat or sample transferred at the edge that first samples ``rst_n``
low is discarded. ``s_axis_tready`` and ``eg_valid`` are low in every cycle
after an edge that samples ``rst_n`` low. The first cycle after a reset is the
cycle after the first edge that samples the reset high. Both stay low in that
cycle too, and ``s_axis_tready`` rises in the next one, so a beat offered in
the first cycle after the reset is taken one cycle later. A strobe sampled at
or before the edge that first samples ``rst_n`` high is ignored. An AXI4-Lite
access offered in the first ``clk_cfg`` cycle after either reset is accepted,
and every access behaves as from the reset state.
