Release 1.0
===========

Release 1.0 of ``dlc`` is the tree tagged ``v1.0``. Its layout is that of
the RTL with hash ``286a4233e8d8``, built by the flow and constraints of
commit ``bbf6802`` and signed off there by a whole run with ``--record``
(``runs/closure.rst``). Commits after ``bbf6802`` up to the tag change the
hand-off scripts and checks, the committed views, two fault entries, the
documents and the run records, and no input of the layout.

Views
-----

The small views are committed in ``views/``. The large ones are built by
``make views`` into ``build/views``, and a build from the committed files
gave these checksums (SHA-256):

=================  ===========  ================================================================
file               bytes        SHA-256
=================  ===========  ================================================================
``dlc.gds``        90,368,364   716ab4fca63055de69eb84288134dfc4cbeb48c951016980fffa615fc9463895
``dlc.v``          9,383,777    23875a3298fe80fcd756478a3ceb671dc4b4738a21803c502dba28805bf50727
``dlc.spef``       68,784,800   e70c8facb4f29faf14bfe548c38bd7b0893a0047ffd07f47e0fe82ecb562595e
``dlc.def``        83,309,216   f11e3beb8ab9c97c9cbcf81cbedd5cef2d13ca25ff92e74a8d2303ef90426131
=================  ===========  ================================================================

The GDS carries the date it was written in its header, so its checksum
differs from build to build; a second build from a clean checkout gave the
same netlist, SPEF and DEF checksums and a GDS of identical geometry
(compared cell by cell in KLayout), whose own checksum was
911d21fd8793d1b2312f8f009a315018b78fbbe75244998bb26296dfbe9ec4d4.

The committed views (``views/dlc.lef``, ``dlc_ss.lib``, ``dlc_tt.lib``,
``dlc_ff.lib``, ``dlc_func.sdc``, ``dlc_shift.sdc``, ``dlc_pins.rst`` and
``enable_slack.rpt``) are compared with the ones just built by the sign-off
command's ``rebuilt`` check. The integration notes say how to use them.

Figures
-------

=========================  ==============================================  ======================
figure                     value                                           run
=========================  ==============================================  ======================
setup, func                +69.2 ps SS, +190.6 TT, +238.4 FF, TNS 0        sign-off ``slack``
hold, func                 +14.0 ps SS, +11.8 TT, +7.4 FF                  sign-off ``slack``
setup, hold, shift         +2,071 ps and +5.2 ps at SS and FF              sign-off ``slack``
skew                       39.4 ps over registers, 15.2 ps port skew,      sign-off ``clocks``
                           39.4 ps clock slew
skew with memory pins      47.3 / 41.0 / 36.9 ps at SS / TT / FF           ``make skew``
enable slack at SS         u_egress +196.9, u_enable +322.2, u_grid        ``make enable-slack``
                           +197.0, u_ifft +309.8, u_rotate +450.5 ps       on the views
IR drop (estimate)         2.53% VDD, 2.42% VSS                            sign-off ``ir``
power (estimate)           67.1 mW at TT, 54.1 mW of it the memories       sign-off ``power``
                           (65.7 at SS, 71.1 at FF)
cells                      62,563 synthesized, 71,826 placed               sign-off ``size``,
                                                                           ``placement``
die, utilization           383.184 x 130.68 um (50,074 um2), 53.9% at the  sign-off ``goals``,
                           floorplan, 55.9% routed                         ``make check-cells``
SLVT                       6.6% of routed cells                            ``make check-cells``
bench                      12 of 12 runs, 9.000 cycles per sample,         sign-off ``bench``,
                           4,096 enabled cycles per symbol                 ``goals``
coverage                   99.9% of lines, 99.8% of branches               sign-off ``coverage``
mutants                    28 of 30, 20 of 20 in control logic             sign-off ``mutants``
DRC, LVS, routing          pass, 0 router violations                       sign-off ``drc``,
                                                                           ``lvs``, ``routing``
=========================  ==============================================  ======================

Every figure above comes from the recorded run of ``runs/closure.rst``,
apart from power at SS and FF, which the sign-off command's power check gave
with its corner set to each. Figures that pass through a memory rest on the
memories' typical-only models and on their assumed power, and are estimates.

Release checks
--------------

* ``signoff run signoff/dlc.toml --release`` on a clean tree of ``dfbad99``
  gave ``SIGNOFF PASS dlc: 31 passed; not applicable: frozen, antenna,
  levels``, with all seven faults caught and all 16 recorded figures matched
  (``runs/release.rst``).
* ``make signoff`` from a clean checkout of ``dfbad99`` beside the lock
  folder rebuilt every stage from synthesis in 21.6 minutes and gave the
  same verdict, with every recorded figure matched, the committed views
  equal to the rebuilt ones, and every own check passing (scan shift,
  four-state run, cell mix, skew, enable slack and both hand-off checks).
* ``.ci/run`` passed on a clean clone with an empty ``HOME``.

Open items
----------

* Mutants 4 and 17 survive and are argued to be equivalent in the
  verification plan. Mutant 17 is equivalent only with the clock gates'
  test pin low.
* 128 points at either spacing, and 15 kHz spacing at sizes other than
  256 points, are covered by the release cycle model only, since the bench
  has twelve runs.
* Hold at FF is +7.4 ps inside the block in func mode and +5.2 ps on the
  AXI4-Lite inputs in scan shift. A flat analysis at the top has read 4 to
  6 ps less on this kit.
* The drop figure holds for the bump sites and 20 um pads of the integration
  notes only.
* The sign-off DRC deck reports markers in 14 rules that stock blocks also
  break; they are not judged.
* 60 kHz carriers cannot stream: the transform's latency is two of their
  symbols.
