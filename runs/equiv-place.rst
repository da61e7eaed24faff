Equivalence of the placed netlist
=================================

We proved the placed netlist of ``dlc`` equal to the RTL with ``make equiv``.
The placement is that of commit ``649b13f`` at two twiddle multipliers (run
``place-two-multipliers``), and the RTL is that of ``29d6318``, which has the
same ``rtl/`` as ``649b13f``. The netlist was written from the placed
database, so it holds the scan flops, the 16 stitched chains and the port
buffers that placement added.

==============================  ==========================================
netlist                         content
==============================  ==========================================
scan flops (SDFH)               14,941
clock gates (RTL's)             29
memories                        10
taps and end caps               5,767, left out of the checked copy
checked copy, sha256            ``6902f9c94846``
whole placed netlist, sha256    ``44044406aeca``
==============================  ==========================================

The placement was rerun from the same commit while this work went on and
gave the same netlist, so every run below on the two-multiplier placement
rests on one netlist.

Settings
--------

The exact settings and the reason for each are in the Tools notes, section
Equivalence. In short:

* registers are matched by behaviour, and the netlist from any power-up state
  has to act as the RTL from some power-up state
* scan enable is held low (functional mode), and test mode is left free
* the scan outputs are taken off both sides, since the RTL ties them low and
  the layout drives them from the chain ends
* ``clk`` is the only clock input. The configuration clock is made inside
  by the clock gate in ``u_clock``, which is the same cell on both sides.
* the memories and clock gates are compared at their pins
* 4 threads and a wall budget of 900 s

Results
-------

==============================  ==================================  =========  ========
netlist                         result                              exit code  wall
==============================  ==================================  =========  ========
``649b13f``                     proved equal                        0          57.1 s
``649b13f``, arready gate OR    difference at ``s_axil_arready``    1          262.6 s
``4774782``                     proved equal                        0          35.7 s
``4774782``, adder gate AND2    no answer (budget spent)            2          770.3 s
==============================  ==================================  =========  ========

The ``4774782`` placement has three twiddle multipliers. In the altered
copies the AND2 in front of ``s_axil_arready`` became an OR2, and the first
NAND2 of the netlist, a gate of an IFFT adder, became an AND2.

The wall times are for the whole make target. The pass compared 1,815
points (78 outputs, 1,650 memory pins and the 87 inputs of the clock gates),
with 15,479 register bits in the reference and 14,970 stores in the netlist
(the 14,941 flops and 29 clock gates). The checker itself took 54.7 s,
130 s of CPU and 2.07 GB. Its summary lines are kept in the Tools notes,
section Equivalence.

The adder gate was changed first. The checker found points that differ,
but no path from power-up to a port within the budget, and gave no answer.
``make equiv`` fails on that as it should, since only exit 0 passes, but it
spends the whole budget. We then moved the change to the gate in front of
``s_axil_arready``, where the checker gave a difference with a two-cycle
trace. ``make equiv-mutant`` repeats that run and passes only on exit 1.

Not checked
-----------

* The scan shift (scan enable high) and the chain order. The scan outputs
  are not compared at all.
* Glitches and clock crossings between ``clk`` and the configuration clock.
  The guard against them is best effort only.
* The memories' contents and behaviour, which are boxes compared at their
  pins.
* Timing, the clock tree and routing. The check has to be run again on the
  routed netlist.
* Pairing registers one to one was tried and gave no answer (exit 2)
  because of registers without a partner, so the proof rests on matching by
  behaviour.
