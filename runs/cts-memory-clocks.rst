Clock tree and the memory clock pins
====================================

The clock tree runs start from the placement of ``first-place-ports``, which
every rerun of the placement stage reproduced exactly. The tree is built on ``clk`` alone, with
``clk_cfg`` behind the clock gate in ``u_clock`` balanced into it. It uses
LVT buffers (x4, x8 and x12f), aims at 60 ps of slew at the registers and
keeps the skew under 40 ps, half the specification's 80 ps, because routing
adds to it. The clock wires are estimated on M5. After the tree the
functional constraints are read again with the tree built, so that the port
budgets count from the registers' mean arrival, and setup and hold are
repaired at SS and FF together with a hold margin of 10 ps.

The question of these runs was how to clock the ten memories. Their clock
pins load 25 fF each (a flop's clock pin about 0.5 fF), they need 50 ps of
hold at every input in their typical-only model, and their inputs had 229 ps
of setup to spare after placement.

Memory pins hung on the nearest leaf
------------------------------------

The first run followed the usual advice for the stock tree builder: take the
memory clock pins off the clock net before the tree is built, and hang each
on the leaf net of its nearest flop afterwards. The nearest flop of the two
grids lies 37 to 38 um from their clock pins, and the stage 10 and 11 delays
are 30 and 35 um away. A 25 fF pin at the end of such a wire made these
memories late::

    Clock clk
     291.08 source latency u_order/grid_write_data[6]$_DFFE_PP_/CLK ^
    -431.30 target latency u_grid/u_grid1/u_macro/clk ^
    -133.93 hold skew

Before repair 3,809 ends failed hold, the worst by 65.6 ps at
``u_grid/u_grid1/u_macro/wd_in[121]``, and the repair added 10,137 hold
buffers (3.3% of the cell area).

Fix
---

Left on the clock net, the memories were balanced with the flops by our tree
builder, which makes no separate tree for them (SS arrivals of 277 to 342 ps
against 303 to 342 ps at the flops). Their inputs still needed hold: 935 of
the 3,360 ends under 10 ps at FF were memory inputs, most of the rest scan
inputs (2,136).

We kept the pins off the tree while it is built, and then gave each memory
clock pin a BUFx4 of its own next to the pin, fed from a net some levels
above the leaf of the nearest flop. The level sets how early the memory is
clocked. With the delay cells (``HB1xp67`` to ``HB4xp67``) allowed in the
repair as well, one such cell replaces two or three buffers on a path that
needs 20 to 50 ps:

=============================  ============  =========================  ==========================
memory clock                   hold repair   memory inputs under        memory arrival at SS,
                               cells         10 ps at FF before repair  early edge (ps)
=============================  ============  =========================  ==========================
leaf net of nearest flop       10,137        (worst -65.6 ps)           up to 431
on the tree, buffers only      6,573         935                        277 to 342
on the tree, delay cells       3,919         935                        277 to 342
own buffer, 1 level up         4,445         1,006                      315 to 326
own buffer, 2 levels up        3,577         935                        281 to 311
own buffer, 3 levels up        3,538         428                        252 to 275
own buffer, 4 levels up        2,761         0                          234 to 256
=============================  ============  =========================  ==========================

Four levels up clocks the memories about 60 ps (SS) and 30 ps (FF) before
their flops, which removes their hold repair. We kept that
(``DLC_MEMORY_CLOCK_LEVELS = 4``). On the routed layout the memory inputs
keep 210 ps of setup at SS, and their hold is +70 ps at SS and +14 ps at FF. The memories are no registers for the
skew and the port budgets, which count only the flops.

Results
-------

The kept run, on the placement estimate (``build/flow/cts_timing.rpt``):

====================================  ==========================
figure                                value
====================================  ==========================
clock buffers                         479 and 11 memory buffers
tree depth                            7 to 8 levels
register arrivals at SS               316 to 344 ps (28 ps apart)
``clk_cfg`` registers at SS           328.3 to 330.3 ps
setup WNS at SS                       +59.0 ps, TNS 0
hold at SS / FF                       +21.3 / +10.0 ps
hold repair                           2,745 cells
utilization                           56.4%
run time of the stage                 20 s
====================================  ==========================

The memory arrivals rest on their typical-only model and are estimates. The
first rows of the table are from scratch runs of the same tree with the
repair on the placement estimate, not from the flow.
