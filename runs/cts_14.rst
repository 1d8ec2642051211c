cts-14: the output-data gate's enable beside the port
=====================================================

Route-3 (the frozen RTL, ``make global_route`` in the working build) stopped
on the clock-tree margin::

    cts: worst setup slack at SS: 34.6 ps
    FLOW FAIL: cts setup slack 34.6 ps misses the 40 ps margin

Its stage report, read in this session, gives ``tw_ready`` into the enable of
the output-data gate as the worst path::

      980.2 v tw_ready (in)
     1007.5 v input14827/Y (BUFx12f_ASAP7_75t_L)       27.2   22.2 fF
     1093.1 v _159845_/Y (OR3x1_ASAP7_75t_SL)           85.7   fanout 2
     1134.3 v _159846_/Y (AND2x6_ASAP7_75t_L)           41.2   22.6 fF
     1173.1 v u_table_writer.u_output_data_gate.u_icg/ENA      38.8   slew 122.5
      378.9    clock network delay of the gate (registers' mean 563.0)
      -53.2    library setup time
       34.6    slack (MET)

A trial session on the checkpoint gave the places (x, y in um)::

    tw_ready pin                      223.2  199.9
    input14827 (input buffer)         224.3  197.6
    _159845_ OR3x1, _159846_ AND2x6   185.7  111.8
    output gate (61 registers)        160.8  107.7
    output-data gate (274 registers)  269.8  155.3, registers 198 to 342 by 113 to 197

The OR3 feeds both output-stage gates, and placement put it and the AND2
beside the output gate. The enable thus ran about 125 um from the port to the
OR3 and 130 um from the AND2 to the data gate, on two single wires. In the
placed database the data gate itself still sat at 185.8, 111.8: the tree
builder moves a clock gate to the centre of its registers' box
(269.8, 155.3 is that centre).

Fix: ``flow/cts.tcl`` now finds the path from ``tw_ready`` to the data gate's
enable before the tree is built (at most eight cells; it fails if there is
none or if the first load is not a buffer), copies every cell of it that
also drives other loads, so that the data gate has a path of its own, and
moves that path beside the input buffer::

    cts: tw_ready path of 2 cells to the output-data gate, 1 copied, moved beside input14827 with the gate

The tree builder again moved the gate to the centre of its registers, so the
enable's last wire now runs from the port to there; the OR3 copy and the AND2
sit at the port (223.5 and 221.5, 197.9). The stage, run again from route-3's
placed database in a session of the committed script (run cts-14, six
threads), met its margin::

    cts: worst setup slack at SS: 47.9 ps
    cts: worst hold slack at FF: 0.4 ps
    check: cts setup slack 47.9 ps against the 40 ps margin

The ``tw_ready`` path left the worst paths. The worst is now the gate's other
enable input, from ``image_runs[1]`` through the logic beside the output gate
and two wire buffers to the AND2 at the port (+47.9 ps), followed by an
ordinary logic path into ``expanded_entries[326]`` (+48.4 ps).

Global route with the layer shares of drt-1 (M2 0.6, M3 0.4, M4 0.3, M5 to
M7 0.15) was then run on this checkpoint with the stage script, which gives
the timing cost of those shares that drt-1 did not measure::

    global_route: before repair, setup -8.6 ps at SS, hold -17.8 ps at FF
    global_route: worst setup slack at SS: 20.8 ps
    global_route: worst hold slack at FF: 4.6 ps
    check: global_route setup slack 20.8 ps against the 20 ps margin

No layer overflowed (M2 32.2%, M3 32.9%, M7 3.0% of its tracks). The worst
path is the same gate input, now from ``bus_word_plus_one[1]``: the AND2 at
the port drives 17.1 fF to the gate in 80.3 ps, and the two wire buffers take
88.3 ps. Moving the AND2 beside the gate after the tree is built would
shorten that wire; it was not tried, because the clean ``make signoff`` of
this commit (run route-4) had started.

=============================  ===========  ===========  ==============
figure                         route-3      cts-14       cts-14, global
                                                         route
=============================  ===========  ===========  ==============
setup at SS                    +34.6 ps     +47.9 ps     +20.8 ps
hold at FF                     +0.4 ps      +0.4 ps      +4.6 ps
cells                          119,847      119,895      120,821
SLVT share                     0.8%         0.8%         0.8%
utilization                    49.77%       49.77%       49.86%
=============================  ===========  ===========  ==============

The clock arrivals were unchanged to 0.1 ps (registers 408.3 to 613.1 ps,
mean 563.0; port registers 563.5 to 611.9 ps, mean 585.0), since the gate
ended where it had been.
