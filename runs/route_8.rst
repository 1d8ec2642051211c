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
detail_route   9,189     35.38        0 router and 0 antenna violations
eco_extract    66        1.25         setup -2.1 ps at SS, hold -7.8 ps at FF
=============  ========  ===========  ==========================================

The one full detailed route took 2 h 33 min on fourteen threads (run7: 2 h 36
min on twelve), in passes of 38,704, 4,900, 3,421, 93, 10, 9, 9 and 0
violations, with a peak of 35.4 GB in the stage (34.6 GB by the router's own
count).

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

Clocks on the routed block before the ECO
-----------------------------------------

Sign-off's clock check was run alone on ``5_route.odb`` beside the ECO
(``signoff run signoff/rebuild_engine.toml -j 3 --only clocks -D
database=build/flow/5_route.odb``, 1,172 s). Every item passed, and the
check said that nothing fails under the pending row for clocks, which was
removed, leaving ``signoff/pending`` empty:

::

    pass port_skew/func/SS/clk_core 0.015618 ns (at most 0.04545), u_table_writer.buffer_data[127]$_DFF_P_/CLK at 0.45, mean 0.4656; 0 of 650 port registers over
    pass slew/func/TT 43.101 ps (at most 60), u_table_writer.ack_chunk[0]$_DFF_P_/CLK; 0 of 27221 pins over
    pass port_skew/func/TT/clk_core 0.013068 ns (at most 0.04545), u_table_writer.ack_chunk[9]$_DFF_P_/CLK at 0.3424, mean 0.3555; 0 of 650 port registers over
    pass port_skew/func/FF/clk_core 0.011385 ns (at most 0.04545), u_table_writer.buffer_data[336]$_DFF_P_/CLK at 0.283, mean 0.2944; 0 of 650 port registers over

============================  ==================  ==================
item                          run7 before ECO     run8 before ECO
============================  ==================  ==================
port-register skew at SS      21.5 ps             15.6 ps
port-register skew at TT      17.8 ps             13.1 ps
port-register skew at FF      16.9 ps             11.4 ps
clock slew at TT              81.4 ps (14 pins)   43.1 ps (none over)
============================  ==================  ==================

The worst clock slew is still on ``ack_chunk[0]``, on the leaf whose buffer
now stands half way between its tap and its registers.

ECO
---

The extraction read -2.1 ps of setup at SS, 30.1 ps below the global-route
figure, on four endpoints, the worst ``aligned_entries[117]`` of the chunk
reader (run7's was ``u_command_intake.count_bitmap[60]``), and -7.8 ps of
hold at FF on ``u_table_writer.swap_row[19]``. The loss has not been broken
down by net for this run. The
slew repair resized one cell and added 13 buffers on 9 nets, the setup
repair swapped the threshold flavor of 14 cells (+12.5 ps), and the hold
repair added 188 buffers for 180 endpoints (run7: 396 for 393), reaching
5.0 ps at FF and SS, so ``mend_hold`` had nothing to do. No clock sink was
far enough for the far-sink step. The ECO changed 216 instances (run7: 424),
touched 425 nets and took up the wires of 224 before its route.

The ECO's route took up 224 nets and routed them among the kept wires. Its
pin access took about 4 minutes. Pass 0 covered the whole die in 33 minutes
at about 38 GB and ended with 6,023 violations, pass 1, also in the router's
incremental mode, which routes only the nets without wires but still builds
every worker, in 34 minutes with 5,070 (3,233 metal spacing on M2 and 1,787
on M1). One minute into pass 2 the router stopped with DRT-1231 on two pins
at once, both on registers that the repair had left alone:
``u_buddy_allocator.flag_bank[0].flag_group[5].group_flags[17]`` SE and
``u_run_encoder.compact_entries[104]`` D. The stage's fallback took up the
wires of 385 and 371 nets within 3 um of them and began a second route about
80 minutes after the first had begun; the route's peak so far is 39.4 GB.
The second route was stopped in its pass 0, since with passes of about 35
minutes the ECO, the final stage and the sign-off run (78 minutes in eco-6)
could not end within the time at hand, so run8 has no ECO database, final
stage or sign-off. Each ECO route pass costs about as much as a pass of the
full route.

Trial at global route
---------------------

A trial of ``flow/global_route.tcl`` on run8's ``4_cts.odb``, on one thread,
with the setup target at 45 ps and ``mend_hold`` aimed at 15 ps after the
repair to 5 ps, showed two things. Setup reached +45.0 ps from +28.0 ps with
36 threshold swaps on 13 endpoints, cheaply. ``mend_hold`` found 4,812 inputs
under 15 ps and had not finished its first pass after 13 minutes: each
``insert_buffer`` there also runs an incremental global route (the stack
showed ``insert_buffer_before_load_cmd`` in
``GlobalRouter::updateDirtyRoutes``). Global route's setup target and a hold
room made where parasitics are cheap are the levers for an ECO that changes
nothing; with run8's losses (30.1 ps of setup and 11 ps of hold from global
route to extraction, and 13 pins of 9 nets over the 320 ps slew limit after
extraction, at up to 349 ps) the ECO of this flow always has work to do.

Trials towards an ECO that changes nothing
------------------------------------------

After run8's ECO was stopped, three trials of a changed global-route script
ran on run8's databases, outside the flow (their script is not in the
repository): the slew repair with a 15% margin (it buffered 10 nets, 22
buffers), the setup repair aimed at 45 ps, the hold repair to 5 ps, and then
up to two rounds of "hold room": the inputs under the room are picked with
global-route parasitics, and their buffers are placed with placement
parasitics, each round routed incrementally once. Placed that way, 4,812
buffers took under a minute, against over 13 minutes for part of one pass
with global-route parasitics.

=====================  ============  ========  ========  ========  ===========
tree, hold room        buffers       setup SS  hold FF   hold SS   utilization
                       (round 1, 2)  (ps)      (ps)      (ps)
=====================  ============  ========  ========  ========  ===========
run8's (10 ps), 15 ps  4,812, 45     +37.9     +13.8     +20.3     47.16%
run8's (10 ps), 12 ps  2,604, 27     +42.4     +12.0     +12.1     46.96%
5 ps, 15 ps            9,157, 70     +39.2     +14.7     +15.1     47.17%
=====================  ============  ========  ========  ========  ===========

Each of these global routes took 10 to 16 minutes on 6 to 8 threads. The
floorplan check allows 46 +- 1% of utilization on the routed block, so a
hold room of 15 ps does not fit, and 12 ps leaves 0.04 points. With run8's
losses from global route to extraction (30.1 ps of setup and about 11 ps of
hold), the 12 ps variant would extract at about +12 ps of setup and +1 ps of
hold, which an ECO that repairs only what misses 0 ps would leave alone.
None of these trials has been routed.

The flow's global-route script now holds the second setting (setup to 45 ps,
slew with a 15% margin, hold to 5 ps and then 12 ps of room in two rounds,
``hold_room`` in ``flow/repair.tcl``). Run alone on run8's ``4_cts.odb`` on
eight threads it gave the trial's figures: setup +42.4 ps at SS, hold +12.0 ps
at FF and +12.1 ps at SS, 131,504 cells, 46.96%, no overflow, in 599 s at
5.1 GB. The ECO now leaves a block that meets 0 ps of setup and hold at SS
and FF with no slew or capacitance violation as routed; on run8's extracted
block that test read 13 slew violations and negative slack, so run8's ECO
would have repaired as it did. Neither change has been through a route.
