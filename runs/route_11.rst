Run11: a clean rebuild of release 1.0
=====================================

Run11 is ``make signoff`` of the release's code in a fresh clone of main
whose build folder started empty. It rebuilt every stage from the committed
files, from the technology set-up to the views, and ran the sign-off run
with ``--record`` and the project's checks. It was made in three parts,
because a session of the machine ended during its detailed route:

- Commit 505cdb2, ``make signoff NUM_CORES=8 ROUTE_CORES=14 JOBS=14
  SIGNOFF_ARGS=--record`` on the empty build folder: the technology set-up,
  synthesis and every stage up to global route. The detailed route that
  followed was stopped with the session after about an hour and left
  nothing behind.
- The same clone, ``make final NUM_CORES=8 ROUTE_CORES=14 JOBS=14``: make
  found every earlier stage's stamp unchanged and ran the detailed route,
  the ECO, the route repair, the final stage, the GDS and the picture.
- The same clone brought to commit 6b4e5a3, the release commit, which
  differs from 505cdb2 in the README and the run10 record only, then the
  command of the first part: the views, the sign-off run and the project's
  checks.

Every database from placement to the ECO is bit for bit the one of run9
(``3_place.odb``, ``4_cts.odb``, ``5_grt.odb``, ``5_route.odb`` and
``5_eco.odb`` have the same md5 sums), the final stage's report equals
run10's, and the views equal the committed ones (``cmp`` on the abstract and
both timing models, and sign-off's rebuilt check). The flow therefore
repeats exactly at these thread counts, and run10's figures, made from
stages of several commits, are those of a clean rebuild. The layout picture
(``runs/route_11.png``) and the worst paths (``runs/route_11_paths.txt``)
are run11's and equal run10's, so the reading of those paths in the run10
record holds for run11 (setup +12.1 ps at SS in the command intake's
``count_bank[1]`` to ``count_bitmap[73]``, a chain of small ``AO21`` cells
on long wires with no dominant high-fanout net; hold +3.9 ps at FF from
``pointer_read_data[21]`` to the table writer's ``swap_row[21]``, with the
capture clock 85.8 ps late).

Stages
------

Flow timing at each stage, with the flow's own constraints:

=============  ========  =========  =============================================
stage          wall (s)  peak (GB)  result
=============  ========  =========  =============================================
tech           30        0.01
synth          78        0.79
floorplan      19        1.07
pdn            40        1.55
global_place   387       1.93
place          214       2.46       setup +75.1 ps (margin 70)
picture        5         0.26
cts            813       3.29       setup +48.3 ps (margin 40)
global_route   592       5.05       setup +42.4 ps (margin 20), overflow 0
detail_route   10,479    35.44      0 router violations (passes 39,524, 4,919,
                                    3,525, 97, 16, 16, 0)
eco_extract    78        1.26
eco            3,711     38.78      35 instances changed, 69 nets touched,
                                    one DRT-1231 fallback (364 nets near
                                    ``u_table_writer.swap_row[55]`` SE),
                                    8 router violations left
route_repair   1,692     39.89      685 nets routed again, 0 router and
                                    0 antenna violations
finish         405       8.88       setup +12.1 ps (margin 0), TNS 0, hold
                                    +3.9 ps at FF, 0 slew and capacitance
                                    violations
stream         25        1.65
picture        30        1.43
views          203       3.09       SS and FF models, abstract, netlist
sign-off run   4,283     not read   SIGNOFF PASS
=============  ========  =========  =============================================

The final block has 131,529 cells, 1,764 of them SLVT (1.3%), at 46.97%
utilization.

The stages add up to 18,801 s (5 h 13 min) and, with the sign-off run, to
23,084 s (6 h 25 min), 25 minutes over the target of six hours for a clean
``make signoff``. The sign-off run took 71 minutes against run10's 64, with
the project's checks and a 30-minute run of ``.ci/run`` at low priority
beside it.
The detailed route took 1,060 s more than run9's identical route and the
ECO 575 s more than run9's identical ECO. Beside them in run11 ran a formal
check of one to two threads, so up to seventeen threads shared the fifteen
cores; that is the likely cause, and was not measured. No
stage reached 40 GB, but the route repair's 39.89 GB leaves 0.11 GB of
room, against 35.12 GB for the same repair in run10.

Sign-off
--------

``signoff run signoff/rebuild_engine.toml -j 14 --record`` from ``make
signoff`` of commit 6b4e5a3: **SIGNOFF PASS**, 29 checks passed; frozen,
antenna, levels, faults and record not applicable. ``signoff/pending`` was
empty in that commit. The run rewrote ``runs/signoff.csv`` with the same 21
figures as run10's, and each of the 112 figures in its report equals
run10's, apart from the bench's simulation time (26.9 against 26.2 s):

=====================================  ======================================
figure                                 run11
=====================================  ======================================
setup, func                            +12.1 ps at SS (TNS 0), +171.6 ps at
                                       TT, +237.6 ps at FF
hold, func                             +3.9 ps at FF, +15.9 ps at SS, +9.7 ps
                                       at TT
setup, shift                           +7,160.0 ps at SS, +7,257.4 ps at TT,
                                       +7,313.4 ps at FF
hold, shift                            as in func
port-register skew, clk_core           15.9 ps at SS (mean 466.1 ps), 13.6 ps
                                       at TT (355.9 ps), 11.4 ps at FF
                                       (294.7 ps), limit 45.5 ps
port-register skew, clk_cfg            14.7, 13.4, 12.7 ps (limit 250 ps)
clock slew                             45.6 ps at TT (limit 60 ps)
slew and capacitance                   0 pins over
static IR drop                         VDD 1.93% (13.5 mV), VSS 1.86%
                                       (13.0 mV), limit 2%
routing                                0 violations, 0 opens, 0 shorts
DRC                                    0 judged markers (177 of 882 windows);
                                       108,138 in 18 stock rules, not judged
LVS                                    7 of 7 items
rebuilt views                          3 of 3 (abstract, SS and FF models)
cells                                  131,529 placed; 101,310 logic cells
                                       by the size check
power                                  103.3 mW at TT on the workload run
mutants, coverage                      29 of 30 and 20 of 20; 99.90% of
                                       lines, 99.61% of branches
gate-level simulation                  24 of 24 items
=====================================  ======================================

The project's checks
--------------------

``make signoff`` ran them beside the sign-off run, alone this time, and
exited with an error because the RC correlation misses its targets:

- Floorplan check on ``6_final.odb``: 10 of 10 passed (outline, 46.97%
  utilization, macro row, channels, keep-outs, pin sides, north order of
  357 pins, routing layers, rail vias, scan chains).
- RC correlation (requirement 9), global-route estimate against the
  extraction of run11's full route before the ECO: 77.5% of 49,532 nets
  over 2 fF within 10%, 122 of 200 worst slacks within 20 ps (largest
  difference 66.4 ps), FAIL. Per layer and by cause in
  ``runs/rc_correlation_run11.txt`` and ``runs/rc_causes_run11.txt``:
  10,408 nets (21.0%) miss on coupling, 367 on short nets and 367 on another
  layer. The report equals run10's, whose route was the same. The miss is
  listed in ``signoff/pending`` under ``rc_correlation`` since this run.
- Scan shift on the final netlist: 8 of 8 chains passed, 64 pattern bits
  through chains of 3,878 (0, 1, 2, 4, 5), 3,879 (3, 6) and 73 (7)
  flip-flops, simulated in 1,271 s.
- Four-state reset on the synthesized netlist: 5 of 5 control outputs known
  within 200 core cycles after reset.
- View check: 62 of 62 items within 2 ps. ``make view_check_bad``, run
  after ``make signoff`` on the same views, caught all three planted faults
  (``upd_valid`` setup rise and fall at SS, north pin order).

What stays open
---------------

- The RC correlation (above) keeps the block from being signed off.
- The flow's time, 6 h 25 min summed over three parts, misses the six-hour
  target, and the route repair's peak of 39.89 GB leaves almost no room
  under 40 GB.
- The ECO's DRT-1231 fallback ran again, on the same pin as in run9.
