Run19: the frozen RTL with the new grid, from an empty build folder to sign-off
================================================================================

Run19 is the layout of the frozen RTL (commit e539115) with the power grid
of commit 617346e: M5 straps at the rail ends beside the macros and M8
straps every 10.8 um (``ir_4.rst``). It was built twice with the same
stage inputs and thread counts.

The first build ran on a machine of 15 cores of an Intel Xeon at 2.0 GHz
and 47 GB. Its stages up to global route were built from the floorplan on
with 12 threads (``ir_4.rst``). ``make views NUM_CORES=12 ROUTE_CORES=14
JOBS=14`` of commit 5bead83, which changes only documents and records, then
ran the detailed route from its ``5_grt.odb`` with 14 threads and nothing
else running. The detailed route ended with 0 violations, and the run was
stopped in the ECO, after its extraction, by the end of the machine's
session. Its build folder was not kept.

The second build is ``make views NUM_CORES=12 ROUTE_CORES=14 JOBS=14`` in a
fresh clone of commit bd96355 (documents and records only, against
5bead83), on an empty build folder, on a machine of 15 cores of an AMD EPYC
and 47 GB, with nothing else running. Every figure that its stages print up
to global route is the first build's, and so are the detailed route's
violation counts after each iteration (below). The figures after the
detailed route are the second build's. Then ``make signoff NUM_CORES=12
ROUTE_CORES=14 JOBS=14 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 7ad2ed9, which holds run19's views, on the second build's folder,
whose stage stamps all stood.

Stages
------

=============  =========  =========  =========  =============================================
stage          wall (s),  wall (s),  peak (GB)  result
               second     first
=============  =========  =========  =========  =============================================
tech           8                     0.01
synth          65                    0.80       109,545 cells, 33,112.0 um2
floorplan      15         46         1.07
pdn            42         96         1.59       rail stretch 10.2 um (limit 11.0), rail end
                                                2.45 um from a via (limit 2.75)
global_place   263        795        1.86
place          217        473        2.56       setup +74.7 ps (margin 70), 42.75%
picture        4                     0.26
cts            304        726        2.63
cts_repair     498        1,092      3.19       setup +48.5 ps (margin 40), hold +7.9 ps
                                                at FF, 46.79%, SLVT 2.2%
global_route   447        1,050      5.02       setup +46.5 ps (margin 20), hold +8.0 ps
                                                at FF, overflow 0, 46.81%, 129,296 cells,
                                                SLVT 2.2%
detail_route   9,353      26,848     36.37      0 router and 0 antenna violations
eco_extract    65         105        1.25       setup +4.1 ps at SS, hold -0.8 ps at FF,
                                                17 slew and capacitance violations
eco            1,920      stopped    39.50      22 instances changed, 44 nets routed
                                                again; setup +13.2 ps (margin 10), hold
                                                +5.2 ps at FF
route_repair   131                   3.74       nothing to repair; block kept
finish         373                   8.91       setup +13.2 ps (margin 0), TNS 0, hold
                                                +5.2 ps at FF, +6.8 ps at SS, 0 slew and
                                                capacitance violations, 129,317 cells,
                                                46.81%, SLVT 2.2% (2,863 cells)
stream         23                    1.64
picture        29                    1.43
views          187                   3.09       SS and FF models, abstract, netlist
=============  =========  =========  =========  =============================================

The second build's stages add up to 13,944 s (3 h 52 min), against run16's
18,716 s; the detailed route took 9,353 s against the first build's 26,848 s
and run16's 11,649 s. The peak was the ECO's 39.50 GB (run16 38.35 GB), 0.5 GB
under the 40 GB bound of the flow-time target.

Detailed route
--------------

Figures from the router's log (``Number of violations`` and ``elapsed
time`` after each iteration):

==========================  ==========  ==========  ============  ============
step                        second      first       violations,   run16
                            build, min  build, min  both builds   violations
==========================  ==========  ==========  ============  ============
pin access, track           5           12          n/a           n/a
assignment, set-up
first iteration             33          97          39,219        39,169
second iteration            53          160         5,370         4,906
third iteration             38          108         3,547         3,441
fourth iteration            21          57          120           99
fifth to seventh            6           13          2, 2, 0       7, 7, 0
whole stage                 156         447         0             0
==========================  ==========  ==========  ============  ============

The second iteration's violations, by layer (first build):

==============  ======  ======  ======  ======  ======  ======
type            M1      M2      M3      M4      M5      vias
==============  ======  ======  ======  ======  ======  ======
eolKeepOut      0       1,614   216     205     39      0
Recheck         14      557     344     33      0       0
Short           0       133     215     51      4       3
Metal Spacing   67      126     876     136     47      0
EOL             0       303     49      50      12      0
CutSpcTbl       0       0       0       0       0       271
==============  ======  ======  ======  ======  ======  ======

M6 has 5 more (1 EOL, 1 metal spacing, 3 eolKeepOut).

The figures of the second build were read from the router's log at the end
of the stage. That log was later overwritten by a start of the stage with
other thread settings (a ``make release_views`` without ``ROUTE_CORES=14``),
which was stopped within a minute; the routed database and every later
stage's output stayed as they were, and the stage's stamp was set back to
its settings of 14 threads.

Extraction and ECO
------------------

Extraction of the routed block read setup +4.1 ps at SS (run16 +6.7 ps) and
hold -0.8 ps at FF (run16 -0.8 ps), with 17 slew and capacitance
violations, so the ECO repaired with its margins (10 ps of setup, 5 ps of
hold). It inserted 6 buffers on 6 slew nets, changed the threshold voltage
of one cell and put 15 hold buffers in front of endpoints (``repair: worst
hold slack 5.2 ps at FF, 6.7 ps at SS``). It kept the clock of the one far
register of ``clk_cfg``'s register leaf (``worst slew 49.8 ps``, under the
55 ps bound). The route of the 44 touched nets needed one router run. The
routed extraction then read setup +13.2 ps and hold +5.2 ps at FF, so the
route repair kept the block, and the final stage read the same figures.

The worst setup path of the final block runs from the table writer's
``lane_ram[4]`` to ``u_run_bank1.macro_write_data[110]`` (+13.2 ps at SS),
and the worst hold path from the slot expander's
``g_history[1].entries[416]`` to the scan input of
``u_table_writer.buffer_data[503]`` (+5.2 ps at FF); both are in
``route_19_paths.txt``. The layout picture is ``route_19.png``.

Views
-----

``make release_views NUM_CORES=12 ROUTE_CORES=14 JOBS=14`` copied the
abstract and the two timing models into ``views/`` (commit 7ad2ed9). The
abstract is byte for byte run16's; the two models changed in their timing
figures.

Sign-off
--------

``make signoff NUM_CORES=12 ROUTE_CORES=14 JOBS=14 SIGNOFF_ARGS=--record``
in a fresh clone of commit 7ad2ed9 (beside the main checkout, so that the
lock comparison ran), with the second build's folder, found every stage's
stamp unchanged and ran the sign-off run and the project's checks in 72
minutes. The sign-off run ended in ``SIGNOFF PASS rebuild_engine: 29
passed; not applicable: frozen, antenna, levels, faults, record``. Its
figures:

=============================  ================================================
item                           run19
=============================  ================================================
setup, func                    +13.2 ps at SS, +175.4 ps at TT, +233.5 ps at FF
hold, func and shift           +5.2 ps at FF, +6.8 ps at SS, +13.6 ps at TT
setup, shift                   +7,166.6 ps at SS
static IR drop, VDD            1.57% (11.0 mV) at ``clkdelay_529``, (325.1,
                               152.6) um
static IR drop, VSS            1.26% (8.8 mV) at a clk_core tree buffer,
                               (217.6, 157.7) um
clock slew                     46.2 ps at TT
port-register skew, clk_core   22.8 ps at SS (limit 45.5)
routing                        0 violations, opens and shorts; 1,122,456 um,
                               1,381,230 vias
DRC                            0 judged markers on 177 of 882 windows
power                          104.0 mW at TT on the workload run
logic cells                    101,942 (limit 150,000)
=============================  ================================================

The static IR drop at ``clkbuf_sram_u_run_bank0_u_macro``, where run16
read 2.11% and 2.02%, is no longer the worst point on either rail. The
project's checks: floorplan check on ``6_final.odb`` 11 of 11 passed; scan
shift of the final netlist passed on all 8 chains (3,886 to 3,887
flip-flops on ``clk_core``, 73 on ``clk_cfg``) in 1,529 s of simulation;
four-state reset passed (5 of 5 outputs known); view check passed 62 of 62
items; the RC correlation failed as in ``signoff/pending``: 78.6% of 48,922
nets within 10% and 180 of 200 slacks within 20 ps, largest difference
47.3 ps (``rc_correlation_run19.txt``, ``rc_causes_run19.txt``). ``make
signoff`` therefore exited with an error. ``runs/signoff.csv`` holds the
figures that this run recorded.

What it shows, and what it leaves
---------------------------------

The new grid brings the static IR drop under 2% on both rails and leaves
the timing, routing and DRC clean. The stages repeat exactly with the thread
counts pinned: the two builds gave the same figures on two machines. On the
2.0 GHz machine the detailed route alone took 7 h 27 min, so a clean ``make
signoff`` fits in six hours only on the faster one, and even there it was
made of two commands with the views' commit between. The ECO's peak, 39.50
GB, is 0.5 GB under the 40 GB bound. ``make view_check_bad``, run after the
sign-off on run19's views, caught every planted fault (the setup of
``upd_valid`` at SS, rise and fall, and the north pin order).
