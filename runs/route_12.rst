Run12: the repaired RTL, from an empty build folder to sign-off
===============================================================

Run12 is ``make signoff NUM_CORES=8 ROUTE_CORES=14 JOBS=14
SIGNOFF_ARGS=--record`` in a fresh clone of main at commit 76883e2, the RTL
frozen with the four repairs, on an empty build folder. It was made in
parts over two sessions of the machine: every stage up to global route,
with the clock-tree change of commit bda41e1 (below); the detailed route;
a first ECO, route repair, final stage and views, which left a hold miss
(below); and, with the ECO changes of commits d2dcd2c and 0d6c69c, the
ECO, route repair, final stage and views again, then, with those views
committed (commit f3e4039), ``make signoff`` of the same command, which
found every stage's stamp unchanged and ran the sign-off run and the
project's checks.

The clock-tree stage crashed
----------------------------

The first clock-tree stage stopped with signal 11 in ``repair_design``, in
the resizer's ``repairDriver`` at ``sta::dbNetwork::net(sta::Term const*)``,
right after its first iteration line, and make stopped with error 139. A
second run of the same stage on the same placed database crashed in the same
place, so the crash is deterministic. The stage builds the tree, balances
the gated groups, moves port registers between leaves, removes port leaf
buffers and unloaded buffers, and stitches the scan chains again, all in one
OpenROAD session, and then repairs. The same script on the placed database of
the RTL of commit 87be668 ran through on this machine (setup +48.3 ps after
the stage, as in run11).

The database written just before ``repair_design`` (``cts: before repair,
setup -1948.6 ps at SS, hold -52.1 ps at FF``, as in the crashed sessions)
was read in a fresh session, with the constraints read and the clocks
propagated the same way, and ``repair_design`` ran through on it with the
same setup figure before repair. So the stage now writes
``4_cts_tree.odb`` after its edits and runs the repairs in a session of its
own (``flow/cts_repair.tcl``, commit bda41e1), and run12 went on from the
placed database with that change. The cause inside the tool was not found.

Stages
------

=============  ========  =========  =============================================
stage          wall (s)  peak (GB)  result
=============  ========  =========  =============================================
tech           8         0.01
synth          128       0.78       108,647 cells, 33,031.1 um2
floorplan      23        1.07
pdn            62        1.55
global_place   426       1.94       42.39% utilization (CI bound 41.44 +- 1)
place          251       2.54       setup +75.0 ps (margin 70), 42.66%
picture        4         0.26
cts            448       2.64       tree, 767 unloaded buffers removed
cts_repair     693       3.15       setup +49.1 ps (margin 40), hold +3.5 ps
                                    at FF, 46.72%, SLVT 1.7%
global_route   589       4.97       setup +31.4 ps (margin 20), hold +6.7 ps
                                    at FF, overflow 0, 46.91%, SLVT 1.8%
detail_route   9,356     35.92      0 router and 0 antenna violations
eco_extract    63        1.25
eco            1,630     38.26      25 instances changed, 55 nets routed
                                    again; setup +13.2 ps (margin 10), hold
                                    +5.3 ps at FF
route_repair   127       3.73       nothing to repair; block kept
finish         369       8.87       setup +13.2 ps (margin 0), TNS 0, hold
                                    +5.3 ps at FF, +13.8 ps at SS, 0 slew and
                                    capacitance violations, 130,653 cells,
                                    46.91%, SLVT 1.8% (2,333 cells)
stream         22        1.65
picture        27        1.43
views          183       3.09       SS and FF models, abstract, netlist
=============  ========  =========  =============================================

The stages from the technology set-up to the views add up to 14,409 s
(4 h 0 min); with the sign-off run (below) the whole ``make signoff``
comes to 17,941 s (4 h 59 min), under the six-hour target. No stage
reached 40 GB; the ECO's 38.26 GB was the peak. The run was made in parts, so no single run has shown that time. The
two crashed clock-tree sessions took 505 and 590 s more, and the first ECO
pass with its route repair, final stage and views (below) 2,298 s more;
neither is counted. A CI check and other simulations ran beside the stages
up to the clock tree, and a CI check on four cores beside the second ECO,
so these times are not the flow's own alone.

Against run11, whose RTL is that of commit 87be668, global route lost 11 ps
of setup (+31.4 against +42.4 ps) and its hold repair stopped at +6.7 ps at
FF, short of the 12 ps of room that it aims at (run11: +12.0 ps). The worst
setup endpoints at global route are the command intake's ``count_bitmap``
registers (+31.4 to +36.1 ps), the family of run11's worst extracted path.
After the clock tree, hold at FF stood at +3.5 ps (run11: +7.6 ps).
Utilization after global route is 46.91% with 130,645 cells, against 46.96%
and 131,504 cells in run11 (whose databases equal run9's, as its record
states).

Detailed route
--------------

The detailed route on 14 threads took 9,356 s with a peak of 35.92 GB and
ended with 0 router and 0 antenna violations, after 39,923, 5,331, 3,373,
94, 5, 5 and 0 violations at the ends of its iterations (run11: 39,524,
4,919, 3,525, 97, 16, 16, 0 in 10,479 s at 35.44 GB).

The first ECO left a hold miss
------------------------------

The extraction of the routed block read setup -0.1 ps at SS (the command
intake's ``count_bitmap[133]``) and hold +0.9 ps at FF, so the ECO repaired
with its margins. Its far-sink rule then put a BUFx8 clock buffer
(``eco_clkbuf32230``) in front of the one register of clk_cfg's register
leaf that lay more than 75 um from the leaf driver: the first stage of the
reset synchronizer of clk_cfg, whose extracted clock slew was 52.9 ps at
SS (sign-off's limit is 60 ps at TT). The buffer made that register's
clock 17 ps later at FF (159.4 against 142.4 ps). The ECO's hold repair
reached +5.3 ps at FF on its estimate of the buffer's new net, and after
its route the final stage read -6.1 ps of hold at FF on the register's
scan input from ``scan_in[7]`` (the first pass's setup was +13.2 ps, 26
instances changed, 57 nets routed again, 1,616 s at 38.25 GB). The route
repair stage passed the block on unchanged, since it judged only router,
slew and capacitance violations, and the views were built from it. No
sign-off run was made on that block.

Two changes followed, both on the ECO and later stages only:

- Commit d2dcd2c: the far-sink buffer goes only on a leaf net where a far
  sink's extracted slew exceeds 55 ps at SS. The route repair stage also
  times the ECO's routed extraction and repairs setup or hold under 0 ps at
  SS or FF, with the ECO's margins (10 and 5 ps), locked legalization and a
  route of the touched nets. Its repair part, run alone on the first
  pass's ECO database with the route left out, put one hold buffer on
  ``scan_in[7]`` and took that input to +5.9 ps at FF, with two nets to
  route again. Its route part is the stage's existing one and did not run.
- That commit set the new bound in ``flow/block.tcl``, which every stage's
  stamp reads, so the run started again from the floorplan; it was stopped
  in the placement. The floorplan, power grid and global placement had
  been rebuilt, and the global placement was bit for bit the one that CI
  had built from the same RTL earlier (md5 58cba252...). Commit 0d6c69c
  moved the bound into ``flow/eco.tcl`` and restored ``flow/block.tcl``;
  the stamps of those three stages and of the placement were then set by hand to the restored
  file's md5 sum, and the placement's lost margin file was written again
  with its logged content (75.0 ps against 70), so that the run went on
  from the ECO with the placed database of the first part, unchanged
  (md5 6ac0fe7a..., as the clock tree's stamp holds it).

With them, the second ECO kept the far register's clock (``1 far sinks of
clknet_1_0__leaf_clk_cfg_regs keep their clock, worst slew 53.8 ps``),
changed 25 instances and routed 55 nets again, and reached setup +13.2 ps
and hold +5.3 ps at FF; the route repair read the same figures on the
routed extraction and kept the block.

Sign-off
--------

``signoff run signoff/rebuild_engine.toml -j 14 --record`` from ``make
signoff`` of commit f3e4039 (3,532 s for the whole command, the project's
checks beside it): **SIGNOFF PASS**, 29 checks passed; frozen, antenna,
levels, faults and record not applicable. The rebuilt check passed on 3 of
3 items, with run12's views committed. The run rewrote ``runs/signoff.csv``
with 26 figures:

=====================================  ======================================
figure                                 run12
=====================================  ======================================
setup, func                            +13.2 ps at SS (TNS 0), +179.1 ps at
                                       TT, +242.4 ps at FF
hold, func                             +5.3 ps at FF, +13.8 ps at SS, +11.6 ps
                                       at TT
setup, shift                           +7,174.3 ps at SS, +7,266.6 ps at TT,
                                       +7,319.9 ps at FF
hold, shift                            as in func
port-register skew, clk_core           22.8 ps at SS (mean 489.3 ps), 17.5 ps
                                       at TT (372.5 ps), 15.0 ps at FF
                                       (307.8 ps), limit 45.45 ps; 648
                                       registers
port-register skew, clk_cfg            17.0, 15.8, 15.2 ps (limit 250 ps); 68
                                       registers
clock slew                             50.8 ps at TT (limit 60 ps), at the
                                       reset synchronizer's first stage of
                                       clk_cfg, the far register of the first
                                       ECO
slew and capacitance                   0 pins over; worst slew 301.5 ps at SS
                                       (limit 320)
static IR drop                         VDD 1.88% (13.2 mV), VSS 1.89%
                                       (13.2 mV), limit 2%
routing                                0 violations, 0 opens, 0 shorts;
                                       1,129,051 um, 1,391,553 vias
DRC                                    0 judged markers (177 of 882 windows);
                                       106,208 in 18 stock rules, not judged
LVS                                    7 of 7 items
equivalence, RTL comparison            6 and 6 items (scan_en = 0)
rebuilt views                          3 of 3 (abstract, SS and FF models)
cells                                  130,653 placed; 101,096 logic cells
                                       by the size check
power                                  104.4 mW at TT on the workload run
bench                                  16 of 16 items; interval 9.96 cycles
                                       from the first acceptance, 10 in the
                                       steady state; full chunks 17.55 and
                                       17.993; latency 38 cycles
mutants, coverage                      29 of 30 and 20 of 20; 99.90% of
                                       lines, 99.61% of branches
gate-level simulation                  24 of 24 items
=====================================  ======================================

The project's checks
--------------------

``make signoff`` ran them beside the sign-off run and exited with an error
because the RC correlation misses its targets:

- Floorplan check on ``6_final.odb``: 10 of 10 passed (outline, 46.91%
  utilization, macro row, channels, keep-outs, pin sides, north order of
  357 pins, routing layers, rail vias, scan chains).
- RC correlation (requirement 9), global-route estimate against the
  extraction of run12's full route before the ECO: 77.5% of 49,582 nets
  over 2 fF within 10%, 152 of 200 worst slacks within 20 ps (largest
  difference 50.2 ps), FAIL. Per layer and by cause in
  ``runs/rc_correlation_run12.txt`` and ``runs/rc_causes_run12.txt``:
  10,333 nets (20.8%) miss on coupling, 407 on short nets, 408 on another
  layer and 2 on a detour. ``signoff/pending`` now gives these figures.
- Scan shift on the final netlist: 8 of 8 chains passed, 64 pattern bits
  through chains of 3,878 (0, 1, 2, 4, 5), 3,879 (3, 6) and 73 (7)
  flip-flops, simulated in 1,133 s.
- Four-state reset on the synthesized netlist: 5 of 5 control outputs known
  within 200 core cycles after reset.
- View check: 62 of 62 items within 2 ps. ``make view_check_bad``, run
  after ``make signoff`` on the same views, caught all three planted faults
  (``upd_valid`` setup rise and fall at SS, north pin order).

Reproduction up to global route
-------------------------------

Run13 is the same command in a fresh clone of commit 1f1de2a on an empty
build folder, in one go. Its global placement, placement, clock tree and
global route databases (``3_gpl.odb``, ``3_place.odb``, ``4_cts.odb``,
``5_grt.odb``) have the same md5 sums as run12's, so the stamps set by hand
in run12 stood for the databases that the committed files build. Its
stages up to global route took 2,077 s with nothing beside them but this
record's writing (run12: 2,632 s). Its detailed route was running when
this record was written.

What stays open
---------------

- The RC correlation (above) keeps the block from being signed off.
- The route repair's new timing repair has run only up to its route, on
  the first ECO's database; its route did not run in run12, since the
  second ECO left nothing to repair. No stage fails on a hold miss: the
  final stage holds only setup to a margin, and sign-off judges hold.
- The final hold, +5.3 ps at FF, is the run's smallest margin (run11:
  +3.9 ps).
- The flow's time, 4 h 59 min summed, was made in parts, so no single run
  has shown it; run13, made in one go, had reached its detailed route.
