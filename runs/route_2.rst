route-2: make signoff from a clean checkout
===========================================

This run is ``make signoff NUM_CORES=8 ROUTE_CORES=4 JOBS=8`` in a fresh clone
of commit 735039a with an empty build folder. The RTL is that of commit
b430a14, unchanged since. Every stage ran from committed files.

Synthesis to placement
----------------------

=================  =========  ==================================================
stage              time       result
=================  =========  ==================================================
synthesis          100 s
floorplan          28 s       core 392.1 x 196.0 um, die 400.7 x 200.3 um
power grid         179 s
global placement   373 s
placement          450 s      +74.9 ps at SS, 104,534 cells and 10,064 taps,
                              45.76% utilization (margin 70 ps, met)
=================  =========  ==================================================

The placed database equals that of place-12 in every figure.

Clock tree
----------

The stage took 820 s and gave the figures of cts-10 again, so ``make``
stopped on the stage margin and kept the checkpoint::

    cts: worst setup slack at SS: 14.9 ps
    cts: worst hold slack at FF: 1.2 ps
    FLOW FAIL: cts setup slack 14.9 ps misses the 40 ps margin
    make: *** [flow/flow.mk:157: cts_margin] Error 1

The run went on from that checkpoint with ``make signoff ...
MARGIN_CHECK=warn``, so that the later stages could be measured. That
setting is not part of ``make signoff``, and the stage margin stays missed
in this run. Run cts-12 found and fixed the cause.

Global route
------------

No layer overflowed before or after repair (19.20% and 19.25% of the tracks
used, M3 the fullest at 29.92%)::

    global_route: before repair, setup -3.6 ps at SS, hold -17.1 ps at FF
    global_route: worst setup slack at SS: 20.5 ps
    global_route: worst hold slack at FF: 1.0 ps
    global_route: cells: 124596
    global_route: SLVT cells: 2671 (2.1%, cap 25%)
    global_route: utilization: 50.32%
    check: global_route setup slack 20.5 ps meets the 20 ps margin

The stage took 990 s and met its 20 ps margin.

Detailed route
--------------

The router ran on four threads. Pin access took 13.5 minutes and found every
pin. Its first iteration took 1 h 45 min and ended with 49,383 violations at
42.9 GB, most of them on M2 and M3::

    [INFO DRT-0199]   Number of violations = 49383.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    642      0    572      0     55      0     59      0
    EOL                  0   2368      0    701      0    347      0     53      0      2      0      0
    Metal Spacing      129   1199      0   3881      0   1218      0    612      0     18      0      1
    Recheck             16   6324      0   4260      0   1514      0    341      0     37      0      2
    Short                0   4413    183   1558     56    784    116    435     15    153      4     39
    eolKeepOut           0  13110      0   2306      0   1604      0    246      0      9      0      0
    [INFO DRT-0267] cpu time = 06:53:12, elapsed time = 01:44:41, memory = 42862.37 (MB), peak = 43668.34 (MB)

M2 holds 27,414 of the violations (56%) but only 196 mm of the 1,082 mm of
wire (18%), and M5 to M7 carry little. The second iteration had brought the
count to 36,908 after 49 minutes and 30% of the die::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 20% with 38412 violations.
        Completing 30% with 36908 violations.
        elapsed time = 00:48:55, memory = 43309.10 (MB).

At that rate the router would not have finished within the session, so it was
stopped after 2 h 59 min, and the run has no routed database, GDS, extraction
or sign-off of the routed block. The memory fits the size: the block has 2.5
times the planned cells, and 42.9 GB on four threads left no room for a
second router or for more threads without swap.

Not run in route-2: the rest of detailed routing, fill, extraction, the
final margin, the GDS, the views, ``signoff run`` on the routed block, the RC
correlation, the scan shift simulation of the final netlist and the four-state
simulation inside ``make signoff``.

Sign-off on the global-route checkpoint
---------------------------------------

With no routed database, ``signoff run signoff/rebuild_engine.toml -j 6 -D
database=build/flow/5_grt.odb`` judged the global-route checkpoint, so that
the checks that need no wires ran on the full netlist::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed, 1210 s
    FAIL  rtl          5 of 6 items passed, 1340 s
            fail registers: 34 of 26438 registers' next states differ from the RTL: u_table_writer.second_age[0], ...
    SIGNOFF FAIL rebuild_engine (not signed off): 13 passed; failed: rtl, routing, power, ir, drc, lvs,
    corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record

The timing, power and drop checks stopped on the missing wires (extraction
found no routed net), routing found the nets open, and DRC and LVS found no
GDS. The record check found no ``runs/signoff.csv``.

The RTL comparison is a real finding. The table writer kept
``second_pushed`` and ``third_pushed`` beside ``ahead_pushed[0]`` and
``ahead_pushed[1]``, with the same next state, and synthesis merged each pair
under the first name. The next states of ``second_age`` and ``third_age``,
which read ``ahead_pushed``, then named other registers than in the RTL. The
RTL now reads ``ahead_pushed`` in both places (commit 60b230f), and ``signoff
run --only rtl`` on the floorplan database of that RTL passed::

    PASS  rtl          6 of 6 items passed, 168 s
