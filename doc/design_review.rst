Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it by reading, recomputed its budgets, and reported only faults
that they could show with a failing case. The table keeps each fault, the fix
that went into the specification, and the test or run that covers it. Bench
runs are named as in ``design.json``; own scripts are make targets.

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The pipeline moved only while a grid was read, so each symbol's tail
       and its prefix replay waited for the grid after next. A section in
       flight at the strobe delayed the swap and starved the framer, and the
       first symbol after reset had a gap of about 2,700 cycles.
     - The read unit pushes empty samples while a symbol is inside the
       transform and the egress drops them. The swap is immediate at the
       strobe, each PRB is classified when it is written, and each symbol is
       released a programmable delay after its strobe.
     - bench run ``workload`` (``cycles_per_sample`` at most 9.0 from the
       first symbol after reset, one section in flight at every strobe)
   * - R2
     - high
     - A capture register enabled by the registered read strobe took a second
       word over the first when a stall followed two reads, so read-to-use
       latency depended on the stall pattern.
     - Every memory output has a hold register loaded on a stalled edge right
       after a read; the consumer's capture register takes it on the next
       push.
     - bench runs ``stalls`` and ``long_stall`` (random ``eg_ready``,
       bit-exact, every memory on the chain); unit benches of each wrapper
   * - R3
     - high
     - The combined enable and its copies were registered, so a stall reached
       the clock gates three edges after the flag and the egress overflowed.
     - Flags are registered per zone and reach the clock-gate enables and chip
       enables through gates only.
     - bench runs ``workload`` and ``long_stall`` (bit-exact through every
       almost-full event); ``make enable-slack`` (the enable's slack from its
       flags to each unit's registers at SS with OCV)
   * - R4
     - high
     - The egress read side, replay counter and prefix reads sat behind the
       datapath enable, which is low during a replay, so the replay never
       ended.
     - The egress output side runs on its own enable.
     - bench runs ``workload`` and ``long_stall`` (framer stopped for several
       thousand cycles)
   * - R5
     - high
     - A lost strobe left the filling-symbol counter one behind the packet
       engine until reset.
     - ``sym_number`` loads the filling symbol at every strobe, and a number
       that is not the previous one plus one is counted.
     - bench run ``ordering`` (a lost strobe and a start at an arbitrary
       symbol number, ``SKIPS`` read exactly)
   * - R6
     - high
     - A smaller symbol after a larger one left the larger one's tail in the
       transform until later symbols pushed it out.
     - Empty samples as for R1; at most two symbols are inside the transform.
     - bench run ``sizes`` (2048, 128, 1024, 256, 512, 2048)
   * - R7
     - high
     - A core reset alone reset the active bank while the register bank kept
       its values, and a commit written during the reset was lost.
     - The active bank is loaded from the register bank in the first cycle
       after ``rst_n``; a commit during ``rst_n`` waits for that load.
     - bench run ``core_reset`` (commit during the reset, an access in the
       first cycle after it)
   * - R8
     - high
     - After a core reset in mid-section the next data beat was parsed as a
       header and its PRBs were written at arbitrary addresses.
     - ``s_axis_tuser`` marks a header; after reset beats are dropped until
       one has it; first PRB plus count is checked before any write; a
       section ends at ``s_axis_tlast``.
     - bench runs ``core_reset`` and ``ordering`` (malformed sections,
       ``tlast`` early and late)
   * - R9
     - high
     - ``scan_en`` and ``test_mode`` registered at the port became scan flops,
       so shift data overwrote them.
     - Both are buffered only, held by case analysis in ``func`` and timed in
       ``shift``.
     - ``make scan-shift`` (shift simulation through all 16 chains)
   * - R10
     - high
     - A synchronous reset could not reach registers behind clock gates that
       the reset itself closed, so stage counters and ``eg_valid`` stayed
       unknown after power-up.
     - Clock-gate enables are forced on and SRAM chip enables held low while
       the domain's reset is asserted.
     - ``make four-state`` (no control output unknown after reset); gate-level
       runs from random starts in sign-off
   * - R11
     - medium
     - ``TWIDDLE_MULTIPLIERS`` = 2 needs four-stage groups, which need W16
       rotations that the plan did not allow.
     - Four-stage groups use a W16 constant multiplier, in the model too.
     - ``make twiddle-settings`` (the bench and the model at every setting
       from 2 to 5); the transform's unit bench at each setting
   * - R12
     - medium
     - At 128 points about 16 control words were in flight and one register
       per stage was overwritten.
     - A four-entry queue beside the transform releases each word a fixed
       number of pushes after its first sample; empty samples keep at most
       two symbols inside.
     - bench run ``small`` (128 points with a prefix change between symbols)

The reviewers also checked and found sound: the macro areas (15,278 um2 from
the LEFs) and the 360 x 120 um outline, the pin counts per edge, the delay
memories' capacities and port use, the 39,456-cycle and 4,384-sample
arithmetic, the ramp's sign and the prefix order, the SRAM access of 218 ps
against the cycle, the port budgets, and 16 scan chains of about 690 flops.

Later changes
-------------

The egress rule for the prefix replay was refined during design. Holding the
datapath for the whole replay stopped the pipeline with empty samples ahead of
the next symbol, so the framer missed pulls at every symbol boundary. In the
cycle model of the sustained workload (``model/release_model.py
--whole-replay``) that gave 9.20 cycles per sample at ``RELEASE`` = 28,000 and
still 9.03 at 38,000. The datapath is now held only while the replay is
unfinished and the next symbol's first sample waits at the egress input.

The changed plan went through the same review, by a reviewer who was given
only the requirements and the plan. The findings and what was done:

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R13
     - high
     - A replay flag computed from the sample at the egress input alone rises
       one push late and falls again at the next sample, so after a late grid
       the next symbol's prefix overwrote up to four words before the replay
       read them.
     - The flag stays set from the next symbol's first sample until the
       replay's last read, and the pair write waits for it.
     - egress unit bench (prefix write before replay read is an error, stop
       delays 0 to 3); bench runs ``workload`` and ``long_stall``
   * - R14
     - medium
     - A datapath register between the hold point and the FIFO write would
       keep the current symbol's last sample out of the FIFO, so the replay
       never started.
     - The hold is taken at the FIFO write itself; no datapath register lies
       after it.
     - egress unit bench; bench run ``workload``
   * - R15
     - medium
     - A register write landing on the strobe's ``clk_cfg`` edge was loaded
       by the commit at that strobe, against the interface text.
     - The boundary is the bank update edge; the bank and commit request are
       sampled on ``clk`` at the strobe's edge.
     - register-bank unit bench (write and commit on the strobe's edge)
   * - R16
     - medium
     - Resetting one side of the commit toggle pair left a false pending
       commit.
     - Each reset sets its own toggle equal to the other side.
     - register-bank unit bench; bench run ``axil_reset``
   * - R17
     - medium
     - Forcing the divider's gate on during ``rst_n`` made ``clk_cfg`` equal
       to ``clk`` and broke the AXI4-Lite budgets.
     - The divider has no reset, runs through both resets, and its gate is
       not forced on.
     - ``make four-state`` (``cfg_phase`` known after reset); bench run
       ``core_reset``
   * - R18
     - low
     - The ports' behaviour at reset entry and the first accepted access were
       off by one cycle in the text.
     - The interface names the exact cycles, counted from the edges that
       sample the reset.
     - bench runs ``core_reset`` and ``axil_reset``
   * - R19
     - low
     - Which phase step and ``RELEASE`` apply at a commit strobe was not
       stated.
     - The new values apply to the symbol closed by that strobe.
     - bench run ``sizes``
   * - R20
     - low
     - A replay hold that ends at the last pull could offer the next symbol
       after its release time and count a false underrun.
     - The hold ends at the replay's last word read.
     - bench run ``workload`` (``UNDERRUNS`` read as 0)
   * - R21
     - low
     - After two hold-offs three symbols overlap in the transform, against
       the text's "at most two".
     - The text says so; the four-entry queue covers it.
     - transform unit bench (four control words queued)

Second reading
--------------

A second reading of the plan after the first layout worked six more cases
through it. Three of them held and are below. The other three were already
covered by the plan: a staged PRB of a skipped symbol is dropped as late and
never moved into the next symbol's grid, ``RELEASE`` (28,000 cycles) was
derived from a cycle model that includes the transform's latency, and the
divider's gate is not forced on by either reset (R17). Each of those three got
a test as well: the ``ordering`` run loses a strobe with PRBs of the skipped
symbol staged, every fixed-rate run checks each first sample against its
release time from the first symbol on, and every run checks that the
AXI4-Lite outputs change only at ``clk_cfg`` edges, during both resets too.

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R22
     - high
     - At 30 kHz spacing and 512 or 256 points the framer starves at every
       symbol boundary. About 4,130 - 2N empty pushes lie between two
       symbols and pass only after the last body sample has entered the FIFO.
       With the FIFO almost full at four entries they get (4 + 2 Ncp) R
       cycles, about 500 (N = 512) and 1,000 (N = 256) cycles too few.
     - The FIFO holds 32 samples and is almost full at 28, which covers every
       size from 128 to 2048 at 15 and 30 kHz spacing. At 30 kHz, 512 points
       need ``RELEASE`` of at least 30,500, and 33,000 serves every size.
     - bench runs ``sustained_512`` and ``sustained_256`` (no missed pull);
       ``model/release_model.py --table``; release model tests
   * - R23
     - high
     - After a framer stall of two symbol periods, every later symbol is sent
       late, the datapath waits behind the full FIFO at each strobe, and the
       grids reopen late until ``rst_n``. A symbol that reached the output
       after its release was sent at once, so the lateness never ended.
     - A symbol whose first sample reaches the FIFO after its release is
       dropped whole, and a symbol that has not started or is still being
       sent at the next symbol's release is cut. Drops read the FIFO at one
       entry per cycle whatever ``eg_ready`` does, so the datapath never
       waits on the port past the next release. ``UNDERRUNS`` counts each
       dropped or cut symbol.
     - bench run ``framer_stall`` (80,000-cycle stop, output back on
       schedule, ``HOLDOFFS`` 0); egress unit bench (stalls of several
       symbol periods, late symbols)
   * - R24
     - high
     - With a lost strobe the accumulated upconversion phase advanced one
       step instead of two, so every later symbol was rotated wrongly. A
       model written from the plan made the same mistake.
     - The phase advances by the step times the difference of the symbol
       numbers (modulo 256), in three registered stages after the strobe;
       the model does the same.
     - bench run ``ordering`` (lost strobe, quarter-turn step); control unit
       bench; model tests

Third reading
-------------

A third reading of the signed-off block, as an integrator would use it, found
the five faults below (R25 to R29). The change for R25 went through the same
review as the first plan, by a reviewer who was given only the requirements
and the changed specification and interface; its findings are R30 to R34.

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R25
     - high
     - NR at 30 kHz and 2048 points: symbol 0 of each slot has a 176-sample
       prefix and lasts 40,032 cycles, but the next release came 39,456
       cycles after its own, since the release counted from the strobe that
       closed the grid and that period is the next symbol's. Its last 576
       cycles were cut in every slot, and the prefix change took two timed
       commits per slot.
     - The release counts from the strobe that opens a symbol's grid, and
       ``RELEASE`` has 18 bits. ``sym_long_prefix`` comes with the strobe
       and selects ``PREFIX_LONG`` for that symbol, so no register access is
       needed per symbol. A lost strobe's flag is lost with it.
     - bench runs ``workload``, ``sustained_512``, ``sustained_256``
       (long-prefix pattern over a half subframe and one more symbol at 30
       and 15 kHz, one sample every R cycles from the first, ``UNDERRUNS``
       0; all fail on the previous RTL); control unit bench;
       ``runs/long-prefix.rst``
   * - R26
     - medium
     - ``clk_cfg`` was defined with ``-divide_by 2``, a 50% clock high for
       904 ps, while the gate passes one ``clk`` pulse in two and the clock
       is high for 452 ps of 1,808.
     - The generated clock takes ``-edges {1 2 5}``. Only func mode has
       ``clk_cfg``.
     - sign-off ``timing`` and ``clocks``; the sign-off session's
       ``report_clock_properties`` reads ``clk_cfg 1808.00 0.00 452.00``
       (``runs/closure.rst``)
   * - R27
     - medium
     - The hold margin of 20 ps at every end, set when the memory clocks
       moved up the tree, took 15,912 hold cells, most of them on register
       ends between 15 and 20 ps that no corner needs, and 83,227 placed
       cells against the planned 52,000.
     - 8 ps at every end and 12 ps more at the memory inputs, as hold
       uncertainty on their clock pins; the ECO mends the ends that routing
       takes below 8 ps. The specification's Size section gives the cells
       by unit and what the layout adds.
     - ``runs/hold-margin.rst`` (about 5,100 hold cells); sign-off
       ``slack`` (hold at FF)
   * - R28
     - medium
     - Seven mutants survived the bench: the replay hold's copy in the
       rotation zone, the egress flag that holds the next symbol's replay
       reads, the read data's load condition, ``test_mode`` into the clock
       gates, a stage tracker's run flag, the ordering unit's busy term and
       a delay line counter's reset.
     - A test-mode read in every run and the bench's own symbols in the
       ``small`` run kill five; the other two are argued equivalent in the
       verification plan.
     - sign-off ``mutants``; ``doc/verification.rst``
   * - R29
     - low
     - The own checks that the sign-off command does not make had never been
       seen to fail on a bad input, and sign-off read ``faults`` as not
       applicable.
     - Each own check has a fault entry that damages its input: a flop out of
       its chain, cells swapped to SLVT, a loaded memory clock net and enable
       flag, a memory off the core edge and one off VDD.
     - sign-off ``faults`` (the two that need parasitics with
       ``--release``)
   * - R30
     - high
     - The phase rule gave every symbol the same step. The advance into a
       symbol is f0 (N + Ncp) Ts of that symbol, so at 3,450 MHz, 30 kHz and
       2048 points every long symbol got 8,192 units (45 degrees) too much,
       accumulating each slot.
     - ``PHASE_LONG0`` and ``PHASE_LONG1`` give the advance into a
       long-prefix symbol; the extra term is added in the existing phase
       stages.
     - bench runs ``workload``, ``sustained_512``, ``sustained_256``,
       ``ordering`` (NR phase steps on both AxC, a commit at a long close);
       control unit bench (fails on the previous control unit)
   * - R31
     - medium
     - With symbols back to back and the framer pulling late, a symbol's
       last sample is taken just after the next release, and the cut rule
       could count it as cut.
     - Not a fault of the RTL: a symbol counts as sent once its last sample
       is in the output or skid register. The interface now states the exact
       cut condition.
     - bench runs at framer phase 2 (``+phase=2``); egress unit bench (every
       pull phase, 552 symbols, no cut); a copy of the egress with the
       suspected rule fails four runs
   * - R32
     - medium
     - The interface promised symbols back to back with no lower bound on
       ``RELEASE``. At 45,000, 2048 points and 30 kHz every symbol is
       dropped.
     - The interface states that ``RELEASE`` must lie in the carrier's good
       range of the specification, below which symbols are dropped.
     - ``model/release_model.py --table``; release model tests
   * - R33
     - low
     - The width and wrap of the count of cycles since a strobe were not
       stated. A wrapping count would release a stale symbol after a long
       pause in strobes.
     - The count saturates at 2^18 - 1, so such a symbol is always dropped.
     - control unit bench (a 270,000-cycle strobe gap)
   * - R34
     - low
     - The FIFO depth text named 512 and 256 points as falling short with a
       mark of four, but 128 points does too, and its shortfalls were not
       the model's.
     - The text gives the shortfalls of all three from the release model.
     - ``model/release_model.py --fifo``

The reviewer also recomputed and found sound the symbol periods and rates at
both spacings, the 18-bit field, the limit of two symbol periods, the lower
bounds of the good ranges, the framer stop bound, the reset values against
the reset carrier, the bank and control word widths, and the rules for lost
and skipped strobes, the first strobe after reset and a commit at a long
symbol's close.

Release 1.1
-----------

Release 1.1 recovers area and power on the outline and pins of release 1.0,
with the function unchanged. Its cases are R35 to R40, each with the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R35
     - low
     - No baseline of release 1.0 by kind and group was on record, so the
       gains of release 1.1 could not be measured.
     - Cells by kind and by unit, and power at TT by group from a run of
       the routed netlist through one symbol pair of the workload case.
     - ``runs/baseline-1.0.rst``; ``make power-activity``,
       ``make power-groups``
   * - R36
     - medium
     - 5,045 hold cells: scan paths across leaves of the tree, padding of
       ends that met their margin, memories clocked after their input flops
       and a fixed extra margin at the memory inputs.
     - Scan chains ordered by leaf after the tree, no padding, memory clock
       taps chosen by arrival, margins at memories and ports set from
       measured differences to sign-off, and an ECO list of the ends that
       sign-off read low.
     - ``runs/hold-cells.rst``; ``scripts/hold_cells.py``; sign-off
       ``slack``
   * - R37
     - medium
     - About 12,600 inverters only restored the polarity of flops that have
       an inverted output alone, 4,693 of them between two flops.
     - The transform's flop delay lines store every other stage inverted.
       The same in three pipes outside the transform saved 859 more
       inverters, but its layouts carried over 2,800 hold cells and it was
       taken back. Registers that
       feed a unit's port keep their polarity.
     - ``scripts/inverter_kinds.py``; unit benches; top-level bench;
       ``make equiv-release``; ``make scan-shift``
   * - R38
     - medium
     - 2,239 registers took the datapath enable at D through a hold
       multiplexer and were clocked every cycle, in a design whose datapath
       is enabled for 4,096 of about 39,500 cycles of a symbol pair.
     - Banks of 16 bits and more behind an enable or a valid sit behind
       clock gates of their own (102 gates against 33).
     - ``views/enable_slack.rpt``; ``make power-groups``; sign-off
       ``clocks``; ``make equiv-release``
   * - R39
     - low
     - The repository carries no tags, so "tagged v1.0" could not be
       checked by an integrator who clones it.
     - Releases are named by commit in a table of the release notes, with
       the way to rebuild release 1.0.
     - ``doc/release.rst``
   * - R40
     - low
     - ``make signoff`` ran the skew, cell-mix and enable-slack checks on
       the layout before the ECO with wires extracted in their own session,
       so one run gave two sets of figures.
     - Every own check reads the hand-off DEF, SPEF and netlist that sign-off
       judges.
     - ``make signoff``; ``scripts/handoff.mk``; ``make check-abstract``
   * - R41
     - medium
     - Release 1.1 started at 52.2% on the outline of release 1.0, against
       the specification's 54%, and its zones were set by hand. In its
       picture the north-east corner was nearly empty while the transform
       packed into a round cluster west of it.
     - The outline and every zone width are derived from the synthesized
       netlist by a script: a 3:1 core at 54.0%, zones at the block's mean
       cell density. Two other arrangements were judged at placement and
       gave longer wires. The north-east corner stays nearly empty (open).
     - ``make check-outline``; ``make check-cells``; sign-off ``goals``;
       ``runs/release-2.0.rst``
   * - R42
     - medium
     - The repairs aimed 30 ps past zero setup slack because gated branches
       of the tree leave time between launch and capture in the transform:
       up to 18.3 ps on its 20 worst paths in release 1.1, whose notes gave
       40 ps.
     - Five ways of balancing the gated branches at a zero aim were laid
       out, and each missed on skew with memory clock pins, hold cells or
       setup. The best met setup but spread the registers over 57 ps and
       left no room for the memory clocks under the skew limit, so the
       30 ps aim stays (open), at a measured cost of 599 cells. On release
       2.0 the 20 worst transform paths have 8.3 ps between launch and
       capture on average (12.3 ps in release 1.1), 23.6 ps at most.
     - ``make gated-paths``; ``runs/release-2.0.rst``
   * - R43
     - medium
     - The ECO's list of ends that sign-off read low named ends of release
       1.1's placement.
     - The list is written again from sign-off's reads on the new layout: 35
       ends, then 37.
     - ``scripts/hold_ends.py``; ``flow/eco_hold_ends.txt``; sign-off
       ``slack``
   * - R44
     - medium
     - Memory clocks aimed 40 ps ahead of the nearest flop on their net.
       On the new outline that flop was for four memories another memory's
       register, and 1,663 hold cells went to memory inputs.
     - Each memory clock aims ahead of the earliest register that launches
       into it, within 60 ps of the latest register.
     - ``make skew``; ``make memory-taps``; ``scripts/hold_cells.py``
   * - R45
     - low
     - The bump sites of the drop analysis were typed in for the outline of
       release 1.0.
     - The sites are read from the placed stage 7 and 8 memories, and the
       straps and memory grids follow the core.
     - sign-off ``ir``; ``scripts/power_sources.py``

Release 2.1
-----------

Release 2.1 adds spare cells and a metal-only ECO stage to release 2.0,
with its function, outline, pins and abstract. Its cases are R46 to R51,
each with the run that covers it (``runs/release-2.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run
   * - R46
     - high
     - The layout held no spare cells, so any change after tape-out needed
       new base layers for all eight converters of the chip.
     - A script derives 13 kinds and 75 groups (1,125 cells, 1.48% of the
       synthesized cell area) from the netlist. The groups are drawn over
       the logic by density and reach, so that every cell lies within 25 um
       of one.
     - ``make check-spare-plan``; ``make spare-reach``; ``make check-cells``
   * - R47
     - medium
     - Left to the legalizer, a group in a full pin channel lost its flop and
       full adder to places up to 38 um away, and the legalizations after
       the tree moved 42 spares. Cells in the list channel's 0.9 um sliver
       lay up to 41 um from the nearest group.
     - Groups are fixed on legal sites before detailed placement and held
       there, and row segments narrower than the scan flop are blocked to
       placement.
     - ``make check-spares`` (every spare in every stage DEF, the netlist
       and the GDS, tied and in place); ``make spare-faults``
   * - R48
     - medium
     - Spares take area, wire and clock sinks, which can cost timing, hold
       cells and skew. On the first layout with spares, skew with memory
       clock pins read 81.6 ps at SS against the limit of 80 ps.
     - The cost is measured against release 2.0, with the run-to-run noise
       of a variant that moves only the groups (seed 8). The memory clocks
       aim at most 52 ps ahead of the latest register (60 before): 56.3 ps.
     - ``runs/release-2.1.rst``; ``VARIANT=spare_seed_8``; ``make skew``
   * - R49
     - high
     - A change made with spares by hand can move or resize a cell, and so
       need base layers after all.
     - ``make spare-eco`` takes a change file, picks the nearest free spare
       of each kind within 25 um, reroutes only the touched nets and stops
       on a far spare, a missing name or a request that would create, move
       or resize a cell, with an instance guard after routing.
     - ``make spare-eco-errors`` (three bad change files); sign-off
       ``frozen`` in ``signoff/dlc_eco.toml``
   * - R50
     - medium
     - The ten ends with the least hold at FF lie together in the transform's
       delay lines, more than the delay cells within reach. The eighth was
       refused on a draft.
     - Each line of the qualification change names the delay cell and then
       the buffer.
     - ``tests/cases/eco_hold_ends.change``; ``runs/release-2.1.rst``
   * - R51
     - medium
     - Release 2.0 had 458 hold cells at registers fed from ports (441 in the
       ingress unit, 315 in release 1.1), with an untested cause.
     - On release 2.0 the ingress port registers were clocked 20 ps after
       the budgets' reference at SS and FF, one extra hold cell each. On
       release 2.1 they are 7.6 ps late with 311 hold cells (441). The flow's
       estimate does not see the offset, and a fix in the tree's repair,
       tried as a variant, raised the hold cells, so it was not kept (open).
     - ``make port-clocks``; ``VARIANT=ingress_leaves``

Release 2.2
-----------

Release 2.2 is the first metal revision of release 2.1. The top-level cases
that the bench had never run come first (R52 to R55) and test the RTL of
release 2.1. The revision then carries the fault that they found and a new
field of the identifier (R56), made with spare cells alone
(``runs/metal-revision-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R52
     - low
     - No top-level run started a grid read with both grids full after a
       late grid, and mutant 96 (``read_pointer`` stuck at 1 in
       ``ready_next1`` of ``u_order``), which hands grid 1 over a cycle late
       in that state, survived the draw.
     - The ``holdoff`` run goes on with a framer stop of 2,500 cycles in
       which two strobes 900 cycles apart close both grids, bit-exact with
       ``HOLDOFFS`` 2. Mutant 96 still survives: its late cycle never reaches
       a port, by the argument of the verification plan. The equivalence
       checker's proof on the order and grid units together ended without
       an answer after 824 and 2,242 s, and a proof by k-induction on the
       same pair shows the mutant equivalent (162 s) and finds the fault
       ``96_late`` at a port.
     - bench run ``holdoff``; order unit bench; ``make equiv-mutants``
       (96 by induction), ``make prove-mutant-96-fault``, ``make
       equiv-mutants-fault``
   * - R53
     - medium
     - 128 points at 30 and 15 kHz, and 15 kHz at 512, 1024 and 2048 points,
       had been run only in the release cycle model.
     - Five top-level runs at their output pacing (R = 144, 288, 72, 36 and
       18 cycles), each sample taken R cycles after the one before, with
       long-prefix symbols, bit-exact and with ``UNDERRUNS`` 0.
     - ``make regress`` (in ``make ci``)
   * - R54
     - high
     - With a prefix of N or more at 128 points or fewer, or SIZE 0, the
       egress tags a prefix replay that it never reads, or keeps a word that
       no symbol replays. The next symbols lose their replay, and after
       SIZE 0 with a prefix of 1 the datapath stops until a core reset. Four
       of the six range runs fail on release 2.1.
     - The interface states what holds for each field out of range. The
       egress replays only a prefix that is complete at the last pair, and
       SIZE 0 is taken as 1: release 2.2's patch, seven spare cells.
       Release 2.1 keeps the fault.
     - ``make regress-range`` (release 2.1, four fail); ``make
       eco-regress-range`` (release 2.2, in ``make ci``)
   * - R55
     - medium
     - Mutants 20 and 26 survived the draw and the plan argued them
       equivalent without a proof. The argument for 20 does not hold on the
       memory wrapper alone.
     - Both are proved equivalent from one clock of ``reset_n`` low with free
       registers and ``gate_test`` free: 20 on the transform (61 s), 26 on
       the 256x256 wrapper (6 s).
     - ``make equiv-mutants``; ``make equiv-mutants-fault``
   * - R56
     - medium
     - The identifier reads 0x444C4302 in every release, so software cannot
       tell a metal revision from its base.
     - Bits 3:0 hold the base-layer version and bits 7:4 the metal revision.
       Releases 1.0 to 2.1 read base 2, revision 0; release 2.2 reads
       0x444C4312. One spare XOR2 sets bit 4 of the read data.
     - ``make eco-equiv``, ``make eco-equiv-rtl``, ``make eco-cones``;
       sign-off of ``signoff/dlc_metal.toml``

Release 3.0, 1228.8 MHz grade
-----------------------------

The plan's speed grade section and the grade's limits were read by a
reviewer who had no part in them, with the requirements, the plan and the
landed design's documents and figures, and no flow run. G1 to G4 are its
findings (R57 to R60). R61 to R68 are the cases that the trial of the grade
had to settle, each with the failing case that it guards against
(``runs/release-3.0-trial.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R57 (G1)
     - high
     - With only the specification's zero, sign-off would pass hold at +2 ps
       at FF, which the chip's flat analysis reads as -2 to -4 ps. Release
       2.2's paths become -27 ps at 813.8 ps and the repair aims 30 ps past
       zero, so a pipeline decision taken against zero at placement would
       show its shortfall only in closure.
     - Hold at FF at least +8 ps in both modes; setup at SS zero or better.
       The trial ran the tree and global routing before deciding on new
       registers: +63.1 ps at SS against the aim of +30, +8.0 ps hold at
       FF, so no register was added.
     - goals ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns`` in
       ``signoff/dlc_1229.toml``; trial runs ``place-1229-2`` and
       ``grt-1229-2``
   * - R58 (G2)
     - medium
     - The die-area bound alone passes a die one row taller or one site
       column wider, and nothing locked holds the pins or their order.
     - The grade keeps release 2.1's core (``OUTLINE_CORE`` in the
       Makefile), and its abstract and pin table are compared with release
       2.1's committed ``views/dlc.lef`` and ``views/dlc_pins.rst``.
     - ``[[rebuilt]]`` entries of ``signoff/dlc_1229.toml``; ``make
       check-abstract``; ``make check-outline``; ``make check-floorplan``
   * - R59 (G3)
     - medium
     - ``rst_n`` and ``cfg_phase`` at 50% of the period would leave the chip
       406.9 ps instead of 452 ps, so a chip whose reset tree or ``clk_cfg``
       rebuild needs 410 to 452 ps passes with release 2.2 and fails with
       3.0.
     - Named entries at 452 ps in the grade's limits, and in its functional
       constraints ahead of the scan ports at half the period.
     - ``signoff run --early`` (sdc 20 of 20); ``make port-budgets``
       (``rst_n`` +127.9 ps, ``cfg_phase`` +225.2 ps at placement); ``make
       check-handoff-liberty`` on the trial's route (``rst_n`` +112.4 ps,
       ``cfg_phase`` +249.8 ps at SS)
   * - R60 (G4)
     - medium
     - Repair cells were to go to the empty north-east corner, but the
       paths that fail lie west of about x = 305 um, and spreading the
       transform there cost 12% of wire length and 11 ps in release 2.0.
     - No change of the floorplan or density. The trial reads density by
       zone, wire length and worst paths.
     - ``make place-zones`` (middle zone 37.3% placed, 38.0% after the
       tree, 35.7% in release 2.1); ``doc/layout_1229_place.png``,
       ``doc/congestion_1229_place.png``
   * - R61
     - high
     - A grade built from release 2.1's base would lose release 2.2's fix
       for register values out of range and read the old identifier.
     - ``eco/rtl.patch`` and ``eco/bench.patch`` are in the RTL, model,
       bench and unit benches; ``ID`` reads 0x444C4303. Releases 2.1 and
       2.2 are rebuilt from ``2b07ec6`` (release notes).
     - ``make regress-range``; unit benches ``unit-infra``,
       ``unit-control``; bench run ``axil_reset``; ``make model-test``;
       rebuild of ``2b07ec6`` (checksums equal)
   * - R62
     - high
     - A carrier run at the other grade's cycle counts would release its
       symbols early or late at 813.8 ps, and a reset value of ``RELEASE``
       outside the grade's good range would drop symbols after reset.
     - The specification gives one sample every ten cycles, the strobe
       periods of every size and spacing at both grades, the good ranges of
       ``RELEASE`` at both clocks from the cycle model, the reset values
       (``RELEASE`` 67,456 stays in the reset carrier's range) and every
       cycle counter against 176,000 cycles.
     - ``model/release_model.py --cycles-per-sample 10 --table``; the cycle
       model's tests in ``make model-test``
   * - R63
     - high
     - A bench that still paces the framer at nine cycles would pass a
       grade that cannot keep ten, and would miss the grade's timing of
       strobes and releases.
     - ``signoff/dlc_1229.toml`` with its own draw of twelve runs, every
       carrier at the grade's rate; the regression adds 1024 points at 30
       kHz at the reset ``RELEASE``, the grade's tightest carrier, and 256
       points at 30 kHz, which no run had taken.
     - sign-off ``bench``, ``coverage`` and ``mutants`` of the grade (``make
       function``); ``make regress``; ``make regress-range``
   * - R64
     - medium
     - Constraints carried over from the 904 ps grade, or a flow tuned at
       placement only, would hide the grade's misses until routing.
     - Constraints of both modes from the grade's limits; the flow runs at
       813.8 ps from its first run with scan, clock gates, OCV and
       uncertainty; spares planned again from the grade's netlist.
     - ``make early``; ``make check-place``; ``make check-spare-plan``
       (77 groups)
   * - R65
     - low
     - A grade that grows the netlist past the outline's density would fail
       placement late.
     - Cells counted at the first synthesis at 813.8 ps: 53,474 standard
       cells against 52,846, SLVT 14.7%; ``TWIDDLE_MULTIPLIERS`` stays 2.
     - trial run ``synth-1229``
   * - R66
     - high
     - A path class that the physical repair cannot close, left to closure,
       would need an RTL change after the freeze.
     - Worst paths read at placement and after the tree. The egress output
       path got a register of its own (``eg_valid``). The reset to
       ``s_axis_tready``, the reset into a 32-bit counter and the stage 5
       multiplier adder were closed by the tree stage's repair. A route of
       the trial's placement left ``eg_valid`` without a port buffer, so the
       flow now buffers and holds every functional output.
     - trial runs ``place-1229-1``, ``place-1229-2``, ``grt-1229-2``,
       ``route-1229-2``, ``place-1229-3``, ``route-1229-3``; ``make equiv``
       on the placed netlist; sign-off ``electrical`` on the route
   * - R67
     - medium
     - The enable's one cycle across the strip, the port budgets in
       picoseconds and the middle zone's density are the risks that a
       faster clock tightens first.
     - Read at placement, at SS with OCV: enable slack +117.2 ps (egress),
       every port group non-negative but the ingress output, which the tree
       stage closes.
     - ``make enable-slack``, ``make port-budgets``, ``make place-zones``
       on the placed DEF
   * - R68
     - medium
     - CI that still ran the other grade's placement would not hold this
       grade's constraints, bench or netlist at every landing.
     - ``make ci`` runs the grade's lock, design, bench, coverage and
       mutants, its regression and range runs, and its flow through
       placement with the early check and the placed netlist's
       equivalence.
     - ``.ci/run``

Release 3.0, faults found after the trial
-----------------------------------------

R69 to R74 are faults that reports against the trial's RTL and constraints
named, and one (R71) that we found while mending them
(``runs/release-3.0.rst``). Each has a failing case that no earlier run
held.

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R69
     - high
     - A hold-off with two strobes waiting behind it closes a third symbol
       while the grid's control queue holds two words. The close is dropped,
       and no symbol is sent again until ``rst_n``.
     - The queue holds six words, one for each closed symbol that the
       ordering rules let wait.
     - ``holdoff_burst_4``, ``holdoff_burst_5`` in ``make regress``;
       ``make unit-grid``
   * - R70
     - high
     - Five short symbols enter the transform within its latency, and the
       fifth control word overwrites a live one. The egress pairing is off
       by one for good.
     - A read starts only while fewer than four started symbols hold a
       transform entry.
     - ``transform_bursts`` in ``make regress``; ``make unit-grid``,
       ``make unit-ifft``
   * - R71
     - high
     - Eight symbols are released before the first reaches the egress, which
       takes a release count 8 to 15 ahead as not yet released.
     - Any nonzero distance counts as released.
     - ``release_burst`` in ``make regress``
   * - R72
     - high
     - A dropped symbol whose prefix ends on its last pair leaves its replay
       reads pending, and the datapath waits at the next symbol for good.
     - The late write of that pair stays out of the reads when the drop or
       cut comes with it or before it.
     - sixteen ``prefix_drop`` cases in ``make regress-range``; ``make
       unit-egress`` with ``+full``
   * - R73
     - medium
     - ``COMMIT`` reads 1 during ``rst_n`` after an odd number of commits,
       with none pending.
     - ``rst_n`` alone keeps the commit acknowledge.
     - ``commit_reset`` in ``make regress``; ``make unit-control``
   * - R74
     - high
     - The shift constraints hold the clock gates' test enable at 1, so a
       timer that reads them, as a chip reads the hand-off's, passes no
       rising edge through the gates and leaves about three quarters of the
       flops untimed in shift, while the flow's checks pass.
     - The enable is held at each scan flop's pin. The placement check
       judges shift-mode constraint gaps.
     - ``make check-place``; sign-off ``slack`` in both modes

Release 3.0, test gaps found after sign-off
-------------------------------------------

R75 is a gap in the tests that a report against the signed-off commit named:
a one-line fault of the RTL that every test of ``make ci`` passed. The RTL is
unchanged; the row holds the case that now fails on the fault.

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R75
     - medium
     - A core reset that leaves the ingress output register's valid flag set
       lets a PRB from before the reset be taken after it. The PRB is counted
       in ``AHEAD`` or ``LATE``, or staged and dropped at the first strobe,
       so a counter reads 1 where it must read 0.
     - Case ``reset_in_flight``: four pairs of resets one cycle apart in a
       section sent beat after beat, so one of each pair lands on a held
       PRB, with ``LATE`` and ``AHEAD`` read exactly after each. No RTL
       change.
     - ``reset_in_flight`` in ``make regress``
