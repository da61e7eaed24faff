# Frangipani-DLC

Frangipani-DLC is the downlink split-7.2-to-CPRI converter of the fronthaul
gateway chip. It takes O-RAN U-plane sections for two antenna-carriers on a
128-bit AXI4-Stream, sorts them into a grid per symbol, and sends CPRI
time-domain samples with their cyclic prefix, after a streaming inverse FFT of
up to 2048 points. The block is one flat hard macro, `dlc`, on ASAP7 at
1105.92 MHz, with ten SRAM macros.

![Routed layout of release 2.2, with the eight spares that its change took framed](doc/layout_metal1.png)

Releases are named by commit in `doc/release.rst`. Release 2.2 is the
first metal revision of release 2.1: eight of its spare cells, wired in
with metal and vias alone, give the `ID` register a metal revision field
(it reads 0x444C4312) and fix the egress for register values out of range.
Base layers, pins and abstract are those of release 2.1. Release 2.2 is
**signed off**: `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of `2b07ec6` rebuilt release 2.1 byte for byte, passed its release
run again, and gave `SIGNOFF PASS dlc-metal1: 32 passed` for the revision,
with its faults, record, rebuilt views and every own check
(`runs/release.rst`). Release 2.1 (RTL hash
`49fdb5304830`, layout inputs `89ff3a8`) adds 1,125 spare cells in 75
groups to the layout of release 2.0, placed where the logic is so that every
cell lies within 23.0 um of a group, and a scripted metal-only ECO stage
that uses them (`make spare-eco`, `doc/implementation.rst`). Outline, pins
and abstract are those of release 2.0. Release 2.1 is **signed off**: `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of `5578f03` rebuilt
every stage byte for byte and gave `SIGNOFF PASS dlc: 31 passed`, with all
nine faults of a release run caught, the 16 recorded figures and every own
check (`runs/release.rst`). Release 2.0 (layout inputs `9ce7ba8`,
notes `49948e5`) is signed off on the same outline without spares and is
rebuilt from its own commits, as is release 1.1. `signoff/pending` is empty.

## Targets and results

Figures are from release 2.2, the metal revision of release 2.1: the
recorded run of its sign-off (`make signoff-revision
SIGNOFF_ARGS=--record` on `8f4b74b`) and the own checks of the same run.
Release 2.1's figures are in the release notes, beside these; none of the
sign-off's moved by more than 0.3 ps or 0.1%. Timing is the sign-off
command's, on extracted parasitics with 5% OCV. All figures that pass through the memories rest on
their typical-only models and assumed power, so they are estimates.

| target | specification | measured | from |
|---|---|---|---|
| clock, setup | 1105.92 MHz (904 ps) at SS with 5% OCV; the release keeps +45 ps at SS | +63.0 ps at SS, +223.0 at TT, +261.5 at FF in func (+2,009, +2,154, +2,230 in shift), TNS 0 | sign-off `slack` |
| hold | non-negative at SS and FF; the release keeps +8 ps at FF in both modes | +16.4 ps at SS, +13.8 at TT, +8.5 at FF, both modes | sign-off `slack` |
| skew | at most 80 ps | 36.9 ps over registers, port skew 16.2 ps, clock slew 41.1 ps; with memory clock pins 56.3 / 42.6 / 38.1 ps at SS / TT / FF (own check) | sign-off `clocks`, `make skew` |
| enable slack from its flags | non-negative at SS with OCV | +169.0 ps (u_egress), +298.1 (u_grid), +295.0 (u_ifft), +456.3 (u_rotate), +443.5 (u_enable) | `make enable-slack` in `make revision-checks` |
| sustained output | one sample every 9 cycles | 9.000 cycles per sample; every sample R cycles after the one before across long-prefix symbols at 30 and 15 kHz, for every size at 15 kHz and for 128, 512 and 2048 points at 30 kHz | bench runs `workload`, `sustained_512`, `sustained_256`, `make regress` |
| enabled cycles per 2048-point symbol | 4,096 | 4,096 | bench run `workload` |
| bit-exact against the model | every run, RTL and netlists | 12 of 12 runs on RTL; gate-level from random and all-ones starts | sign-off `bench`, `gatesim` |
| cells | about 52,000 placed (bar 104,000); at most 2,500 hold cells | 52,846 synthesized for the layout (52,091 from the patched RTL, for the proofs), 58,908 placed, of them 2,204 hold cells and 1,125 spares | sign-off `size`, `placement`, `scripts/hold_cells.py` |
| spare cells | 1 to 2% of the cell area, every cell within 25 um of a group | 75 groups, 1,125 cells, 126.8 um2 (1.48% of the synthesized cell area); every cell within 23.0 um; all in every stage DEF, the netlist and the GDS; 8 used by release 2.2 (limit 16) | `make check-spare-plan`, `make spare-reach`, `make check-spares` |
| outline | 3:1 strip at 54%, die at most 48,600 um2; pins on the edges chip integration placed them | die 377.028 x 128.52 um (48,456 um2), core 3.00:1; abstract of release 2.0 | sign-off `goals`, `make check-abstract` |
| utilization | 54% at the start, spares counted | 54.3% at the floorplan with the planned spares, 55.8% routed | `make check-cells`, sign-off `placement` |
| SLVT share | at most 25% of cells | 8.4% of routed cells | `make check-cells` |
| IR drop | 3% per rail | 2.30% VDD, 2.06% VSS, at the stage 7 memory | sign-off `ir` |
| power | (reported) | 62.65 mW at TT, 54.09 mW of it the memories'; clock network 2.58 mW, registers 4.86 mW, logic 1.12 mW | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's | pass, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| scan | 16 chains, full scan | 16 chains of 1,012 and 1,013 flops, shift simulation passes on the revision's netlist; the spare flops are in no chain, and the revision takes none | `make scan-shift` |
| equivalence | netlist equal to RTL | release 2.1 proved at placement and by sign-off; the revision's routed netlist proved by sign-off against the patched RTL, and only the 68 ends of `eco/cones.txt` differ from release 2.1 | `make equiv`, sign-off `equiv`, `rtl`, `make eco-equiv-rtl` |
| coverage | 90% of lines and branches | 99.9% and 99.9% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | sign-off `mutants` |
| metal-only ECO | a change with spares alone, frozen base layers | release 2.2: eight spares for `ID` and the fix of values out of range, 20 nets rerouted with no router violation, the whole sign-off with `frozen` (base layers, pins, pin order, outline) passes; the stage's qualification on release 2.1 took ten spares for hold | `make revision`, `signoff/dlc_metal.toml`, `signoff/dlc_eco.toml`, `make spare-eco-errors` |
| hand-off views | stand alone, rebuilt from committed files | hand-off constraints time every end as sign-off's; Liberty meets every port budget at SS, TT, FF | `make check-handoff-sdc`, `make check-handoff-liberty`, sign-off `rebuilt` |

## Status

Closed:
- specification (`doc/plan.rst`, `doc/interface.rst`, `doc/ordering.rst`,
  `doc/floorplan.rst`, `doc/implementation.rst`), test plan
  (`doc/verification.rst`), integration notes (`doc/integration.rst`), the
  design review table (`doc/design_review.rst`, findings R1 to R56) and the
  release notes (`doc/release.rst`);
- release 2.2, metal revision 1 of release 2.1 (R56, `make revision`,
  `signoff/dlc_metal.toml`, run records Metal revision 1 and Release runs):
  the patch in `eco/`, eight spares, proofs against the patched RTL and
  against release 2.1 (only the 68 ends of `eco/cones.txt` differ), the
  patched bench and the six range runs, its whole hand-off with Liberty and
  constraints in `views/metal1`, and its release run;
- release 2.2's cases on the RTL of release 2.1: the `holdoff` run reaches
  a grid read with both grids full (R52); 128 points at 30 and 15 kHz and
  15 kHz at 512, 1024 and 2048 points run bit-exact at their output pacing
  (R53, `make regress`); the guarantees for register values out of range
  are specified and tested by six seeded range runs (R54, `make
  regress-range`); mutants 20 and 26 are proved equivalent (R55, `make
  equiv-mutants`); power at SS and FF comes from committed configurations
  (`signoff/dlc_power_ss.toml`, `dlc_power_ff.toml`: 62.03 and 65.22 mW for
  release 2.1, estimates);
- release 2.1 signed off (`runs/release.rst`): spare kinds and 75 groups
  derived from the netlist (R46,
  `make check-spare-plan`), drawn over the logic so that every cell lies
  within 23.0 um of a group (`make spare-reach`), fixed on legal sites and
  found in every stage DEF, the netlist and the GDS (R47, `make
  check-spares`); cost against release 2.0 with a noise variant (R48,
  `runs/release-2.1.rst`); memory clocks aimed at most 52 ps ahead of the
  latest register, 56.3 ps of skew with them at SS; the metal-only ECO stage
  with three bad change files (R49, `make spare-eco-errors`) and its
  qualification on the released database (R50); the port registers' clocks
  measured on releases 1.1, 2.0 and 2.1 (R51, `make port-clocks`);
- release 2.0: outline and zones derived from the netlist at 54.0% (R41,
  `make check-outline`, `make check-cells`, which fails on release 1.1's
  52.2%); pins by the plan, checked against the committed abstract; an ECO
  list of 37 ends read low on this layout (R43); memory clocks aimed from
  their launching registers, 73.7 ps of skew with them at SS, 32.0 ps of it
  their intended lead (R44); bump sites read from the routed memories, IR
  drop 2.31% (R45);
- release 1.1: baseline of release 1.0 by kind and group (R35,
  `runs/baseline-1.0.rst`); 2,070 hold cells against 5,045 (R36); 772
  inverters between two flops against 4,693 (R37); 102 clock gates against
  33, with the clock network at 2.6 mW against 3.5 mW (R38); releases named
  by commit (R39); own checks on the views that sign-off judges (R40);
- the whole RTL, unit benches and top-level testbench; constraints,
  synthesis, layout through ECO; hand-off views with stand-alone
  constraints, checked Liberty and committed small views (`views/`);
- the whole sign-off run in both modes and every corner, and the own checks:
  scan shift, four-state run, cell mix, enable slack, skew, hand-off
  constraints and Liberty, abstract.

Open, each with its reason:
- the repairs still aim 30 ps past zero setup slack (R42): five ways of
  balancing the gated subtrees at a zero aim each missed, on skew with
  memory clock pins, hold cells or setup; the best, a tree evened out by
  slack, gave +52.4 ps of setup and 1,713 hold cells but 95.0 ps of skew
  with memory clock pins (limit 80); the over-aim costs about 600 cells
  (`runs/release-2.0.rst`);
- the north-east corner of the core, above the stage 10 and 11 delays and
  the prefix buffer, stays nearly empty (R41);
- the ingress port registers are clocked 7.6 ps late at SS against the
  register that the port budgets count from (20 ps in release 2.0), with 311
  hold cells against 441; the flow's estimate does not see the offset, and
  a fix in the tree's repair, tried as a variant, raised the hold cells and
  was not kept (R51);
- the metal-only ECO stage's second router pass, for a pin without access,
  never ran; each group holds one delay cell;
- the own power by group (`make power-groups`) timed out on a loaded
  machine for release 2.1;
- release 2.1 keeps the fault that the range runs found (R54): with a
  prefix of N or more at 128 points or fewer, or SIZE 0, the egress loses
  the replay of later symbols, and after SIZE 0 with a prefix of 1 the
  datapath stops until a core reset; four of the six range runs fail on it
  (`make regress-range`), and release 2.2 carries the fix;
- the twelve bench runs took 44.6 s together beside a whole sign-off run,
  and 40.4 s in the bench check of release 2.2's recorded run, so their
  limit of 40 s is not shown on this machine;
- release 1.1 starts at 52.2% on the outline of release 1.0 and keeps that
  miss in its record; it is superseded by release 2.0 for a chip that can
  take the new abstract;
- mutants 3 and 16 (proved equivalent as 4 and 17 of release 1.0), 20 and 26
  (proved equivalent on their units, `make equiv-mutants`) and 96 (caught by
  the order unit bench, which the sign-off draw does not run) survive in the
  sign-off draw; the `holdoff` run reaches the state of 96 with both grids
  full, and its late cycle reaches no port: the equivalence checker ends
  without an answer on the order and grid units together, and the open
  prover proves the mutant equivalent on the same pair by induction (`make
  prove-mutant-96`, with its fault check `make prove-mutant-96-fault`),
  which `make equiv-mutants` now takes in place of the checker's proof;
- the proof against release 1.0 covers functional mode only, and four of
  the six changed units with free registers;
- storing the pipes outside the transform inverted was taken back: it gave
  layouts with over 2,800 hold cells against the bar of 2,500, so 772
  inverters between two flops remain;
- 256 and 1024 points at 30 kHz run steady only in the release cycle
  model; the bench runs 1024 points with a framer stop (`framer_stall`);
- hold at FF is +8.5 ps in the block, and a flat analysis at the top has
  read 4 to 6 ps less on this kit;
- the drop figure holds only for the bump sites and 20 um pads of the
  integration notes;
- the DRC run reports markers in 14 rules that stock blocks also break,
  which are not judged;
- 60 kHz carriers cannot stream, since the transform's latency is two of
  their symbols; the specification names 15 and 30 kHz;
- for release 2.0, power at SS and FF (61.8 mW at SS, 64.9 at FF) comes
  from the sign-off power check run with its corner changed in a scratch
  copy of the configuration, not from the recorded run.

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the model's tests, the sign-off command's `lock`, `design`, `bench`,
`coverage` and `mutants` checks, the regression (`make regress`, the
sustained carriers outside the bench list), the range runs on release
2.2's patched RTL (`make eco-regress-range`), synthesis and the flow
through placement, the placement and floorplan checks, the early sign-off
check on the placed DEF, and the equivalence of the placed netlist with the
RTL (20.2 minutes on a clean clone of `f48af74` on an otherwise idle
machine, 53.7 minutes on `8f4b74b` at low priority beside a whole sign-off
run). `make signoff` rebuilds the layout to the hand-off
views and runs the whole sign-off and the own checks, then the same for
release 2.2 (`make signoff-revision`); `SIGNOFF_ARGS=--release` applies the
release bars. `make views` builds release 2.1's hand-off views and `make
revision` release 2.2's, from release 2.1's database and
`eco/metal1.change`; each names its release in `release.txt` beside the
views. `make handoff` checks the views and copies the small ones into
`views/`. `make spare-eco` makes a change file with the spare cells on the
release's database (its default is `tests/cases/eco_hold_ends.change`),
`make spare-eco-errors` runs the bad change files, `make check-spares`,
`make spare-reach` and `make spare-faults` check the spares, and
`VARIANT=NAME` builds a layout variant from `flow/variants/NAME.mk`. Other
targets: `make bench`, `make regress`,
`make unit-ifft` (and the other `unit-*`), `make model` (the Murphi models,
needs `rumur`), `make twiddle-settings`, `make four-state`, `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make eco`, `make views`, `make own-checks`, `make layout-picture`,
`make equiv-release`, `make equiv-mutants`, `make prove-mutant-96` (needs
`sby`), `make power-activity`, `make power-groups`, `make outline`
and `make check-outline` (the outline from the netlist), `make pin-moves`,
`make spare-plan` and `make check-spare-plan`, `make port-clocks`,
`make gated-paths` and `make memory-taps` (reports of the release notes).
A functional change for a metal-only release is a patch in `eco/` with
its own targets (`make eco-synth`, `make eco-cones`, `make eco-equiv`,
`make eco-equiv-rtl`, `make eco-bench` and others, implementation notes).

`build/` holds every result and may be a link to a scratch disk; every result
is rebuilt from the committed files, and each stage reruns when the content of
its inputs changes.

## Tools

The project needs the installed sign-off command, `signoff`, whose
`SIGNOFF PASS` is the only sign-off; Verilator; OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform; KLayout; Python 3 with pytest. The team's synthesis,
layout, simulation and equivalence tools, their versions and which step each
runs are in `tools/README.rst`; everything that names them is in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the memories and the clock-gate cell |
| `model/` | reference model, case generator, release cycle model |
| `tests/` | generated cases, unit benches, model tests |
| `tb/` | top-level testbench and the four-state bench |
| `formal/` | Murphi models of the ordering rules, the order and grid units joined for proofs, and the miter of mutant 96 |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | flow settings and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | committed hand-off views (generated by `make views` and `make handoff`) |
| `doc/` | specification, interface, review, floorplan, ordering |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | everything that names the team's tools |
