Metal revision 1
================

Release 2.2 is to be a metal-only revision of release 2.1. Its ``ID``
register reads base-layer version 2 and metal revision 1 (0x444C4312, the
interface notes, section Registers), and it carries the fix for register
values out of range (Frangipani-DLC interface, section Values out of range).
We made the change on a copy of the released build (synthesized netlist,
routed databases and views of release 2.1), with 4 threads on a shared
machine. ``rtl/`` is unchanged.

Patch and cones
---------------

``eco/rtl.patch`` holds three changes to the RTL of release 2.1:

* ``dlc_regs`` splits ``IDENTIFIER`` into the block identifier, the metal
  revision and the base version, so only bit 4 of the constant changes.
* ``dlc_egress`` tags a symbol's last sample for a replay only when its
  prefix is complete at that pair (``replay_ready``: the prefix flag is down
  or the pair is the last prefix pair). A prefix of N samples or more then
  ends its symbol without a replay, instead of leaving the egress waiting
  for prefix words that are never written.
* ``dlc_control`` takes SIZE 0 as 1 in the control word, so every symbol has
  a last pair at the egress.

``eco/bench.patch`` sets the new ``ID`` in the model, the testbench, the
register unit bench and the model test, and makes the control unit bench's
cycle model take SIZE 0 as 1, as the RTL does. The patched model writes one
case anew, ``axil_reset.stim``, which reads ``ID`` after the reset. The range
fix changes no case, since the model writes a free word for every symbol out
of range and the fix changes no symbol in range.

Synthesis of the patched RTL took 85 s and gave 52,101 cells against the
release's 52,856, with the same 16,196 registers. ``make eco-cones``
compared it with the synthesized and the routed netlist of the release in
49 and 58 s::

    18117 ends compared on 245760 patterns, 68 differ, 0 only in old, 0 only in new, 49 s
    differ    u_control/operand_fields[0]$_DFF_P_/D  (74481 of 245760 patterns)
    differ    u_egress/u_fifo/head_tag[3]$_SDFFE_PP0P_/D  (5 of 245760 patterns)
    differ    u_egress/u_fifo/slot[0].tag[3]$_SDFF_PP0_/D  (5460 of 245760 patterns)
    ...
    differ    u_regs/s_axil_rdata[4]$_DFFE_PP_/D  (4569 of 245760 patterns)
    PASS exactly the 68 ends of eco/cones.txt differ

======================================  =====  =================================================
register                                ends   why it differs
======================================  =====  =================================================
``u_regs/s_axil_rdata[4]``              1      ``ID`` bit 4 is read through it
``u_control/operand_fields[0]``         1      bit 0 of ``log2_size``, which SIZE 0 now sets
``u_egress/u_fifo/slot[0..31].tag[3]``  32     end tag of a last sample without a replay, now
                                               also set for an incomplete prefix
``u_egress/u_fifo/slot[0..31].tag[4]``  32     replay tag of a last sample, now cleared for an
                                               incomplete prefix
``u_egress/u_fifo/head_tag[3]``,        2      the same tags, written straight to the head when
``head_tag[4]``                                the FIFO is empty
======================================  =====  =================================================

The comparison first ran with 10,240 patterns and found 66 ends, without the
two head tags. These differ only when a write with a last-sample tag lands
in an empty FIFO, which needs the six level bits at 0 together with several
flags at 1, and no block of the even and biased patterns drew that. The
script now adds a block in which every register word is all 0 or all 1
together in half of the patterns, and draws 245,760 patterns in all. The
unit proof below finds the same 68 ends.

In the routed netlist the tag gates of the FIFO write are an AND4
(``_090521_``, tag 3) and an OR4 (``_090522_``, the inverse of tag 4), and
both take ``~has_prefix`` (``_015541_``, the QN of ``has_prefix``). The
compare ``pair_index[7:0] != prefix_last`` exists as ``_056652_`` (an OR5 of
the XOR2 bits, which also feeds the next ``pair_prefix``). An inverter on
the QN of ``pair_prefix`` (``_015596_``), an AOI21 and a second inverter
give ``~replay_ready`` for both gates. In the control unit the four AO32
outputs ahead of ``operand_fields[3:0]`` (``_052382_`` to ``_052391_``) are
``in_force[3:0]``. A NOR2 and an inverter give the two zero terms, and an
AOI21 with an inverter gives ``in_force[0] | ~|in_force[3:1]`` at the D pin
of ``operand_fields[0]``. No spare flop is needed.

Stage
-----

``eco/metal1.change`` holds both changes, one group of lines for each cone.
``make spare-eco SPARE_ECO_CHANGE=eco/metal1.change`` took 93 s, with the
stock flow's report and GDS, the netlist and the extracted timing
(``build/eco/metal1/spare_eco.rpt``)::

    cell   kind    spare                      wanted at (um)     distance (um)
    x0     xor2    spare_g004_xor2_0          14.57 34.75        7.9
    e0     inv     spare_g003_inv_0           342.76 80.97       5.7
    e1     aoi     spare_g003_aoi_0           341.52 81.24       5.1
    e2     inv     spare_g003_inv_1           343.09 81.03       6.4
    s0     nor2    spare_g025_nor2_0          41.21 31.59        6.8
    s1     inv     spare_g025_inv_1           41.05 30.91        7.3
    s2     aoi     spare_g025_aoi_0           40.19 30.11        8.2
    s3     inv     spare_g025_inv_0           41.27 30.12        7.5

    nets rerouted 20: _015541_ _015596_ _019175_ _019250_ _052382_ _052385_ _052388_ _052391_ _056652_ n_no_replay n_pair_prefix n_replay_ready n_size_bit0 n_size_bit0_low n_size_middle_zero n_size_top_zero n_x0 spare_g003_tie_lo spare_g004_tie_lo spare_g025_tie_lo
    routing time 4.4 s (global and detailed, 1 router runs)
    router violations 0
    instance guard passed, 166767 instances with the same master, place, orientation and status

Eight spares are used, from three groups: one XOR2 of group 4 for ``ID``,
two inverters and an AOI21 of group 3 for the egress, and two inverters, a
NOR2 and an AOI21 of group 25 for the control unit. Every cell lies 5.1 to
8.2 um from where it is wanted, well within the reach of 25 um, and no two
parts share a group. Both inverters of groups 3 and 25 are now taken.

The summary of the stage's ``timing.rpt`` is that of the release's last
database (``eco_timing.rpt``) to the tenth of a picosecond. The changed ends
lose setup margin, but stay far from the worst:

=====================================================  ===========  ===========
figure                                                 release 2.1  metal 1
=====================================================  ===========  ===========
setup at SS, worst (ps)                                +58.7        +58.7
hold at SS, worst (ps)                                 +17.2        +17.2
setup at FF, worst (ps)                                +262.0       +262.0
hold at FF, worst (ps)                                 +8.6         +8.6
``s_axil_rdata[4]`` D, setup at SS / FF (ps)           +559.1 /     +525.3 /
                                                       +714.2       +695.8
``operand_fields[0]`` D, setup at SS / FF (ps)         +413.8 /     +344.7 /
                                                       +626.1       +589.7
``operand_fields[0]`` D, hold at SS / FF (ps)          +43.2 /      +71.0 /
                                                       +16.4        +31.4
FIFO slot tags 3 and 4, worst setup at SS / FF (ps)    +498.6 /     +371.9 /
                                                       +680.7       +607.4
FIFO slot tags 3 and 4, worst hold at SS / FF (ps)     +76.7 /      +76.9 /
                                                       +33.2        +33.2
``head_tag[3]`` and ``[4]``, setup at SS (ps)          +147.5       +147.5
spares used                                            0            8
=====================================================  ===========  ===========

The figures at the ends were read in a session of the flow's timing set-up
on each database with its SPEF, outside the make targets. The worst path to
``head_tag`` does not pass the new gates.

Checks
------

=================================================  ==========================================  ======
check                                              result                                      time
=================================================  ==========================================  ======
``make eco-cones-change``                          0 of 18,117 ends differ between the         47 s
                                                   changed layout's netlist and the patched
                                                   netlist
``make eco-cones-faults``                          the cut netlist and the release against     46 s
                                                   itself fail, as they must
``make eco-equiv``                                 changed layout's netlist proved equal to    80 s
                                                   the patched RTL (exit 0)
``make eco-equiv-rtl``                             25 other files identical; ``regs``,         95 s
                                                   ``control`` and ``egress`` of release 2.1
                                                   proved equal to their RTL, and differing
                                                   from the patched RTL at exactly the 68
                                                   ends of ``eco/cones.txt``
``make eco-regress-range``                         6 of 6 range runs pass                      52 s
``make eco-bench``                                 12 of 12 runs pass                          65 s
``make eco-model``                                 171 passed                                  54 s
``make eco-unit-control``                          8 seeds pass                                33 s
``make eco-unit-egress``                           83 of 83 runs pass                          88 s
``make eco-unit-infra``                            PASS ``tb_infra``                           41 s
``make check-spares``, with the changed layout as  1,125 spares in the DEF, netlist and GDS,   37 s
views and ``SPARE_COUNT_ARGS=--allow-used``        eight used
=================================================  ==========================================  ======

The unit proofs of ``dlc_regs``, ``dlc_control`` and ``dlc_egress`` took 2
to 29 s each (``control-patch``: ``operand_fields[0]``, output
``symbol_control[0]`` after 10 frames; ``egress-patch``: 66 tag registers,
output ``u_prefix.u_macro.addr_in[1]`` after 18 frames). In the egress
diagnosis the tag 4 flops of slots 12 and 20 were paired with each other,
and their clocks were listed as differing too. Both flops are among the
expected ends, and the tools notes give the lines. With at most 64 reported
points the same proof listed 64 of 68 and the check failed, as it must.

On the patched RTL every range run sends each symbol whole, with
``UNDERRUNS`` 0 and ``HOLDOFFS`` 0::

    case range_1: 20994 samples matched, 9 symbols complete, 0 cut, 0 dropped, 0 core resets
    case range_1: first samples of whole symbols taken 3 to 3 cycles after their release, UNDERRUNS 0, HOLDOFFS 0

The change proof with the release's own database in place of the change
(``ECO_CHANGE_DB``) was run for the identifier alone, where it gave no
answer (exit 2 after 824 s) rather than a difference. We did not repeat it.
A proof of the whole design against release 2.1 gave no answer either, and
the comparison with the release is made unit by unit.

Sign-off of the changed layout
------------------------------

``make revision`` wrote the revision's views from a clean build of release
2.1 (netlist, SPEF and DEF of 2.1 at the checksums of the release notes)
in 11.9 minutes together with 2.1's own views. We then ran ``make
signoff-revision SIGNOFF_ARGS=--record`` on ``8f4b74b``, at a higher
priority than the other work on the machine. The sign-off command took
51 minutes::

    PASS  frozen       4 of 4 items passed, 370 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  rtl          7 of 7 items passed, 1436 s
    PASS  gatesim      24 of 24 items passed, 2682 s
    PASS  faults       1 of 1 items passed, 348 s
    SIGNOFF PASS dlc-metal1: 30 passed; not applicable: antenna, rebuilt, levels, record

``rebuilt`` had nothing to compare in this run, since the revision's
Liberty and constraints were committed to ``views/metal1`` and listed in
``signoff/dlc_metal.toml`` after it started. ``frozen`` found no cell
added, moved, removed or resized against release 2.1's routed DEF, with
pins, pin order and outline equal. ``equiv`` compared the changed layout's
netlist with the resynthesized patched RTL, and ``rtl`` that netlist with
the patched RTL. ``bench``, ``gatesim`` and ``mutants`` ran the patched
bench and cases, gate-level from random and all-ones starts. The mutant
draw caught 26 of 30 and 19 of 20 in control logic, with mutants 3, 16,
20, 26 and 96 the survivors, as on release 2.1. The record added the
revision's 14 figures to ``runs/signoff.csv`` under ``dlc-metal1``.

The own checks ran after it on the revision's views (``make
revision-checks``): the four-state run on the patched RTL, scan shift on
the changed netlist (16 chains), the cell mix (8.4% SLVT), skew with
memory clock pins (56.3, 42.6 and 38.1 ps at SS, TT and FF), enable slack
(169.0 ps in ``u_egress`` and more elsewhere), the hand-off constraints
and Liberty, the abstract against the committed one, and the spare count
with eight spares used against a limit of 16. ``make`` exited 0 after 76
minutes in all::

    check-handoff-liberty at ff: every port group meets its budget
    ok   abstract 377.028 x 128.52 um, 338 signal pins as committed and in the plan's order
    spare count: PASS, 1125 cells in 75 groups as planned in 3 files, in place and tied since place.def

Against release 2.1 the revision moves no figure of the sign-off by more
than 0.3 ps. A run of ``--only slack,clocks,ir,power`` on release 2.1's
views beside it gave the left column:

===========================================  ==============  ==============
figure                                       release 2.1     metal 1
===========================================  ==============  ==============
setup at SS / TT / FF, func (ps)             +63.0 / +223.2  +63.0 / +223.0
                                             / +261.5        / +261.5
setup at SS / TT / FF, shift (ps)            +2,008.8 /      +2,008.8 /
                                             +2,154.0 /      +2,154.0 /
                                             +2,230.0        +2,230.0
hold at SS / TT / FF, both modes (ps)        +16.4 / +13.8   +16.4 / +13.8
                                             / +8.5          / +8.5
skew over registers, port skew (ps)          36.9, 16.2      36.9, 16.2
power at TT (mW, estimate)                   62.65           62.65
IR drop VDD / VSS                            2.30% / 2.06%   2.30% / 2.06%
wire length (um)                             357,673         357,748
===========================================  ==============  ==============

Not run
-------

* The revision's gate-level runs of the six range cases: the sign-off
  draw runs the twelve bench runs at gate level, and the range runs run on
  the patched RTL only (``make eco-regress-range``).
* The 30 extra range seeds, on the patched copy.

The stages from the floorplan to the views take the Makefile into their
stamps. The range and ECO rules are included from the bench and spare-ECO
includes, so the Makefile stays that of release 2.1 and ``make spare-eco``
reads the release's database without starting the flow.
