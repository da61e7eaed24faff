# Frangipani-DLC

Frangipani-DLC is the downlink split-7.2-to-CPRI converter of the fronthaul
gateway chip. It takes O-RAN U-plane sections for two antenna-carriers on a
128-bit AXI4-Stream, sorts them into a grid per symbol, and sends CPRI
time-domain samples with their cyclic prefix, after a streaming inverse FFT of
up to 2048 points. The block is one flat hard macro, `dlc`, on ASAP7 at
1105.92 MHz, with ten SRAM macros.

![Routed layout](doc/layout.png)

The design is **signed off**: `make signoff` on commit `4e4fb7d` gave
`SIGNOFF PASS` (29 checks passed, five not applicable) on the views that the
same commit's flow had built, and the project's own checks passed. From a
clean checkout of `ef9a9df` (same RTL, flow and sign-off files), `make
signoff` rebuilt every stage and gave `SIGNOFF PASS` again with the same
recorded figures and passing own checks; its `lock` check had no lock folder
beside the clone and was not applicable there. `signoff/pending` is empty. The RTL was
changed after its freeze only for the findings R22 to R24 of a second
reading of the plan (`runs/second-review.rst`).

## Targets and results

Figures are from that run of `make signoff` on commit `4e4fb7d` (RTL
`b0686065e622`), whose record check matched `runs/signoff.csv`; bench,
coverage and mutant figures are from the same run. Timing is the sign-off command's, on extracted parasitics with 5% OCV.
All figures that pass through the memories rest on their typical-only models
and assumed power, so they are estimates.

| target | specification | measured | from |
|---|---|---|---|
| clock, setup | 1105.92 MHz (904 ps) at SS with 5% OCV | +74.9 ps at SS, +213.3 at TT, +255.3 at FF, TNS 0, both modes | sign-off `slack` |
| hold | non-negative at SS and FF | +31.3 ps at SS, +12.0 ps at FF | sign-off `slack` |
| skew | at most 80 ps | 31.5 ps over registers, port skew 14.3 ps, clock slew 41.2 ps at TT; 34.8 ps at SS with memory clock pins (own check) | sign-off `clocks`, `make skew` |
| enable slack from its flags | non-negative at SS with OCV | +245.1 ps (u_egress), +305.2 (u_grid), +240.7 (u_ifft), +484.3 (u_rotate), +410.9 (u_enable) | `make enable-slack` |
| sustained output | one sample every 9 cycles | 9.000 cycles per sample (2048 points); no missed pull at 512 and 256 points | bench runs `workload`, `sustained_512`, `sustained_256` |
| enabled cycles per 2048-point symbol | 4,096 | 4,096 | bench run `workload` |
| bit-exact against the model | every run, RTL and netlists | 12 of 12 runs on RTL; gate-level from random and all-ones starts | sign-off `bench`, `gatesim` |
| cells | about 52,000 placed (bar 104,000) | 64,107 synthesized, 83,227 placed | sign-off `size`, `placement` |
| twiddle multipliers | 2 to 5, planned 3 | 2, nearest the planned count | `runs/twiddle-settings.rst` |
| utilization | 54% at the start | 54.0% at the floorplan, 57.2% routed | `make check-cells`, sign-off `placement` |
| outline | 3:1 strip | die 383.2 x 130.7 um, core 379.1 x 126.4 um | sign-off `placement` |
| SLVT share | at most 25% of cells | 6.0% of routed cells | `make check-cells` |
| IR drop | 3% per rail | 2.53% VDD, 2.42% VSS, at the stage 7 memory | sign-off `ir` |
| power | (reported) | 66.5 mW, 54.1 mW of it the memories' assumed power | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's | pass, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| scan | 16 chains, full scan | 16 chains, shift simulation passes | `make scan-shift` |
| equivalence | netlist equal to RTL | proved at placement and by sign-off on the routed netlist | `make equiv`, sign-off `equiv`, `rtl` |
| coverage | 90% of lines and branches | 99.8% and 99.9% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 16 of 20 | sign-off `mutants` |

## Status

Closed:
- specification (`doc/plan.rst`, `doc/interface.rst`, `doc/ordering.rst`,
  `doc/floorplan.rst`, `doc/implementation.rst`), integration notes
  (`doc/integration.rst`) and the design review table
  (`doc/design_review.rst`, findings R1 to R24);
- the ordering model check (`make model`, outside CI);
- the bit-exact reference model and the release cycle model (`model/`), and
  the generated cases;
- the whole RTL at full size, frozen at `f549579` and changed since only for
  the findings R22 to R24 (`runs/second-review.rst`); unit benches
  (`make unit-*`) and the top-level testbench, which passes every run;
- constraints for `func` and `shift`, synthesis, floorplan, placement, scan,
  clock tree, routing, GDS, ECO stage and hand-off views (`make views`:
  GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC);
- static IR drop (bump sites and the finer M8 and M9 mesh,
  `runs/bump-rows.rst`) and skew with the memory clock pins (memory clocks
  two tree levels up); `signoff/pending` is empty;
- the whole sign-off run in both modes and every corner, and the own checks:
  scan shift, four-state run, cell mix, enable slack, skew.

Open:
- mutant survivors that still want a sharper test: the replay hold's copy in
  the rotation zone, the egress flag that makes the next symbol's replay
  reads wait for a cancel (the egress unit bench catches it, with a one-word
  prefix), the AXI4-Lite read data's load condition, `test_mode` into the
  clock gates (scan only), one stage tracker's run flag and the ordering
  unit's busy term; one more (a delay line counter's reset) only moves a
  circular buffer's starting offset;
- the release is counted from the strobe that closes a symbol, so a symbol
  with a longer prefix than the next one overlaps the next release by the
  difference (288 cycles for 160 against 144 at nine cycles a sample) and
  loses its last samples to the cut; per-symbol prefixes need a commit at
  every strobe today, and a release counted from the opening strobe would
  remove the overlap;
- the release cycle model, not the bench, covers 128 points and 15 kHz
  spacing.

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the model's tests, the sign-off command's `lock`, `design`, `bench`,
`coverage` and `mutants` checks, synthesis and the flow through placement,
the placement and floorplan checks, the early sign-off check on the placed
DEF, and the equivalence of the placed netlist with the RTL (about 25
minutes on a clean clone). `make signoff` rebuilds the layout to the hand-off
views and runs the whole sign-off and the own checks (about 45 minutes once
the views are built). Other targets: `make bench`,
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
| `doc/` | specification, interface, review, floorplan, ordering |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | everything that names the team's tools |
