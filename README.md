# Frangipani-DLC

Frangipani-DLC is the downlink split-7.2-to-CPRI converter of the fronthaul
gateway chip. It takes O-RAN U-plane sections for two antenna-carriers on a
128-bit AXI4-Stream, sorts them into a grid per symbol, and sends CPRI
time-domain samples with their cyclic prefix, after a streaming inverse FFT of
up to 2048 points. The block is one flat hard macro, `dlc`, on ASAP7 with ten
SRAM macros, in two speed grades: 1105.92 MHz (releases 2.1 and 2.2) and
1228.8 MHz (release 3.0), on one outline with the same pins and abstract.

![Routed layout of release 3.0 at 1228.8 MHz, spare groups marked](doc/layout_1229.png)

The main line carries **release 3.0**, the 1228.8 MHz grade (`clk` 813.8 ps,
`clk_cfg` 1627.6 ps, one output sample every ten cycles). It carries
release 2.2's function with five faults of the RTL mended (design review
R69 to R73) and shift constraints that time every gated flop (R74), and
`ID` reads 0x444C4303. Release 3.0 is **signed
off**: `make signoff SIGNOFF_ARGS=--record` on the layout of `7ec4dbe` gave
`SIGNOFF PASS dlc_1229: 30 passed`, and `make signoff SIGNOFF_ARGS=--release`
in a fresh clone of `668fa1b` (the same layout inputs) with an empty build
folder rebuilt the views to the release notes' checksums and gave `SIGNOFF
PASS dlc_1229: 31 passed`, every recorded figure within its record; every
own check passed in both (`runs/release-3.0.rst`).

Releases 2.1 and 2.2 are the signed-off releases of the 1105.92 MHz grade
(`doc/release.rst`). Release 2.2, metal revision 1 of release 2.1, gave
`SIGNOFF PASS dlc-metal1: 32 passed`, and release 2.1 `SIGNOFF PASS dlc: 31
passed`, both in `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of `2b07ec6` (`runs/release.rst`). Both carry the faults that release 3.0
mends (release notes, Release 3.0). They are built from their own commits:

    git worktree add ../dlc-2.2 2b07ec6
    ln -s /path/to/empty/folder ../dlc-2.2/build
    cd ../dlc-2.2 && make views revision      # release 2.1, then release 2.2

`make signoff` there adds both sign-off runs and the own checks. Such a
rebuild on this machine took 14.7 minutes and gave every checksum of the
release notes and every committed view byte for byte. Beside today's lock,
`signoff lock` at `2b07ec6` fails on one file alone, the grade's limits
(`signoff/dlc_1229.limits.toml`), which that commit predates, so a sign-off
of releases 2.1 and 2.2 beside it fails `lock`.

## Targets and results of release 3.0

Figures are from `make signoff SIGNOFF_ARGS=--record` on the layout of
`7ec4dbe` (run `record-1229` of `runs/runs.csv`, record
`runs/release-3.0.rst`), at SS with 5% OCV unless a column says otherwise.
Figures that pass through the memories rest on their typical-only models,
so they are estimates.

| target | specification | release 3.0 | from |
|---|---|---|---|
| clock, setup | 1228.8 MHz (813.8 ps) at SS with 5% OCV, zero or better | +52.8 ps at SS, +129.5 at TT, +167.3 at FF in func; +987.9 at SS in shift | sign-off `slack` |
| hold | at least +8 ps at FF in both modes (the grade's goal) | +21.4 ps at SS, +14.1 at TT, +8.5 at FF in func; +8.5 at FF in shift, over 69,472 timed ends | sign-off `slack`, `goals` |
| skew | at most 80 ps | 39.4 ps over registers, port skew 19.2 ps, clock slew 39.0 ps; with memory clock pins 71.0 ps at SS, 51.5 at TT, 42.7 at FF | sign-off `clocks`, `make skew` |
| enable slack from its flags | non-negative at SS with OCV | +144.2 ps (u_grid, the least) | `make enable-slack` |
| port budgets | ingress 360, egress 410, strobe 500, AXI4-Lite 900 ps; `rst_n` and `cfg_phase` 452 ps | met by the hand-off Liberty at SS, TT and FF | `make check-handoff-liberty` |
| sustained output | one sample every 10 cycles | 10.000 cycles per sample; every sample R cycles after the one before for 128 to 2048 points at 30 and 15 kHz | bench run `workload`, `make regress` |
| enabled cycles per 2048-point symbol | 4,096 | 4,096 | bench run `workload` |
| bit-exact against the model | every run | 12 of 12 runs on RTL and 24 of 24 gate-level items; 13 of 13 regression runs and 22 of 22 range runs at `0c53a44` | sign-off `bench`, `gatesim`; `make regress`, `make regress-range` |
| coverage | 90% of lines and branches | 99.94% and 99.65% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20 | sign-off `mutants` |
| cells | about 52,000 (bar 104,000) | 55,314 standard cells synthesized, 61,430 placed | sign-off `size` |
| SLVT share | at most 25% of cells | 12.3% at the floorplan, 10.8% routed | `make check-cells` |
| outline, pins | release 2.1's: 377.028 x 128.52 um, same pins and order | 377.028 x 128.52 um; abstract and pin table equal to release 2.1's | sign-off `rebuilt`, `make check-abstract` |
| utilization | 54% at the start (requirements); the grade keeps the outline | 55.1% at the floorplan, 56.5% routed | `make check-cells`, sign-off `size` |
| IR drop | 3% per rail with the grade's macro power | 2.96% (20.7 mV), estimate | sign-off `ir` |
| power | reported | 69.40 mW at TT, estimate | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, 71,198 markers of rules that stock blocks also break; LVS passes; 0 router violations | sign-off `drc`, `lvs`, `routing` |
| equivalence | layout netlist equal to the RTL | sign-off `rtl` and `equiv` pass; `make equiv` ends without an answer (Status) | sign-off `rtl`, `equiv` |

Release 2.2's signed-off figures at 1105.92 MHz are in `doc/release.rst`
(setup +63.0 ps at SS, hold +8.5 ps at FF, skew with memory clock pins
56.3 ps, enable slack +169.0 ps, IR drop 2.30%, 62.65 mW at TT).

## Status

Release 3.0 is signed off, and the figures above come from `7ec4dbe`; the
release run on `668fa1b` (run `release-1229`) repeated each of them. The
commits after it change no RTL or layout input; the regression and range
counts come from CI on `0c53a44`.

Closed for release 3.0:
- the function of release 2.2 in the base layers, `ID` 0x444C4303 (R61);
- five faults of the RTL, each with a case that fails on the RTL before the
  mend (R69 to R73, `runs/release-3.0.rst`): the grid's control queue of
  six words, the read's wait for a free transform entry, the egress release
  window, the replay after a dropped symbol whose prefix ends on its last
  pair, and `COMMIT` during `rst_n`;
- shift constraints that hold the scan enable at each scan flop, so every
  gated register is timed in scan shift, and the placement check judges
  shift-mode gaps (R74);
- the interface description: the sign of the symbol phase (3GPP TS 38.211,
  clause 5.4), the strobe spacing at the ports, register bits, `COMMIT`
  writes, write timing, the strobe at the end of `rst_n`, `SKIPS`, the
  hold-off boundary, the cut rule and the time of `UNDERRUNS`;
- the grade's specification, bench, constraints, flow, size, long paths and
  known risks (R57 to R68, `runs/release-3.0-trial.rst`);
- `make ci` for the grade (R68);
- the release run from a clean checkout with an empty build folder;
- the interface's words on the hold-off bound after four quick reads, a
  strobe in the last low cycle of `s_axis_tready`, what a cut symbol still
  offers, and the reason for the queue of four strobe numbers;
- a case for a core reset while a PRB waits in the ingress output register
  (R75, `reset_in_flight` in `make regress`), which fails on a copy of the
  RTL whose core reset leaves that register's valid flag set, at its first
  read of `AHEAD` (expected 0, seen 1).

RTL freeze for release 3.0 holds. The RTL changed after it for the faults
above alone, each with its failing case. A change to `rtl/`, `tb/` or
`tests/cases/` needs a reason from a report, a review or a failing test.

Open, each with its reason:
- hold at FF is +8.5 ps by sign-off, at the grade's goal of 8 ps, after the
  ECO's list of low ends was written again from each layout's sign-off read
  (`flow/eco_hold_ends.txt`); IR drop is 2.96%, under the 3% limit by 0.04
  points (estimate), and skew with memory clock pins 71.0 ps at SS;
- none of the new cases is in the sign-off draw, whose design check allows
  at most twelve runs; its twelve runs took 22.9 s of simulation in the
  recorded run (78 s for the whole bench check with its build);
- mutants 90 and 91 of the grade's draw survive in the new logic. 90 fails
  `release_burst` and `transform_bursts` of `make regress`, and 91 fails
  the egress unit bench, each on a hand-made copy. 91's case (a cancel
  before the late prefix write) was not reached at the top level, which is
  argued, not proved. Mutants 3, 16, 20, 26 and 98 (release 2.2's 96)
  survive as before;
- `make equiv` (placed netlist against the RTL) ends without an answer on
  the mended RTL, with the grid's control ring unpaired, so it left `make
  ci`; in `make equiv-mutants` the checker's link proof of mutant 96 ends
  without an answer after 675 s, while mutants 20 and 26 and the induction
  proof of 96 pass; sign-off's `rtl` and `equiv` checks pass;
- the starting utilization is 55.1%, 1.1 points over the requirements' 54%,
  because the grade keeps release 2.1's outline and the trial's zones and the
  mended netlist is larger; the cell check's target for the grade is 55%;
- with more than four strobes waiting, which the interface leaves
  unspecified, a close can still be dropped and the block may need `rst_n`;
- the repairs still aim 30 ps past zero setup slack (R42);
- the north-east corner above the stage 10 and 11 memories stays nearly
  empty (R41, R60);
- the ingress port registers' late clock (R51), one delay cell per spare
  group, and the own power by group (`make power-groups`, not run for the
  grade) are carried from release 2.2;
- the range runs are not run at gate level, and hold at FF is read 4 to 6
  ps lower by a flat analysis at the top on this kit;
- the four-state run (`make four-state`) reads no register, and it passed
  on the copy with R75's fault. Read from the RTL, that fault leaves the
  valid flag unknown from power-up until just after the first reset, which
  a counter read might show; no such read was tried;
- 60 kHz carriers cannot stream, since the transform's latency is two of
  their symbols; the specification names 15 and 30 kHz.

Releases 2.1 and 2.2 keep the open items of their release notes, and the
faults that release 3.0 mends (R69 to R74; R72 in release 2.2, and in
release 2.1 beside the fault for register values out of range, R54).

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the model's tests, the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks of the grade, the regression and
the range runs, synthesis and the flow through placement, the placement and
floorplan checks, and the early sign-off check on the placed DEF. The
equivalence of the placed netlist with the RTL (`make equiv`) is left out
while it ends without an answer (Status). With an empty `HOME` it passed on clean clones of `1e3811d` (20.3
minutes, beside a whole sign-off run), `888b0cf` (8.6 minutes on an idle
machine), `668fa1b` (10.0 minutes, beside the release run's rebuild, on
a machine that had never built the project), `0ccb40b` (7.0 minutes on
an idle machine) and `0c53a44` (4.8 minutes, 13 of 13 regression runs, on
an idle machine); the commits after `0c53a44` change documents only. `make signoff`
rebuilds the layout to the hand-off views and runs the whole sign-off of
the grade and the own checks; `SIGNOFF_ARGS=--record` writes the recorded
figures and `SIGNOFF_ARGS=--release` applies the release bars. `make views`
builds the hand-off views and names the release and grade in
`build/views/release.txt`; `make handoff` checks them and copies the small
ones into `views/1229`. `views/` keeps the committed views of release 2.1,
and `views/metal1` those of release 2.2.

The trial's own reports: `make place-zones` (density by zone and wire
length), `make port-budgets` (each port group against its budget),
`make place-pictures` (the placement and its congestion estimate),
`make route-picture` (the routed layout, `doc/layout_1229.png`),
`make enable-slack`, `make skew`. Other targets: `make bench`, `make
regress`, `make regress-range`, `make unit-ifft` (and the other `unit-*`),
`make model` (the Murphi models, needs `rumur`), `make twiddle-settings`,
`make four-state`, `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make eco`, `make own-checks`,
`make layout-picture`, `make equiv-mutants`, `make prove-mutant-96` (needs
`sby`), `make power-activity`, `make power-groups`, `make outline` and
`make check-outline` (release 2.1's core and the trial's zones, each
holding the cells that the netlist gives it),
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
| `views/` | committed hand-off views of releases 2.1 (`views/`), 2.2 (`views/metal1`) and 3.0 (`views/1229`) |
| `doc/` | specification, interface, review, floorplan, ordering, integration and release notes |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | everything that names the team's tools |
