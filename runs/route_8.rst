Run8: make signoff of the frozen RTL with hold room made at the clock tree
==========================================================================

Run8 is ``make signoff NUM_CORES=8 ROUTE_CORES=14 JOBS=10
SIGNOFF_ARGS=--record`` in a clone of main whose build folder started empty.
Synthesis through placement ran on commit 9d2f584; the clock tree and global
route were stopped twice and the flow went on from the clock tree on commit
6ec0f37 (each stage reruns when the content of its inputs changes, and the
stages up to placement have the same inputs on both commits). Placement is
byte-identical to run7's (same MD5 of ``3_place.odb``).

Changes against run7
--------------------

- Clock tree, port step: a register joins another leaf only within
  ``port_reach`` of that leaf's driver, a port leaf buffer of a register's
  own stands half way between its tree tap and the centre of its registers,
  and buffers left without registers are removed. In run7 that leaf's buffer
  stood at its tap, 70 um from the 14 registers that had joined it through a
  chain of nearby sinks, and their clock pins saw 81.4 ps of slew at TT
  after routing. In run8 the leaf has 15 registers, its buffer 60.0 um of
  Manhattan distance from the tree buffer that drives it and at most 49.7 um
  from its registers; 13 buffers left without registers were removed.
- Hold: repaired to 10 ps after the clock tree with placement parasitics,
  and to 5 ps at global route. With 12 ps at global route, run8's first
  global route sat in ``repair_timing -hold`` for over 20 minutes before it
  was stopped, and a trial of the same script on a tree built from run7's
  placement (with a first version of the port step) found 7,753 endpoints
  under 12 ps and had not left the repair's first pass after 35 minutes:
  every hold buffer there costs an incremental global route (the trial's
  stack showed ``RepairHold::makeHoldDelay`` in
  ``GlobalRouter::updateDirtyRoutes``). The comments in ``flow/cts.tcl`` and
  ``flow/global_route.tcl`` give the trial's count of 7,753 as run8's; run8's
  own count was not kept.
- ``mend_hold`` puts a hold buffer in front of each register or clock-gate
  input that ``repair_timing -hold`` leaves under its aim. After the clock
  tree, aimed at 10 ps, ``repair_timing`` stopped at -47.8 ps (RSZ-0064) on
  ``u_table_writer.group_lane_hot[7]`` SI; ``mend_hold`` then placed 110
  buffers in six passes and reached 10.0 ps.
- The ECO keeps the route when its repair changes nothing.

Stages
------

=============  ========  ===========  ==========================================
stage          wall (s)  peak (GB)    result
=============  ========  ===========  ==========================================
tech           8         0.01
synth          71        0.79         108,805 cells
floorplan      17        1.07
pdn            36        1.55
global_place   279       1.93
place          232       2.46         setup +75.1 ps (70), 42.68%
cts            818       3.29         setup +48.3 ps (40), hold FF +7.6 ps,
                                      128,562 cells, 46.71%
global_route   430       4.85         setup +28.0 ps (20), hold FF +3.2 ps,
                                      overflow 0, 128,856 cells, 46.73%
=============  ========  ===========  ==========================================

At the clock tree, ``repair_timing -hold`` found 8,753 endpoints under
10 ps and placed 10,712 hold buffers (run7: 4,357 endpoints under 5 ps,
5,827 buffers); the cell area grew by 0.4 points of utilization against
run7's tree. Global route then found 232 endpoints under 5 ps (run7: 1,188)
and placed 289 buffers, and its worst hold before repair was -23.1 ps at FF.

The 640 port registers' clock arrivals after the tree spread from 507.0 to
538.9 ps around a mean of 519.6 ps (run7: 507.0 to 540.3 ps).

The ECO's stops on pins without access
--------------------------------------

Run7's ECO route stopped twice with DRT-1231 on scan pins of registers that
its repair had left alone. In the router's source, a worker raises DRT-1231
when a net's kept wire ends on a pin inside the worker's route box and none
of that pin's access points lies inside the box. ``pin_access`` run alone on
run7's ``5_eco_placed.odb`` (10 min on two threads) gave the same preferred
access points for both pins as the full route had stored
(``aligned_entries[173]`` SE at (1215, 81) on M1, SI at (495, 153) on M2;
``g_history[10].entries[421]`` SE at (1215, 45), SI at (495, 117), in
database units from the cell origin), so the stops do not come from changed
preferred access points of those pins. Their cause is not found; the ECO's
fallback stays as it is.
