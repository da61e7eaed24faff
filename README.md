# Frangipani-DLC

Frangipani-DLC is the downlink split-7.2-to-CPRI converter of the fronthaul
gateway chip. It takes O-RAN U-plane sections for two antenna-carriers on a
128-bit AXI4-Stream, sorts them into a grid per symbol, and sends CPRI
time-domain samples with their cyclic prefix, after a streaming inverse FFT of
up to 2048 points. The block is one flat hard macro, `dlc`, on ASAP7 at
1105.92 MHz, with ten SRAM macros.

![Routed layout](doc/layout.png)

Release 1.0 is tagged `v1.0` (release notes in `doc/release.rst`). The
design is **signed off**: the whole sign-off run with `--record` on commit
`bbf6802` gave `SIGNOFF PASS` (29 checks passed, five not applicable) on the
layout of the RTL with hash `286a4233e8d8` (`runs/closure.rst`), and the
project's own checks passed. `signoff run --release` on a clean tree of
`dfbad99` gave `SIGNOFF PASS` with nothing open (`runs/release.rst`), and
`make signoff` from a clean checkout of `dfbad99` rebuilt every stage and
passed again with the recorded figures and every own check. The RTL was
changed after its freeze for the
findings R22 to R24 and R25 to R34 (`runs/second-review.rst`,
`runs/long-prefix.rst`). `signoff/pending` is empty.

## Targets and results

Figures are from that run on `bbf6802`, whose figures are recorded in
`runs/signoff.csv`; own checks ran on the same layout. Timing is the
sign-off command's, on extracted parasitics with 5% OCV. All figures that
pass through the memories rest on their typical-only models and assumed
power, so they are estimates.

| target | specification | measured | from |
|---|---|---|---|
| clock, setup | 1105.92 MHz (904 ps) at SS with 5% OCV | +69.2 ps at SS, +190.6 at TT, +238.4 at FF, TNS 0, both modes | sign-off `slack` |
| hold | non-negative at SS and FF | +14.0 ps at SS, +7.4 ps at FF (func), +5.2 ps at FF (shift) | sign-off `slack` |
| skew | at most 80 ps | 39.4 ps over registers, port skew 15.2 ps, clock slew 39.4 ps; 47.3 ps at SS with memory clock pins (own check) | sign-off `clocks`, `make skew` |
| enable slack from its flags | non-negative at SS with OCV | +196.9 ps (u_egress), +197.0 (u_grid), +309.8 (u_ifft), +450.5 (u_rotate), +322.2 (u_enable) | `make enable-slack` on the hand-off DEF and SPEF (`views/enable_slack.rpt`) |
| sustained output | one sample every 9 cycles | 9.000 cycles per sample; every sample R cycles after the one before across long-prefix symbols at 30 and 15 kHz | bench runs `workload`, `sustained_512`, `sustained_256` |
| enabled cycles per 2048-point symbol | 4,096 | 4,096 | bench run `workload` |
| bit-exact against the model | every run, RTL and netlists | 12 of 12 runs on RTL; gate-level from random and all-ones starts | sign-off `bench`, `gatesim` |
| cells | about 52,000 placed (bar 104,000) | 62,563 synthesized, 71,826 placed (planned size corrected in the specification, section Size) | sign-off `size`, `placement` |
| outline | 3:1 strip, die at most 50,100 um2 | die 383.2 x 130.7 um (50,074 um2), core 379.1 x 126.4 um | sign-off `goals`, `placement` |
| utilization | 54% at the start | 53.9% at the floorplan, 55.9% routed | `make check-cells`, sign-off `placement` |
| SLVT share | at most 25% of cells | 6.6% of routed cells | `make check-cells` |
| IR drop | 3% per rail | 2.53% VDD, 2.42% VSS, at the stage 7 memory | sign-off `ir` |
| power | (reported) | 67.1 mW at TT, 54.1 mW of it the memories' assumed power | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's | pass, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| scan | 16 chains, full scan | 16 chains of 1,026 and 1,027 flops, shift simulation passes | `make scan-shift` |
| equivalence | netlist equal to RTL | proved at placement and by sign-off on the routed netlist | `make equiv`, sign-off `equiv`, `rtl` |
| coverage | 90% of lines and branches | 99.9% and 99.8% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | sign-off `mutants` |
| hand-off views | stand alone, rebuilt from committed files | hand-off constraints time every end as sign-off's (0.00 ps apart); Liberty meets every port budget at SS, TT, FF | `make check-handoff-sdc`, `make check-handoff-liberty`, sign-off `rebuilt` |

## Status

Closed:
- specification (`doc/plan.rst`, `doc/interface.rst`, `doc/ordering.rst`,
  `doc/floorplan.rst`, `doc/implementation.rst`), test plan
  (`doc/verification.rst`), integration notes (`doc/integration.rst`), the
  design review table (`doc/design_review.rst`, findings R1 to R34) and the
  release notes (`doc/release.rst`);
- long-prefix symbols: the release counts from the opening strobe,
  `sym_long_prefix` selects `PREFIX_LONG` per symbol, and `PHASE_LONG0/1`
  give the phase advance into such a symbol (R25, R30 to R34);
- `clk_cfg` defined on its true edges (R26); hold repaired with a margin
  where it is needed, about 5,000 hold cells against 15,900 (R27,
  `runs/hold-margin.rst`);
- the mutant survivors answered by tests or by written proofs (R28), and a
  planted fault for each own check (R29);
- the whole RTL, unit benches and top-level testbench; constraints,
  synthesis, layout through ECO; hand-off views with stand-alone
  constraints, checked Liberty and committed small views (`views/`);
- the whole sign-off run in both modes and every corner, and the own checks:
  scan shift, four-state run, cell mix, enable slack, skew.

Open, each with its reason:
- mutants 4 (a stage tracker's run flag) and 17 (a delay line counter's
  reset) survive; the verification plan argues both equivalent, 17 only
  with the clock gates' test pin low;
- 128 points at either spacing, and 15 kHz at sizes other than 256 points,
  are covered by the release cycle model, not the bench, which is limited to
  twelve runs;
- hold at FF is +7.4 ps in the block (+5.2 ps on the AXI4-Lite inputs in
  scan shift), and a flat analysis at the top has read 4 to 6 ps less on
  this kit;
- the drop figure holds only for the bump sites and 20 um pads of the
  integration notes;
- the DRC run reports markers in 14 rules that stock blocks also break,
  which are not judged;
- 60 kHz carriers cannot stream, since the transform's latency is two of
  their symbols; the specification names 15 and 30 kHz;
- power at SS and FF comes from the sign-off power check run with its corner
  changed in a scratch copy of the configuration, not from the recorded run.

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the model's tests, the sign-off command's `lock`, `design`, `bench`,
`coverage` and `mutants` checks, synthesis and the flow through placement,
the placement and floorplan checks, the early sign-off check on the placed
DEF, and the equivalence of the placed netlist with the RTL (about 10
minutes on a clean clone). `make signoff` rebuilds the layout to the hand-off
views and runs the whole sign-off and the own checks (about 45 minutes once
the views are built), and `make handoff` checks the views and copies the
small ones into `views/`. Other targets: `make bench`,
`make unit-ifft` (and the other `unit-*`), `make model` (the Murphi models,
needs `rumur`), `make twiddle-settings`, `make four-state`, `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make eco`, `make views`, `make own-checks`, `make layout-picture`.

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
| `formal/` | Murphi models of the ordering rules |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | flow settings and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | committed hand-off views (generated by `make views` and `make handoff`) |
| `doc/` | specification, interface, review, floorplan, ordering |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | everything that names the team's tools |
