Hand-off views
==============

The hand-off views of the layout of ``runs/closure.rst`` were checked by
``make handoff``, and the two checks again after the fixes below. The
hand-off constraints resolve each port budget to plain numbers per corner,
and the Liberty was written one corner per session from constraints
without ``set_driving_cell``.

Read-back of the constraints
----------------------------

``make check-handoff-sdc`` times the hand-off netlist and SPEF with the
sign-off constraints and with the hand-off ones, in a session of its own for
each mode and corner::

    mode   corner clock       ends         setup (ps)             hold (ps)               largest
                           sign-off hand-off   sign-off   hand-off   sign-off   hand-off  diff (ps)
    func   SS     clk        33837   33837      64.19      64.19      14.65      14.65       0.00
    func   SS     clk_cfg      515     515     158.69     158.69      32.19      32.19       0.00
    func   SS     ports        312     312      83.58      83.58      62.89      62.89       0.00
    func   FF     clk        33837   33837     229.13     229.13       8.03       8.03       0.00
    func   FF     clk_cfg      515     515     287.24     287.24      10.53      10.53       0.00
    shift  FF     clk         8259    8259    2310.67    2310.67       8.54       8.54       0.00
    check-handoff-sdc: every end and port is timed alike

Every end and port of both modes at SS, TT and FF agreed to 0.00 ps. With
one port budget moved by 0.5 ps (``tests/faults/handoff_damage.tcl``, a
fault entry of the sign-off configuration) the check fails with "differs by
0.50 ps" at 15 ends and ports, while the worst slack of each clock does not
move; the check therefore compares every end, not only the worst. These
sessions use the flow's extraction, the sign-off its own, so their worst
hold differs from the recorded run by up to 3 ps.

The first version reported the slack property of every port. Ports that no
timed path crosses (``scan_en`` and ``test_mode`` under case analysis, the
unread address bits) read -2,800.8 ps there in shift mode, although no path
exists. Ports now take their worst path's slack and are left out where they
have none (312 ports in func mode, 183 in shift).

Port budgets from the Liberty
-----------------------------

``make check-handoff-liberty`` builds a top of kit registers, one on each
side of every port, around each corner's Liberty and LEF, and sets the
Liberty's setup and hold at the input pins and its clock-to-output at the
output pins against the budgets. Margins count the budget from the mean
register arrival of the port's clock, measured on the netlist from the
``clk`` pin, as the specification's budgets do. At SS::

    group      dir  ports clock     period  budget   Liberty   Liberty    margin    margin   netlist   netlist
                                      (ps)    (ps)  setup or   hold or     setup      hold     setup      hold
                                                    late out early out
    eg_*       in       1 clk          904     410     -22.2     155.1     172.1     109.5     185.8      93.6
    eg_*       out     35 clk          904     410     518.6     396.7     265.5     116.1     224.0     109.9
    others     in      19 clk          904     452      34.0     186.5      73.9      78.1      87.2      62.9
    others     out     17 clk          904     452     442.2     374.4     299.9      93.8     262.5      85.2
    s_axil_*   in      66 clk_cfg     1808     900     116.6     198.8     452.1      56.5     502.1      79.1
    s_axil_*   out     41 clk_cfg     1808     900     454.4     367.7     739.0      96.4     703.8      91.8
    s_axis_*   in     147 clk          904     360       2.0     159.9     197.9     104.7     211.5      89.1
    s_axis_*   out      1 clk          904     360     541.3     409.8     292.8     129.2     253.5     121.2
    sym_*      in      10 clk          904     500     -10.2     129.4      70.2     135.2      83.6     120.4

At FF the least margins are 18.1 ps of hold on the ``s_axil_*`` inputs and
32.1 ps on the other inputs; every group meets its budget at SS, TT and FF.
No port's worst path passes through a memory, so none of these figures is
an estimate.

The first version counted every budget from the Liberty's earliest register
latency (its minimum clock tree path), which lies 22 to 31 ps before the
mean register arrival, and failed at FF::

    FAIL s_axil_* input at ff: the Liberty breaks the budget by 3.4 ps in hold

The netlist gave +33.9 ps for the same ports. The budgets count from the
mean arrival, which the Liberty does not carry, so the check now takes it
from the netlist for each clock. A limits file with the ``s_axis_*`` input
budget raised to 700 ps made it fail with "the Liberty breaks the budget by
80.3 ps in setup".

The enable report
-----------------

``views/enable_slack.rpt`` (``make enable-slack`` on the hand-off DEF and
SPEF at SS with OCV): u_egress +196.9, u_enable +322.2, u_grid +197.0,
u_ifft +309.8, u_rotate +450.5 ps, with the worst path into each unit.

Not run
-------

No chip-level run has read the views yet.

The Liberty check has a fault entry of its own since: the hold tables of the
``sym_*`` inputs in the FF Liberty raised by 60 ps
(``tests/faults/raise_hold.py``) make it fail with "the Liberty breaks the
budget by 5.9 ps in hold" at FF. The faults check then caught 6 of 6 in a
normal run.
