# Frangipani-DLC

Frangipani-DLC is the downlink split-7.2-to-CPRI converter of the fronthaul
gateway chip. It takes O-RAN U-plane sections for two antenna-carriers on a
128-bit AXI4-Stream, sorts them into a grid per symbol, and sends CPRI
time-domain samples with their cyclic prefix, after a streaming inverse FFT of
up to 2048 points. The block is one flat hard macro, `dlc`, on ASAP7 at
1105.92 MHz, with ten SRAM macros.

![Placed layout](doc/layout.png)

The design is **not signed off**. The RTL, its testbench and the flow through
placement are in place; the clock tree, routing and the whole sign-off run are
open (see Status).

## Targets and results

Figures are from commit `649b13f` unless a row says otherwise. Timing is at
SS (0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty on the placed
design with ideal clocks, so it is a placement figure, not a sign-off one. All
figures that pass through the memories rest on their typical-only models and
are estimates.

| target | specification | measured | from |
|---|---|---|---|
| clock | 1105.92 MHz (904 ps) | WNS +45.0 ps, TNS 0 (placed, ideal clocks) | `make place`, `build/flow/place_timing.rpt` |
| hold | non-negative at SS and FF | +7.9 ps at SS, ideal clocks; FF not run | `make place` |
| sustained output | one sample every 9 cycles | 9.000 cycles per sample | bench run `workload` |
| enabled cycles per 2048-point symbol | 4,096 | 4,096 | bench run `workload` |
| bit-exact against the model | every run | 9 of 9 runs | `signoff --only lock,design,bench` |
| cells | about 52,000 placed (bar 104,000) | 59,627 synthesized, 62,268 placed | `make synth`, `make place` |
| twiddle multipliers | 2 to 5, planned 3 | 2 (nearest the planned count) | `runs/twiddle-settings.rst` |
| utilization | 54% at the start | 55.2% placed | `make check-floorplan` |
| outline | 3:1 strip | core 370.4 x 123.7 um (aspect 3.00) | `make check-floorplan` |
| SLVT share | at most 25% of cells | 6.9% of placed standard cells | `build/flow/place_timing.rpt` |
| scan | 16 chains, full scan | 16 chains of about 934 flops, every flop a scan flop | `make check-floorplan` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 16 of 20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.9% of branches | `signoff --only coverage` |
| constraints | no gap, every exception reasoned | early check passes in `func` and `shift` (62,756 timed ends, 4 exceptions) | `make early` |
| enable slack from its flags | non-negative at SS with OCV | not yet measured | `make enable-slack` |
| skew | at most 80 ps | not yet measured (no tree) | `make skew` |
| IR drop | 3% per rail | not yet measured | whole sign-off |

## Status

Closed:
- specification (`doc/plan.rst`, `doc/interface.rst`, `doc/ordering.rst`,
  `doc/floorplan.rst`) and the design review table (`doc/design_review.rst`);
- the ordering model check (`make model`, outside CI);
- the bit-exact reference model (`model/`) and its generated cases
  (`tests/cases/`);
- the whole RTL at full size, its unit benches (`make unit-*`) and the
  top-level testbench, which passes every run;
- constraints for `func` and `shift`, synthesis at the mission clock, and the
  flow through placement on the designed floorplan with scan flops stitched
  into 16 chains and the RTL's clock gates;
- equivalence of the placed netlist with the RTL (`make equiv`).

Open:
- the clock tree, routing, GDS, the scripted ECO stage and the hand-off views;
- the whole sign-off run in both modes, with skew, IR drop, power, DRC and
  LVS; RTL freeze;
- mutant survivors that still want a sharper test: the replay hold's copy in
  the rotation zone, the read zone's run flag, the AXI4-Lite read data's
  load condition, `test_mode` into the clock gates (scan shift only), one
  stage tracker's run flag and the ordering unit's busy term. One more (the
  reset of a delay line's counter) changes only the starting offset of a
  circular buffer.

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the model's tests, the sign-off command's `lock`, `design`, `bench`,
`coverage` and `mutants` checks, synthesis and the flow through placement, the placement
and floorplan checks, the early sign-off check on the placed DEF, and the
equivalence of the placed netlist with the RTL. Other targets: `make bench`,
`make unit-ifft` (and the other `unit-*`), `make model` (the Murphi models,
needs `rumur`), `make twiddle-settings`, `make four-state`, `make synth`,
`make floorplan`, `make place`, `make layout-picture`.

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
