cts-12: the tw_ready cone on SLVT
=================================

The clock-tree stage of run route-2 (the clean ``make signoff`` at commit
735039a) repeated cts-10 to the picosecond, and ``make`` stopped on the
stage margin::

    cts: worst setup slack at SS: 14.9 ps
    FLOW FAIL: cts setup slack 14.9 ps misses the 40 ps margin

The only path under 49.6 ps was ``tw_ready`` into the enable of the output-data
gate. Repair works to 50 ps and had SLVT released, yet it left every cell
of this path as it was::

    1015.0 v tw_ready (in)
    1040.3 v input16112/Y (BUFx6f_ASAP7_75t_SL)      25.2
    1122.7 v _159663_/Y (OR3x2_ASAP7_75t_L)          82.4
    1162.1 v _159664_/Y (AND2x6_ASAP7_75t_L)         39.4
    1195.7 v u_table_writer.u_output_data_gate.u_icg/ENA     33.6
    -72.3  library setup time (ICGx1_ASAP7_75t_R)
    14.9   slack (MET)

Trial sessions on the stage's checkpoint swapped one cell at a time, with the
constraints read after the parasitics as the stage does. The gate's own
setup time falls from 72.3 to 49.9 ps on SLVT:

=====================================  ==============  ==========
change (cumulative)                    enable slack    worst path
=====================================  ==============  ==========
none                                   +14.9 ps        +14.9 ps
output-data gate ICGx1 on SLVT         +36.8 ps        +36.8 ps
output gate ICGx1 on SLVT              +36.8 ps        +36.8 ps
OR3x2 on SLVT                          +43.8 ps        +43.8 ps
AND2x6 on SLVT                         +51.2 ps        +44.1 ps
=====================================  ==============  ==========

Moving the gate and its enable logic toward the ``tw_ready`` pin was tried
too. With the gate beside the pin its registers were clocked about 160 ps later and
the ``tw_data`` outputs missed by 63 ps, and with only the enable logic moved the
enable lost 29 ps on the longer wire to the gate. Neither was kept.

``flow/cts.tcl`` now walks the cone from ``tw_ready`` to the two output-stage
gates before repair, fails if it reaches any other gate or a register, and puts
each cell of it on its SLVT twin. The stage was then run again from the same
placed database (run cts-12)::

    cts: 5 cells from tw_ready to the output-stage gates on SLVT
    repair: worst setup slack 43.0 ps with SLVT
    cts: worst setup slack at SS: 42.7 ps
    check: cts setup slack 42.7 ps against the 40 ps margin

In the stage's own report the ``tw_ready`` path is the worst at +42.7 ps.
Repair had changed its OR3x2 to OR3x1 on SLVT and put the AND2x6 back on
LVT, so its gate's setup time (50.4 ps) gives the gain::

    1116.2 v _159663_/Y (OR3x1_ASAP7_75t_SL)          75.9
    1156.1 v _159664_/Y (AND2x6_ASAP7_75t_L)          40.0
    1189.9 v u_table_writer.u_output_data_gate.u_icg/ENA     33.7
    -50.4  library setup time (ICGx1_ASAP7_75t_SL)
    42.7   slack (MET)

=============================  ===========  ===========
figure                         route-2      cts-12
=============================  ===========  ===========
setup at SS                    +14.9 ps     +42.7 ps
hold at FF                     +1.2 ps      -0.1 ps
hold at SS                     +10.1 ps     +10.1 ps
port registers after mean      up to 41 ps  up to 26 ps
cells                          123,306      123,173
SLVT share                     2.2%         2.3%
utilization                    50.19%       50.18%
=============================  ===========  ===========

Hold at FF ends 0.1 ps short because the last setup pass and legalization
follow the hold repair. The global-route stage repairs hold again with its
own margin. The faster gate clocks the ``tw_data`` registers earlier, so the
port registers also came closer to the mean.

The global-route stage was then run on this checkpoint as well (``make
global_route``). It met its 20 ps margin with no overflow::

    global_route: before repair, setup -79.6 ps at SS, hold -17.7 ps at FF
    global_route: worst setup slack at SS: 20.7 ps
    global_route: worst hold slack at FF: 2.4 ps
    check: global_route setup slack 20.7 ps against the 20 ps margin

It ends 125,041 cells at 50.36% utilization with 2.3% SLVT. Detailed routing
of this global route was not run, because run route-2 held the machine's
memory. Run drt-1 routed the checkpoint globally again with other layer
shares and started detailed routing from that.

route-3: the frozen RTL through the tree
----------------------------------------

``make global_route`` in the working build then rebuilt the block from the
frozen RTL (commit 7a839dd and later). Synthesis gave 38 more cells, placement
met its margin at +75.1 ps, but the clock-tree stage missed its margin and
``make`` stopped there::

    cts: clk_core register clock pins: 26210 pins, mean 563.0, 408.3 to 613.1 ps
    cts: worst setup slack at SS: 34.6 ps
    cts: stage margin: 40 ps, missed by 5.4 ps
    cts: worst hold slack at FF: 0.4 ps
    FLOW FAIL: cts setup slack 34.6 ps misses the 40 ps margin

The tree came out 38 ps earlier on average than in cts-12, and repair stopped
at 35.9 ps. The worst path of this run was not read before the session ended,
so the cts-12 fix is not shown to hold on the frozen netlist, and global route
with the new layer shares was not reached.
