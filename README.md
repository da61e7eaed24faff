# Frangipani-DLC

Frangipani-DLC is the downlink split-7.2-to-CPRI converter of the fronthaul
gateway chip. It takes O-RAN U-plane sections for two antenna-carriers on a
128-bit AXI4-Stream, sorts them into a grid per symbol, and sends CPRI
time-domain samples with their cyclic prefix, after a streaming inverse FFT of
up to 2048 points. The block is one flat hard macro, `dlc`, on ASAP7 with ten
SRAM macros, in two speed grades: 1105.92 MHz (releases 2.1 and 2.2) and
1228.8 MHz (release 3.0), on one outline with the same pins and abstract.

![Placement of release 3.0 at 1228.8 MHz, spare groups marked](doc/layout_1229_place.png)

The main line carries **release 3.0**, the 1228.8 MHz grade (`clk` 813.8 ps,
`clk_cfg` 1627.6 ps, one output sample every ten cycles). Its base layers
hold release 2.2's function, and `ID` reads 0x444C4303. Release 3.0 is **at
trial**: its bench and cases are complete for the grade, and its placement
meets timing after the tree and global routing. It is **not signed off**;
routing, hand-off views and the grade's sign-off (`signoff/dlc_1229.toml`)
come with its closure. RTL freeze for release 3.0 is declared below.

Releases 2.1 and 2.2 are the **signed-off** releases, both of the 1105.92 MHz
grade (`doc/release.rst`). Release 2.2, metal revision 1 of release 2.1, gave
`SIGNOFF PASS dlc-metal1: 32 passed`, and release 2.1 `SIGNOFF PASS dlc: 31
passed`, both in `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of `2b07ec6` (`runs/release.rst`). They are built from their own commits:

    git worktree add ../dlc-2.2 2b07ec6
    ln -s /path/to/empty/folder ../dlc-2.2/build
    cd ../dlc-2.2 && make views revision      # release 2.1, then release 2.2

`make signoff` there adds both sign-off runs and the own checks. Such a
rebuild on this machine took 14.7 minutes and gave every checksum of the
release notes and every committed view byte for byte. Beside today's lock,
`signoff lock` at `2b07ec6` fails on one file alone, the grade's limits
(`signoff/dlc_1229.limits.toml`), which that commit predates, so a sign-off
of releases 2.1 and 2.2 beside it fails `lock`.

## Targets and results of release 3.0 (trial)

Figures are from the trial's last layout: synthesis and placement of
`1be6c16` (runs `synth-1229` and `place-1229-3` of `runs/runs.csv`), at
SS with 5% OCV and ideal clocks unless a column says otherwise, and one route
of that placement to the hand-off views, read by the sign-off command's
`slack`, `clocks`, `electrical` and `rebuilt` checks and the own checks
(`runs/release-3.0-trial.rst`). Release 3.0 is not signed off, so every
figure here is a trial figure. Figures that pass through the memories rest
on their typical-only models, so they are estimates.

| target | specification | release 3.0, trial | from |
|---|---|---|---|
| clock, setup | 1228.8 MHz (813.8 ps) at SS with 5% OCV, zero or better | placed -19.8 ps (reset to `s_axis_tready`, before the tree's repair); +56.6 ps after the tree and global routing; routed +69.9 ps at SS, +139.8 at TT, +175.4 at FF in func (+2,107 and more in shift) | flow reports; sign-off `slack` on the route |
| hold | at least +8 ps at FF in both modes | routed +16.3 ps at SS, +12.3 at TT, **+6.6 at FF** in both modes: five ends under 8 ps, open for closure | sign-off `slack` on the route |
| skew | at most 80 ps | routed: 32.6 ps over registers, port skew 15.9 ps, clock slew 39.2 ps; with memory clock pins 61.6 ps at SS, 47.9 at TT, 43.8 at FF | sign-off `clocks`, `make skew` |
| enable slack from its flags | non-negative at SS with OCV | placed +117.2 ps (u_egress, ideal clocks); routed +160.3 ps (u_egress) | `make enable-slack` |
| port budgets | ingress 360, egress 410, strobe 500, AXI4-Lite 900 ps; `rst_n` and `cfg_phase` 452 ps | placed: every group met but the ingress output (-19.7 ps, the reset path above); the route's hand-off Liberty meets every budget at SS, TT and FF (at SS `rst_n` +112.4 ps, `cfg_phase` +249.8 ps) | `make port-budgets`, `make check-handoff-liberty` |
| sustained output | one sample every 10 cycles | 10.000 cycles per sample; every sample R cycles after the one before for 128 to 2048 points at 30 and 15 kHz | bench run `workload`, `make regress` |
| enabled cycles per 2048-point symbol | 4,096 | 4,096 | bench run `workload` |
| bit-exact against the model | every run | 12 of 12 runs on RTL, 7 of 7 regression runs, 6 of 6 range runs | sign-off `bench`, `make regress`, `make regress-range` |
| coverage | 90% of lines and branches | 99.94% and 99.88% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | sign-off `mutants` |
| cells | about 52,000 (bar 104,000) | 53,474 standard cells at the first synthesis (52,846 for release 2.1), 53,551 with the egress port register | synthesis |
| SLVT share | at most 25% of cells | 15.0% synthesized, 13.8% placed, 13.1% after global routing | `runs/release-3.0-trial.rst` |
| outline, pins | release 2.1's: 377.028 x 128.52 um, same pins and order | same core and die; abstract of the route equal to release 2.1's committed one | `make check-floorplan`, `make check-abstract`, sign-off `rebuilt` |
| utilization | start as the grade's netlist gives on the outline | 54.2% synthesized, 54.9% placed with the spares | `make check-outline`, `make check-floorplan` |
| spare cells | as release 2.1 | 77 groups, 1,155 cells (1.49% of the cell area), planned from the grade's netlist | `make check-spare-plan` |
| equivalence | placed netlist equal to RTL | proved | `make equiv` |
| IR drop, power | 3% per rail with the grade's macro power | not run in the trial | |
| DRC, LVS | no class of error beyond a stock block's | not run in the trial; the route has no router violation | |

Release 2.2's signed-off figures at 1105.92 MHz are in `doc/release.rst`
(setup +63.0 ps at SS, hold +8.5 ps at FF, skew with memory clock pins
56.3 ps, enable slack +169.0 ps, IR drop 2.30%, 62.65 mW at TT).

## Status

Release 3.0 is at trial, and the figures above come from `1be6c16`.

Closed for release 3.0:
- the function of release 2.2 in the base layers, `ID` 0x444C4303 (R61);
- the grade's specification: one sample every ten cycles, strobe periods of
  every size and spacing at both grades, good ranges of `RELEASE` at both
  clocks from the cycle model, reset values (`RELEASE` stays 67,456), and
  every cycle counter against two 15 kHz symbols (R62, `doc/plan.rst`,
  `doc/interface.rst`, `doc/integration.rst`);
- the grade's bench: `signoff/dlc_1229.toml` with its own draw of twelve
  runs at the grade's rates, coverage and mutants, and a regression of 128
  to 2048 points at 30 and 15 kHz with the long prefix and the range runs
  (R63, `make function`, `make regress`, `make regress-range`); the changes
  against release 2.2's bench are listed with their reasons in
  `doc/verification.rst`;
- constraints of both modes from the grade's limits, with `rst_n` and
  `cfg_phase` at 452 ps (R59, R64); the flow at 813.8 ps on release 2.1's
  core, zones and spares from the grade's netlist (R58, R64);
- size (R65), long paths (R66: the egress output register in the RTL, the
  output buffers in the flow, no new pipeline register) and the known risks
  at placement (R57, R60, R67), with the record `runs/release-3.0-trial.rst`;
- `make ci` for the grade (R68).

**RTL freeze for release 3.0** is declared with this status: the RTL as of
`3ee1fa7`, and the bench and cases as of `1b252a3`. From here on a change to `rtl/`, `tb/` or
`tests/cases/` needs a reason from a report, a review or a failing test.

Open, each with its reason:
- release 3.0 is not signed off: IR drop, power, DRC, LVS, gate-level
  simulation, the faults and the record have not been run for the grade,
  and its views are not committed;
- hold at FF on the trial's route is +6.6 ps by sign-off (+8.1 ps by the
  flow), under the grade's 8 ps in five ends; the ECO's list of ends that
  sign-off reads low (`flow/eco_hold_ends.txt`) is still release 2.1's;
- the grade's twelve bench runs took 42 s in the bench check of `make
  function` (50 s and 47 s in earlier runs beside a flow), over the 40 s
  that the sign-off command asks for; at nine cycles they took 40 to 45 s;
- the repairs still aim 30 ps past zero setup slack (R42); at this clock
  they reach it with 27 ps to spare at global routing;
- the north-east corner above the stage 10 and 11 memories stays nearly
  empty (R41, R60);
- mutants 3, 16, 20, 26 and 96 survive the grade's draw as they did
  release 2.2's; `make equiv-mutants` proves 20, 26 and 96 equivalent on
  the RTL of release 3.0 (182 s, 96 by induction), and 3 and 16 rest on the
  proofs of their twins 4 and 17 in release 1.0 (verification plan), which
  were not run again;
- the ingress port registers' late clock (R51), one delay cell per spare
  group, and the own power by group (`make power-groups`, whose window is
  set for the grade from the cycle counts but not run) are carried from
  release 2.2;
- the range runs are not run at gate level, and hold at FF is read 4 to 6
  ps lower by a flat analysis at the top on this kit;
- the drop figure of releases 2.1 and 2.2 holds only for the bump sites and
  20 um pads of the integration notes; the DRC run of those releases reports
  markers in 14 rules that stock blocks also break;
- 60 kHz carriers cannot stream, since the transform's latency is two of
  their symbols; the specification names 15 and 30 kHz.

Releases 2.1 and 2.2 keep the open items of their release notes; release
2.1 keeps the fault for register values out of range (R54), which release
2.2 fixes with spares and release 3.0 carries in its base layers.

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the model's tests, the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks of the grade, the regression and
the range runs, synthesis and the flow through placement, the placement and
floorplan checks, the early sign-off check on the placed DEF, and the
equivalence of the placed netlist with the RTL. With an empty `HOME`, it
passed on clean clones of `9aba4c1` (20.1 minutes, beside a four-thread
hand-off check) and `8145aa9` (20.5 minutes, beside a four-thread proof for
part of the run); the commits after `8145aa9` change documents only. `make signoff`
rebuilds the layout to the hand-off views and runs the whole sign-off of
the grade and the own checks; `SIGNOFF_ARGS=--release` applies the release
bars. `make views` builds the hand-off views and names the release and grade
in `build/views/release.txt`; `make handoff` checks them and copies the
small ones into `views/1229`. `views/` keeps the committed views of release
2.1, and `views/metal1` those of release 2.2.

The trial's own reports: `make place-zones` (density by zone and wire
length), `make port-budgets` (each port group against its budget),
`make place-pictures` (the placement and its congestion estimate),
`make enable-slack`, `make skew`. Other targets: `make bench`, `make
regress`, `make regress-range`, `make unit-ifft` (and the other `unit-*`),
`make model` (the Murphi models, needs `rumur`), `make twiddle-settings`,
`make four-state`, `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make eco`, `make own-checks`,
`make layout-picture`, `make equiv-mutants`, `make prove-mutant-96` (needs
`sby`), `make power-activity`, `make power-groups`, `make outline` and
`make check-outline` (the zones from the netlist on release 2.1's core),
`make spare-plan` and `make check-spare-plan`, `make spare-eco`, `make
spare-eco-errors`, `make check-spares`, `make spare-reach`, `make
port-clocks`, `make gated-paths` and `make memory-taps`. `VARIANT=NAME`
builds a layout variant from `flow/variants/NAME.mk`.

`build/` holds every result and may be a link to a scratch disk; every result
is rebuilt from the committed files, and each stage reruns when the content of
its inputs changes.

## Tools

The project needs the installed sign-off command, `signoff`, whose
`SIGNOFF PASS` is the only sign-off; Verilator; OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform; KLayout; Python 3 with
pytest. The team's synthesis, layout, simulation and equivalence tools,
their versions and which step each runs are in `tools/README.rst`;
everything that names them is in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the memories and the clock-gate cell |
| `model/` | reference model, case generator, release cycle model |
| `tests/` | generated cases, unit benches, model tests |
| `tb/` | top-level testbench and the four-state bench |
| `formal/` | Murphi models of the ordering rules, the order and grid units joined for proofs, and the miter of mutant 96 |
| `constraints/` | SDC of the grade for `func` and `shift` |
| `flow/` | flow settings and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of the grade, locked limits of both grades, open items |
| `views/` | committed hand-off views of releases 2.1 and 2.2 |
| `doc/` | specification, interface, review, floorplan, ordering, integration and release notes |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | everything that names the team's tools |
