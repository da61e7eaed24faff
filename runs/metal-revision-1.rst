Metal revision 1
================

Release 2.2 is to be a metal-only revision of release 2.1 whose ``ID``
register reads base-layer version 2 and metal revision 1 (0x444C4312, the
interface notes, section Registers). We made the change on a copy of
the released build (synthesized netlist, routed databases and views of
release 2.1), with 4 threads on a shared machine. ``rtl/`` is unchanged.

Patch and cones
---------------

``eco/rtl.patch`` splits ``IDENTIFIER`` in ``dlc_regs`` into the block
identifier, the metal revision and the base version, so only bit 4 of the
constant changes. ``eco/bench.patch`` sets the same value in the model, the
testbench, the register unit bench and the model test. The patched model
writes one case anew, ``axil_reset.stim``, which reads ``ID`` after the
reset.

Synthesis of the patched RTL took 80 s and gave 52,503 cells against the
release's 52,856, with the same 16,196 registers. ``make eco-cones``
compared it with both netlists of the release in 16 to 24 s each::

    18117 ends compared on 10240 patterns, 1 differ, 0 only in old, 0 only in new, 18 s
    differ    u_regs/s_axil_rdata[4]$_DFFE_PP_/D  (103 of 10240 patterns)
    PASS exactly the 1 ends of eco/cones.txt differ

In the routed netlist the D pin of that flop is an AO32 (``_059511_``) that
takes ``read_value[4]`` (``_019250_``, an OR5) when a read is taken and
holds the flop otherwise. The decode of address 0 exists already as
``_019175_`` (six loads). Bit 4 of the old identifier is 0, so
``read_value[4]`` is low whenever the address is 0, and one XOR2 of the two
nets gives their OR. ``eco/metal1.change`` puts a spare XOR2 between the
OR5 and the AO32. No spare flop is needed.

Stage
-----

``make spare-eco SPARE_ECO_CHANGE=eco/metal1.change`` took 89 s, with the
stock flow's report and GDS, the netlist and the extracted timing
(``build/eco/metal1/spare_eco.rpt``)::

    cell   kind    spare                      wanted at (um)     distance (um)
    x0     xor2    spare_g004_xor2_0          14.57 34.75        7.9

    nets rerouted 4: _019175_ _019250_ n_x0 spare_g004_tie_lo
    routing time 4.6 s (global and detailed, 1 router runs)
    router violations 0
    instance guard passed, 166767 instances with the same master, place, orientation and status

The layout tool's extracted timing of the whole block is unchanged. At the
changed end the XOR costs 33 ps of setup on the configuration clock:

==================================================  ===========  ===========
figure                                              release 2.1  metal 1
==================================================  ===========  ===========
setup at SS, worst (ps)                             +58.7        +58.7
hold at FF, worst (ps)                              +8.6         +8.6
``s_axil_rdata[4]`` D, setup at SS / FF (ps)        +559.1 /     +526.3 /
                                                    +714.2       +696.3
``s_axil_rdata[4]`` D, hold at SS / FF (ps)         +79.2 /      +79.2 /
                                                    +35.8        +35.8
spares used                                         0            1 (xor2)
==================================================  ===========  ===========

The figures at the end were read in a session of the flow's timing set-up
on each database with its SPEF, outside the make targets.

Checks
------

=================================================  ==========================================  ======
check                                              result                                      time
=================================================  ==========================================  ======
``make eco-cones-change``                          0 of 18,117 ends differ between the         22 s
                                                   changed layout's netlist and the patched
                                                   netlist
``make eco-cones-faults``                          the cut netlist and the release against     20 s
                                                   itself fail, as they must
``make eco-equiv``                                 changed layout's netlist proved equal to    87 s
                                                   the patched RTL
``make eco-equiv-rtl``                             other files identical, ``dlc_regs`` of      14 s
                                                   release 2.1 proved equal to its RTL and
                                                   differing from the patched RTL at
                                                   ``s_axil_rdata[4]`` alone
``make eco-model``                                 152 passed                                  34 s
``make eco-unit-infra``                            PASS ``tb_infra``                           46 s
``make eco-bench``                                 12 of 12 runs pass                          96 s
``make check-spares``, with the changed layout as  1,125 spares in the DEF, netlist and GDS,   31 s
views and ``SPARE_COUNT_ARGS=--allow-used``        one used (``spare_g004_xor2_0``)
=================================================  ==========================================  ======

The change proof first ran with the release's synthesis stages as hints and
gave no answer after 839 s (the tools notes give its lines), so the target
takes the stages of the patched synthesis. Given the release's own database
in place of the change (``ECO_CHANGE_DB``), ``make eco-equiv`` failed as it
must, though with no answer (exit 2 after 824 s) rather than a difference. A proof of the whole design
against release 2.1 gave no answer either, and the comparison with the
release is made unit by unit. The release's register unit bench was run on
the patched RTL once, by hand, and failed as it must::

    FAIL ID at 26216: expected 444c4302, got 444c4312
    FAIL ID write ignored at 423976: expected 444c4302, got 444c4312

Not run
-------

* Sign-off: ``frozen``, ``equiv``, ``rtl``, ``bench``, ``slack``,
  ``routing``, ``drc`` and ``lvs`` on ``build/eco/metal1`` need a sign-off
  configuration of the change, which does not exist yet.
* The gate-level simulation of the changed netlist.
* Liberty and abstract of the changed layout, which the stage does not write.

The Makefile now includes ``scripts/eco.mk``, and the stages from the
floorplan to the views take the Makefile into their stamps, so ``make
views`` on a release build made before this commit runs the flow again.
The release notes find the flow deterministic, so it should give the same
database, but we did not run it. ``make spare-eco`` reads the release's
database without starting the flow.
