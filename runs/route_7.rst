Run7: a clean make signoff of the frozen RTL
============================================

Run7 is ``make signoff NUM_CORES=8 ROUTE_CORES=12 JOBS=10
SIGNOFF_ARGS=--record`` on a clean clone of commit 9489761 (frozen RTL
87be668), with an empty build folder. Its stage scripts are those of that
commit. The hold target of 12 ps at global route and the block settings file
came later and are not in it. The views stage takes ``flow/views.tcl`` of the
later commit that marks the views as generated.

Stages
------

=============  ========  ===========  ==========================================
stage          wall (s)  peak (GB)    result
=============  ========  ===========  ==========================================
tech           8         0.01
synth          85        0.79         108,805 cells
floorplan      18        1.07
pdn            37        1.55
global_place   282       1.93
place          221       2.46         setup +75.1 ps (70), 42.68%
cts            761       3.21         setup +49.9 ps (40), hold FF -2.7 ps,
                                      123,585 cells, 46.28%
global_route   940       4.77         setup +27.7 ps (20), hold FF +0.9 ps,
                                      overflow 0, 124,851 cells, 46.39%
detail_route   9,372     34.36        0 router and 0 antenna violations
eco_extract    68        1.24         setup -0.0 ps at SS, hold -4.4 ps at FF
=============  ========  ===========  ==========================================

Synthesis through global route took 39 minutes. The one full detailed route
took 2 h 36 min on twelve threads, in passes of 39,161, 4,951, 3,440, 110, 2
and 0 violations, against run6's 3 h 7 min. Its peak of 34.4 GB stays under
the 40 GB of the flow's target.

Port registers and clock slew before the ECO
--------------------------------------------

Sign-off's clock check was run alone on the routed database before the ECO
(``signoff run ... --only clocks -D database=build/flow/5_route.odb``,
1,473 s):

::

    pass port_skew/func/SS/clk_core 0.021521 ns (at most 0.04545), u_table_writer.buffer_held[1]$_SDFFE_PP0P_/CLK at 0.4464, mean 0.468; 0 of 650 port registers over
    pass port_skew/func/TT/clk_core 0.01782 ns (at most 0.04545), u_table_writer.ack_chunk[9]$_DFF_P_/CLK at 0.3396, mean 0.3574; 0 of 650 port registers over
    pass port_skew/func/FF/clk_core 0.016874 ns (at most 0.04545), u_table_writer.sent_toggle$_SDFFE_PP0P_/CLK at 0.3131, mean 0.2962; 0 of 650 port registers over
    fail slew/func/TT 81.416 ps (at most 60), u_table_writer.ack_chunk[0]$_DFF_P_/CLK; 14 of 27221 pins over

============================  ==================  ==================
item                          eco-6               run7 before ECO
============================  ==================  ==================
port-register skew at SS      76.5 ps             21.5 ps
port-register skew at TT      54.4 ps             17.8 ps
port-register skew at FF      n/a                 16.9 ps
clock slew at TT              51.6 ps             81.4 ps (14 pins)
============================  ==================  ==================

The port registers now meet the 45.5 ps limit at every corner, with the
writer's output stage of the frozen RTL and the clock stage's port step. The
14 pins over the slew limit hang on the leaf that the port step gave the
table writer's acknowledge registers (``clknet_port_tw_valid__SDFF_PP0_``).
The ECO buffers that leaf's two farthest sinks, and the sign-off run
judges the result.

Routing rules before the ECO
----------------------------

Sign-off's routing check on the routed database before the ECO
(``--only routing,antenna``, 614 s) passed every item, and said that nothing
fails under the pending row for routing, which was removed. Route-4 and eco-6
had ended on one M4 spacing violation at the link RAM, which the ten-track
gap between the stacked RAMs removed (run6, run7).

::

    FAIL  routing      6 of 7 items passed, 614 s
            fail pending/*: nothing fails under the pending row rebuild_engine:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

ECO
---

The extraction read -0.0 ps of setup at SS, 27.7 ps below the global-route
figure, with its worst endpoint at ``u_command_intake.count_bitmap[60]``,
and -4.4 ps of hold at FF. The slew repair resized one cell and added 7
buffers, the setup repair resized 19 cells for +14.3 ps, and the hold repair
added 396 buffers for 393 endpoints. It changed 424 instances and took up the wires of 432 nets. The
router's first attempt stopped with DRT-1231 on
``aligned_entries[173]$_DFF_P_/SE``, the scan enable of a register that the
repair had not touched, 0.9 um from the new hold buffer ``hold21363``, after
60% of pass 0 (25 min). The stage's fallback then failed itself
(``FLOW FAIL: router named pin aligned_entries\[173\]$_DFF_P_/SE of no
instance``, after 2,456 s and a 37.8 GB peak): it had stripped the escapes
that the database keeps in the name. The ECO now looks the name up as the
router prints it, and takes up beforehand the wires of every net on a cell
within 1 um of a changed cell, so that the router finds new pin access beside
the new cells (about 58 nets for one hold buffer). The stage was run again
from the extraction with that script.

The second ECO run repeated the repair exactly (424 instances, 836 nets) and
took up the wires of 15,752 more nets beside the changed cells, 16,184 in
all. Its first route stopped again with DRT-1231 on the same pin at 60% of
pass 0. The register's placement and its neighbours are the same in the
routed block and after the ECO's legalization, and ``hold21363`` beside it is
one of global route's hold buffers, not a new cell, so the cause is not a new
neighbour. The fallback took up the wires of 140 nets within 3 um and routed
again, and that route passed the point without the error (80% of pass 0 after
29 min, 35.5 GB).

=====================  ============  ==========================================
ECO attempt            router runs   result
=====================  ============  ==========================================
1 (commit 9489761)     1             DRT-1231 at 60% of pass 0, fallback failed
                                     on the escaped name (2,456 s, 37.8 GB)
2 (neighbours, names)  3 so far      DRT-1231 again, 140 nets taken up; second
                                     route's pass 0 ended with 40,290
                                     violations and pass 1 with 19,165;
                                     DRT-1231 in pass 2 on another untouched
                                     pin (``g_history[10].entries[421]``,
                                     SI), 264 nets taken up, third route
                                     running when recorded
=====================  ============  ==========================================

With 16,184 nets taken up, 13% of the block's nets, the ECO's pass 0 ended
with 40,290 violations, as many as the full route's first pass (39,161), so
this ECO route costs about as much as the full route. The step did not
keep the router from stopping on the same pin, so it was taken out of the
ECO again. Both pins on which the router stopped are scan pins of registers
that the repair left alone, and the wires of both nets (``scan_en_1_765`` and
``_003320_``) were kept. The router's pin access covered every cell pattern in
each route (5,935 pins and 574 patterns in run6's ECO, 5,908 and 567 in
run7's full route), so its access points were not stale. The router ripped
up the kept net in a worker with violations and found the pin blocked there,
most likely by kept wires of other nets. A step that seated such cells again
through another flavor's master was written and taken out again for that
reason, without having run in an ECO.

The ECO's end, the final stage, the views and sign-off of run7 had not
finished when this record was written, and nothing after global route is
judged by sign-off here except the routing and clock checks above.
