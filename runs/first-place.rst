First placement of the whole RTL
================================

The first runs with every unit in place, at the mission clock (904 ps), up
to detailed placement. The RTL is the working tree of ``rtl/`` as
synthesized, not yet committed (``sha256sum rtl/*.v | sha256sum`` gives
``8c98d3366c5b``).

Timing is the functional constraints at SS (0.63 V, 100 C) with ideal
clocks, 27 ps of setup and 8 ps of hold uncertainty, 5% derates on cells and
nets and 10% on the memories, on the detailed placement with estimated
wires. All 14,881 flops are ``SDFH`` scan flops stitched into 16 chains, and
the 29 clock gates are the RTL's.

Threshold voltage in placement
------------------------------

The first run of this RTL missed the clock by 36 ps although synthesis had
met it. Counting cells by threshold voltage after each step showed why: the
timing-driven global placement resizes cells, and where it saw slack it
swapped LVT cells for RVT and SLVT cells for LVT::

    2_1_floorplan   L 53300  SL 4777  R 29
    3_2_place_iop   L 59067  SL 4777  R 29
    3_3_place_gp    L 14038  SL 2234  R 50552

The worst paths then ran through the slower cells of the stage 10 butterfly
and the stage 4 twiddle multiplier::

    Startpoint: u_ifft/stage[10].memory.u_line/oldest[16]$_DFF_P_
    Endpoint: u_ifft/stage[10].u_stage/result[31]$_DFF_P_
                                 -36.1   slack (VIOLATED)

We tried three fixes. Barring RVT kept LVT but still halved the SLVT cells.
Turning the placer's resizing off kept the threshold voltages but also
dropped its buffering of the twiddle tables' outputs, which fan out to the
partial products. ``set_opt_config -keep_sizing_vt 1`` before global
placement keeps each cell's threshold voltage and lets the placer buffer and
size. We kept that.

==============================  ========  ========  ========  ======  ======  ======
placement                       WNS (ps)  TNS (ps)  hold      LVT     SLVT    RVT
==============================  ========  ========  ========  ======  ======  ======
resizing free                   -36.1     -135.4    18.6      14,075  2,241   50,617
RVT barred                      +0.8      0         11.5      64,060  2,257   29
no resizing in placement        -55.1     -597.5    6.7       58,717  5,270   1,495
threshold voltage kept          +61.5     0         7.8       61,703  4,503   29
==============================  ========  ========  ========  ======  ======  ======

The cell counts include taps and end caps (LVT). The results below are from
the same settings after two fixes to the port buffers: a buffer at each scan
output that had none (12 of 16, whose ports had been tied low), and none on
inputs that nothing reads. That run differs from the last row by 1.6 ps.

Results
-------

==============================  ==================================
figure                          value
==============================  ==================================
cells after synthesis           57,852 (14,881 registers)
synthesized area                23,600 um2, of which 15,278 macros
SLVT cells after synthesis      4,777 (8.3%)
placed instances                66,240 (5,767 taps and end caps,
                                10 memories)
SLVT cells placed               4,503 (7.4% of the 60,463 cells)
placed area                     25,320 um2
utilization                     55.5% (cells, taps, macros / core)
global placement overflow       0.099
WNS / TNS (setup)               +59.9 ps / 0
worst hold                      +7.9 ps (ideal clocks)
scan enable                     573 nets, at most 64 flops a net
==============================  ==================================

The worst setup paths (``build/flow/place_timing.rpt``):

====================================================  ===========================================================================  =====
start                                                 end                                                                          slack
====================================================  ===========================================================================  =====
u_ifft/stage[3].u_stage/result[31]                    u_ifft/stage[4].general.u_twiddle/u_multiplier/partial_real_sine_high[21]    59.9
u_rotate/u_twiddle/cosine_out[4]                      u_rotate/u_multiplier/partial_imag_cosine_low[22]                            65.1
u_ifft/stage[10].general.u_twiddle/u_rom/sine_out[9]  u_ifft/stage[10].general.u_twiddle/u_multiplier/partial_real_sine_high[20]   65.5
u_ifft/stage[3].u_stage/result[21]                    u_ifft/stage[4].general.u_twiddle/u_multiplier/partial_real_cosine_high[20]  66.9
u_rotate/u_multiplier/partial_real_cosine_low[0]      u_rotate/u_multiplier/sum_real[28]                                           70.7
====================================================  ===========================================================================  =====

* All of the worst paths are the first two stages of the general complex
  multipliers (rotation and the twiddles of stages 4, 7 and 10). The first
  stage forms 16 x 8 bit partial products straight from the butterfly's
  result or the twiddle table's output. The sign bit of the data fans out to
  about 20 partial-product gates before an adder tree of ten levels of
  ``FAx1``. The second stage adds the partial products into the 30-bit sums.
* The clock-gate enables have 248 ps to spare (``u_grid/u_gate_head``), the
  memory inputs 229 ps (chip enable of ``u_grid/u_grid0``) and the memory
  outputs 459 ps (staging read into ``u_order/staging_address``).
* The worst hold ends are the ingress port registers, which have a minimum
  input delay of 0 and ideal clocks here.

Checks
------

* The memories lie inside the core, on the 1 nm grid, in R0 or MY, without
  overlap. The north row ends 12 nm under the core's top edge, as the pins
  are put on their M4 tracks. Each pin edge faces a channel of 10 um or more,
  or the west block or middle zone.
* ``check_power_grid`` found VDD and VSS connected on the floorplan.
* The signoff early check on ``build/flow/place.def`` passed in both modes:
  lock, taps, sdc, constrained and exceptions.
* Shift mode on the same placement: no setup failure, worst hold +7.9 ps.

Not run
-------

The clock tree, hold repair, routing and extraction were not run, so these
figures carry no clock skew, latency or routed wire. Global routing
congestion was not looked at. Keeping the threshold voltage is set before
global placement only. Whether the later repairs should be free to use SLVT
is open. The memories have a typical view only, so all figures that pass
through them are estimates.
