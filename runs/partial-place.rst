Placement trials before ingress and order
=========================================

We ran synthesis, floorplan and placement while ``dlc_ingress`` and
``dlc_order`` were still being written. Both stood in as small throw-away
modules with the right ports and memories, kept in the build folder only.
All other units were the real RTL. The aim was to settle the floorplan, the
scan chains and the synthesis margin before the full netlist came.

Timing is the functional constraints at SS with ideal clocks, 27 ps of
uncertainty and 5% derates, on the detailed placement. Paths that start or
end in the two stand-ins are left out of the table.

Scan chains along the strip
---------------------------

The first stitching cut the strip into 16 slices west to east. The chains of
the eastern slices then ended 300 um from their ``scan_out`` pins on the west
edge, and those outputs missed their 452 ps budget::

    Startpoint: u_ifft/stage[6].flops.u_line/line[906]$_DFF_P_
    Endpoint: scan_out[14] (output port clocked by clk)
                                 -36.7   slack (VIOLATED)

We changed the chains to 16 horizontal bands of equal flop count, each
running east through its lower half and back west through its upper half.
Every chain now starts and ends at the west edge, and the scan outputs left
the list of failing paths.

Synthesis margin
----------------

With the bands in place, the worst real paths were adders that synthesis
had built as ripple chains of ``FAx1`` because its estimate showed them met
with no time to spare::

    Startpoint: u_ifft/stage[2].u_stage/result[8]$_DFF_P_
    Endpoint: u_ifft/stage[3].u_stage/constant.u_rotator/imag_c[29]$_DFF_P_
                                 -26.0   slack (VIOLATED)

We made synthesis aim at a 10% late derate, 5% over the layout's. That cost
86 um2 (0.4%) and moved the worst real path to the stage 4 twiddle
multiplier.

==============================  =========  ==========  ========  =========
run                             cells      area (um2)  WNS (ps)  worst real
==============================  =========  ==========  ========  =========
slices, layout derate           52,450     22,982      -51.9     -36.7
bands, layout derate            52,450     22,982      -39.5     -26.0
bands, synthesis derate 1.10    53,492     23,068      -66.5     -15.5
==============================  =========  ==========  ========  =========

Area is the synthesized area with the memories. The WNS column includes the
stand-ins' own paths and moves with their placement.

Not checked
-----------

* Nothing after placement: no clock tree, no routing, no hold repair.
* The two missing units, which bring their own paths and cells.
