# Frangipani-DLC

Frangipani-DLC is the downlink split-7.2-to-CPRI converter of the fronthaul
gateway chip. It takes O-RAN U-plane sections for two antenna-carriers on a
128-bit AXI4-Stream, sorts them into a grid per symbol, and sends CPRI
time-domain samples with their cyclic prefix, after a streaming inverse FFT of
up to 2048 points. The block is one flat hard macro, `dlc`, on ASAP7 at
1105.92 MHz, with ten SRAM macros.

![Routed layout](doc/layout.png)

The design is **not signed off**. The whole sign-off run passes every check
but static IR drop (5.31% on VDD against 3%), and the project's own skew
check over registers and memory clock pins reads 96.4 ps against 80 at SS.
Both stand in `signoff/pending` (see Status). The RTL is frozen.

## Targets and results

Layout figures are from the recorded whole sign-off run
(`runs/signoff-record.rst`, `runs/signoff.csv`) on the routed layout that
commit `31d2b92` builds (RTL `f549579`, frozen); bench, coverage and mutant
figures are from the same run. Timing is the sign-off command's, on
extracted parasitics with 5% OCV. All figures that pass through the memories
rest on their typical-only models and assumed power, so they are estimates.

| target | specification | measured | from |
|---|---|---|---|
| clock, setup | 1105.92 MHz (904 ps) at SS with 5% OCV | +65.0 ps at SS, +208.8 at TT, +253.5 at FF, TNS 0, both modes | sign-off `slack` |
| hold | non-negative at SS and FF | +23.1 ps at SS, +7.7 ps at FF | sign-off `slack` |
| skew | at most 80 ps | 33.5 ps over registers (sign-off `clocks`); 96.4 ps at SS with memory clock pins (own check) | sign-off `clocks`, `make skew` |
| enable slack from its flags | non-negative at SS with OCV | +209.0 ps (u_egress), +212.1 (u_grid), +222.4 (u_ifft), +500.6 (u_rotate) | `make enable-slack`, `runs/own-checks.rst` |
| sustained output | one sample every 9 cycles | 9.000 cycles per sample | bench run `workload` |
| enabled cycles per 2048-point symbol | 4,096 | 4,096 | bench run `workload` |
| bit-exact against the model | every run, RTL and netlists | 9 of 9 runs on RTL; gate-level from random and all-ones starts | sign-off `bench`, `gatesim` |
| cells | about 52,000 placed (bar 104,000) | 59,617 synthesized, 66,653 placed | sign-off `size`, `placement` |
| twiddle multipliers | 2 to 5, planned 3 | 2, nearest the planned count | `runs/twiddle-settings.rst` |
| utilization | 54% at the start | 54.8% at the floorplan, 56.4% routed | `make check-cells`, sign-off `placement` |
| outline | 3:1 strip | die 374.5 x 128.0 um, core 370.4 x 123.7 um | sign-off `placement` |
| SLVT share | at most 25% of cells | 6.3% of routed cells | `make check-cells` |
| IR drop | 3% per rail | **5.31% VDD, 4.77% VSS** at the stage 7 memory | sign-off `ir` |
| power | (reported) | 66.0 mW, 54.1 mW of it the memories' assumed power | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's | pass, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| scan | 16 chains, full scan | 16 chains of 933 or 934 flops, shift simulation passes | `make scan-shift` |
| equivalence | netlist equal to RTL | proved at placement and by sign-off on the routed netlist | `make equiv`, sign-off `equiv`, `rtl` |
| coverage | 90% of lines and branches | 99.8% and 99.9% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 16 of 20 | sign-off `mutants` |

## Status

Closed:
- specification (`doc/plan.rst`, `doc/interface.rst`, `doc/ordering.rst`,
  `doc/floorplan.rst`, `doc/implementation.rst`), integration notes
  (`doc/integration.rst`) and the design review table
  (`doc/design_review.rst`, findings R1 to R21);
- the ordering model check (`make model`, outside CI);
- the bit-exact reference model (`model/`) and its generated cases;
- the whole RTL at full size, frozen at `f549579`; unit benches
  (`make unit-*`) and the top-level testbench, which passes every run;
- constraints for `func` and `shift`, synthesis, floorplan, placement, scan,
  clock tree, routing, GDS, ECO stage and hand-off views (`make views`:
  GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC);
- the whole sign-off run in both modes and every corner, and the own checks:
  scan shift, four-state run, cell mix, enable slack, skew.

Open (`signoff/pending`):
- static IR drop, 5.31% and 4.77% against 3%, at the stage 7 memory; a trial
  with memory straps of their own reached only 5.14% (`runs/ir-skew-trial.rst`);
- skew with the memory clock pins, 96.4 ps at SS against 80: the memories
  are clocked early on purpose to spare hold repair at their inputs; the
  trial's two-level memory clock gave 44.2 ps and awaits a whole run;
- mutant survivors that still want a sharper test: the replay hold's copy in
  the rotation zone, the read zone's run flag, the AXI4-Lite read data's load
  condition, `test_mode` into the clock gates (scan only), one stage
  tracker's run flag and the ordering unit's busy term; one more (a delay
  line counter's reset) only moves a circular buffer's starting offset.

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the model's tests, the sign-off command's `lock`, `design`, `bench`,
`coverage` and `mutants` checks, synthesis and the flow through placement, the placement
and floorplan checks, the early sign-off check on the placed DEF, and the
equivalence of the placed netlist with the RTL. `make signoff` rebuilds the layout to the hand-off views and runs the whole
sign-off and the own checks (about an hour). Other targets: `make bench`,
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
