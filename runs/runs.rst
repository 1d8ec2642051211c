Runs
====

Each row is a run that decided something. Setup figures are at SS (0.63 V,
100 C) with 27 ps uncertainty, 5% derates and 10% on the fakeram views, before
extraction. Hold, overflow and DRC are given once the stage that measures them
has run.

=============  ======================  ========  ========  ========  ========  ======  ==========================
run            stage reached           WNS (ps)  TNS (ns)  hold at   overflow  DRC     area
                                                           FF (ps)
=============  ======================  ========  ========  ========  ========  ======  ==========================
synth-1        synthesis               not       not       n/a       n/a       n/a     92,539 cells, 30,670 um2
                                       timed     timed                                 with macros
place-1        placement, repair       -155.6    -55.55    n/a       n/a       n/a     92,709 cells, 44.82%
                                                                                       utilization
synth-2        synthesis               +56.3     0         n/a       n/a       n/a     92,646 cells, 30,722 um2
                                       without                                         with macros
                                       wires
place-2        placement, repair       -134.2    -2.91     n/a       n/a       n/a     92,128 cells, 45.69%
                                                                                       utilization
synth-3        synthesis               +225.2    0         n/a       n/a       n/a     100,406 cells, 30,910 um2
                                       without                                         with macros
                                       wires
place-3        placement, repair       +23.0     0         n/a       n/a       n/a     99,098 cells, 45.59%
                                                                                       utilization
place-4        placement, repair       +69.8     0         n/a       n/a       n/a     99,226 cells, 45.60%
                                                                                       utilization
place-5        placement, repair       +74.6     0         n/a       n/a       n/a     99,233 cells, 45.60%
                                                                                       utilization
place-6        placement, repair       +73.9     0         n/a       n/a       n/a     98,809 cells, 45.55%
                                                                                       utilization
place-7        placement, repair       +74.7     0         n/a       n/a       n/a     98,805 cells, 45.54%
                                                                                       utilization
place-8        placement, repair       +74.7     0         n/a       n/a       n/a     98,805 cells, 45.54%
                                                                                       utilization
place-9        placement, repair       +74.7     0         n/a       n/a       n/a     99,824 cells, 45.98%
                                                                                       utilization
place-10       placement, repair       +74.7     0         n/a       n/a       n/a     99,784 cells, 45.73%
                                                                                       utilization
place-11       placement, repair       +75.4     0         n/a       n/a       n/a     100,090 cells, 45.77%
                                                                                       utilization
place-12       placement, repair       +74.9     0         n/a       n/a       n/a     104,534 cells, 45.76%
                                                                                       utilization
cts-1          clock tree, stopped     -475.2    n/a       -173.6    n/a       n/a     before repair
               before repair ended
route-1        clock tree, repair      -433.3    -29.76    -156.6    n/a       n/a     112,331 cells, 49.36%
                                                                                       utilization
route-1        global route, without   -433.2    -91.47    -181.4    0         n/a     112,331 cells, 49.36%
               repair                                                                  utilization
route-1        detailed route,         n/a       n/a       n/a       0         n/a     stopped in the first
               stopped at 80% of its                                                   iteration at 39 GB
               first iteration
cts-2          clock tree, stopped     -221.4    n/a       -116.0    n/a       n/a     place-12; 326 ps of skew,
               in hold repair                                                          RSZ-0060
cts-3          tree only, no repair    -2609.5   n/a       -83.0     n/a       n/a     place-12; groups 454 to
                                                                                       609 ps
cts-4          tree, balanced groups,  -255.2    n/a       -119.7    n/a       n/a     groups 603 to 627 ps;
               no repair                                                               11,119 hold endpoints
cts-5          clock tree, repaired    -22.4     -0.06     -34.3     n/a       n/a     122,243 cells, 49.13%
                                                                                       utilization
cts-6          clock gates split, no   -31.0     n/a       not run   n/a       n/a     1,997 hold endpoints
               hold repair                                                             before repair
cts-7          output-data group       +8.8      0         +5.0      n/a       n/a     5,732 hold buffers
               60 ps late, repaired
cts-8          output-data group       +8.8      0         +5.0      n/a       n/a     6,687 hold buffers
               100 ps late, repaired
cts-9          clock tree, repaired,   +38.4     0         -2.0      n/a       n/a     119,702 cells, 49.72%
               margin missed by 1.6                                                    utilization
cts-10         output gates whole,     +14.9     0         +1.2      n/a       n/a     port registers 41 ps
               40 ps lag                                                               after the mean
cts-11         output gates split to   -12.1     n/a       not run   n/a       n/a     stopped after setup
               8, 25 ps lag                                                            repair
route-2        placement (clean        +74.9     0         n/a       n/a       n/a     104,534 cells, 45.76%
               checkout)                                                               utilization
route-2        clock tree, margin      +14.9     0         +1.2      n/a       n/a     123,306 cells, 50.19%
               missed by 25.1                                                          utilization
route-2        global route, repaired  +20.5     0         +1.0      0         n/a     124,596 cells, 50.32%
                                                                                       utilization
cts-12         tw_ready cone on SLVT   +42.7     0         -0.1      n/a       n/a     123,173 cells, 50.18%
                                                                                       utilization
cts-12         global route, repaired  +20.7     0         +2.4      0         n/a     125,041 cells, 50.36%
                                                                                       utilization
route-2        detailed route,         n/a       n/a       n/a       0         36,908  stopped after 3 h;
               second iteration                                                        42.9 GB on 4 threads
route-3        clock tree on the       +34.6     0         +0.4      n/a       n/a     119,847 cells, 49.77%
               frozen RTL, margin                                                      utilization
               missed by 5.4
drt-1          detailed route, first   n/a       n/a       n/a       0         15,383  stopped at 70% of the
               pass, M2 0.6, M3 0.4                                                    pass; 40.6 GB on 8
                                                                                       threads
cts-14         output-data enable at   +47.9     0         +0.4      n/a       n/a     119,895 cells, 49.77%
               the port, repaired                                                      utilization
cts-14         global route, drt-1     +20.8     0         +4.6      0         n/a     120,821 cells, 49.86%
               shares, repaired                                                        utilization
route-4        placement (clean        +75.1     0         n/a       n/a       n/a     104,509 cells, 45.75%
               checkout, frozen RTL)                                                   utilization
route-4        clock tree, repaired    +47.9     0         +0.4      n/a       n/a     119,895 cells, 49.77%
route-4        global route, repaired  +20.8     0         +4.6      0         n/a     120,821 cells, 49.86%
route-4        detailed route, 64      n/a       n/a       n/a       0         1       3 h 14 min on 12
               iterations                                                              threads, 47.7 GB
route-4        fill and extraction,    -9.3      -0.06     -9.5      0         1       120,821 cells, 49.86%
               finish margin missed                                                    utilization
eco-1          timing ECO on route-4,  not       n/a       not       n/a       n/a     repair: +16.7 setup,
               stopped in its route    timed               timed                       +5.0 hold (resizer)
eco-2          ECO stage, stopped by   not       n/a       not       n/a       n/a     repair: +16.7 setup,
               hand before its route   timed               timed                       +5.0 hold, 647 changed
eco-3          ECO with the lag taken  not       n/a       not       n/a       n/a     1.36 million router
               out, stopped in route   timed               timed                       violations at 20% of pass 1
eco-4          ECO, extraction apart,  not       n/a       not       n/a       n/a     router stopped in pass 3
               route stopped           timed               timed                       (DRT-1231), 5,072 left
eco-5          ECO, every wire taken   not       n/a       not       n/a       n/a     stopped with the session
               up, stopped in route    timed               timed                       in pass 3, 3,955 left
eco-6          ECO, routed and         +16.1     0         +0.8      n/a       1       121,528 cells, 49.93%
               extracted (finish)                                                      utilization; 2 h 51 min route
eco-6          sign-off, both modes    +16.1     0         +0.8      n/a       0       SIGNOFF FAIL on two stale
                                                                                       pending rows; port skew
                                                                                       76.5 ps, IR 3.22%
eco-6          drc and clocks again    n/a       n/a       n/a       n/a       0       DRC pass, clocks open
               with corrected rows                                                     under their rows
route-5        placement, frozen       +75.0     0         n/a       n/a       n/a     41.76% utilization
               outline, fitted RC
route-5        clock tree, repaired    +44.5     0         +1.6      n/a       n/a     120,637 cells, 45.47%
                                                                                       utilization
route-5        global route, repaired  +26.8     0         +3.6      0         n/a     121,992 cells, 45.59%
                                                                                       utilization
route-5        draft route, two        n/a       n/a       n/a       0         4,655   99 minutes; RC correlation
               router passes                                                           78.0% of nets, 147 of 200
full5          full route of route-5,  n/a       n/a       n/a       0         36,646  first pass 68 minutes,
               8 threads, stopped in                                           after   40.0 GB peak
               the second pass                                                 pass 0
mem-1          route-5's global        n/a       n/a       n/a       n/a       7,390   18.7 GB with sparse rail
               route, a fifth of the                                           at 20%  vias against 30.3 GB
               first pass
ir-2           IR of route-5's grid    n/a       n/a       n/a       n/a       n/a     VDD 1.90%, VSS 1.72%
run6 (first)   detailed route, RAMs    n/a       n/a       n/a       0         n/a     stopped with DRT-0255 at
               0.54 um apart                                                           the pointer RAM's pins
run6           synthesis, frozen RTL   not       not       n/a       n/a       n/a     108,805 cells,
                                       timed     timed                                 33,047.2 um2
run6           placement               +75.1     0         n/a       n/a       n/a     42.68% utilization
run6           clock tree, repaired    +49.9     0         met       n/a       n/a     123,658 cells, 46.28%
run6           global route, repaired  +20.7     0         +4.5      0         n/a     124,795 cells, 46.38%
run6           detailed route, one     n/a       n/a       n/a       0         0       3 h 1 min, 34.2 GB peak
               full route
run6           extracted, before ECO   -24.3     -0.41     -6.6      n/a       n/a     -46 ps from global route
                                                                                       on the history gates'
                                                                                       enables
ir-3           IR of run6's grid       n/a       n/a       n/a       n/a       n/a     VDD 1.93%, VSS 1.86%
eco-7          ECO on run6, repaired   +13.2     0         +5.0      n/a       2,519   stopped at 30% of the
               and in its route                                                at 30%  router's pass 0, 32 GB
run7           placement               +75.1     0         n/a       n/a       n/a     42.68% utilization
run7           clock tree, repaired    +49.2     0         -2.7      n/a       n/a     123,585 cells, 46.28%
run7           global route, repaired  +27.7     0         +0.9      0         n/a     124,851 cells, 46.39%
run7           detailed route, one     n/a       n/a       n/a       0         0       2 h 36 min, 34.4 GB peak;
               full route                                                              port skew 21.5 ps at SS
run7           extracted, before ECO   -0.0      0         -4.4      n/a       n/a     -27.7 ps from global route
run7 (ECO 1)   ECO route               n/a       n/a       n/a       n/a       n/a     DRT-1231 on an untouched
                                                                                       register, fallback failed
run7 (ECO 2)   ECO route, 16,184 nets  n/a       n/a       n/a       n/a       n/a     DRT-1231 again, second
                                                                                       route running
run8           placement               +75.1     0         n/a       n/a       n/a     42.68% utilization
run8           clock tree, repaired    +48.3     0         +7.6      n/a       n/a     128,562 cells, 46.71%
run8           global route, repaired  +28.0     0         +3.2      0         n/a     128,856 cells, 46.73%
run8           detailed route, one     n/a       n/a       n/a       0         0       2 h 33 min, 35.4 GB peak;
               full route                                                              port skew 15.6 ps at SS,
                                                                                       clock slew 43.1 ps at TT
run8           extracted, before ECO   -2.1      n/a       -7.8      n/a       n/a     -30.1 ps from global route
run9           placement               +75.1     0         n/a       n/a       n/a     42.68% utilization
run9           clock tree, repaired    +48.3     0         +7.6      n/a       n/a     128,562 cells, 46.71%
run9           global route, repaired  +42.4     0         +12.0     0         n/a     131,504 cells, 46.96%
run9           detailed route, one     n/a       n/a       n/a       0         0       2 h 32 min, 36.2 GB peak
               full route
run9           extracted, before ECO   +0.8      n/a       -0.7      n/a       n/a     -41.6 ps from global route;
                                                                                       9 slew violations
run9 (ECO)     ECO route, 46 nets      n/a       n/a       n/a       n/a       n/a     5,433 after pass 0
                                                                                       (40 min); stopped
run9           ECO through the flow    +12.1     0         +5.0      n/a       8       433 nets routed again,
                                                                                       52 min, 38.8 GB
run10          route repair            n/a       n/a       n/a       n/a       0       689 nets routed again,
                                                                                       34 min, 35.1 GB
run10          final, extracted        +12.1     0         +3.9      n/a       0       131,529 cells, 46.97%
run10          sign-off                +12.1     0         +3.9      n/a       0       SIGNOFF PASS, both modes
run11          clean rebuild, through  +12.1     0         +3.9      n/a       0       every stage as in run9 and
               sign-off                                                                run10; SIGNOFF PASS, both
                                                                                       modes; 5 h 13 min of stages
run12          repaired RTL, clock     n/a       n/a       -52.1     n/a       n/a     repair_design crashed
               tree (one session)                          before                      (signal 11), twice
                                                           repair
run12          repaired RTL, global    +31.4     0         +6.7      0         n/a     130,645 cells, 46.91%
               route                                                                   (repairs in their own
                                                                                       session)
run12          repaired RTL, detailed  n/a       n/a       n/a       n/a       0       0 router violations,
               route                                                                   9,356 s, 35.92 GB
run12 (ECO)    first ECO, route        +13.2     0         -6.1      n/a       0       far clock buffer on the
               repair, final                                                           clk_cfg reset synchronizer;
                                                                                       hold missed, not signed off
run12          second ECO (commits     +13.2     0         +5.3      n/a       0       25 instances changed, 55
               d2dcd2c, 0d6c69c),                                                      nets routed again, 1,630 s,
               final                                                                   38.26 GB; 130,653 cells,
                                                                                       46.91%
run12          sign-off (commit        +13.2     0         +5.3      n/a       0       SIGNOFF PASS, both modes;
               f3e4039)                                                                4 h 59 min summed; RC
                                                                                       correlation missed
run14          park of eight,          not       not       n/a       n/a       n/a     15,349.9 um2 synthesized
               synthesis               timed     timed                                 (+206.0); stopped in the
                                                                                       clock tree
run15          park of four,           +74.9     0         n/a       n/a       n/a     42.81%
               placement
run15          park of four, clock     +41.6     0         -0.7      n/a       n/a     46.95%
               tree
run15          park of four, global    +36.1     0         +11.2     0         n/a     132,958 cells, 47.17%,
               route                                                                   over 47%; stopped in the
                                                                                       detailed route
run16          parked blocks only for  +74.7     0         n/a       n/a       n/a     42.75% (42.48% at global
               refills, placement                                                      placement)
run16          clock tree              +48.5     0         +7.9      n/a       n/a     46.79%
run16          global route, hold      +45.2     0         +7.4      0         n/a     129,346 cells, 46.81%
               room 8 ps
run16          detailed route          n/a       n/a       n/a       n/a       0       0 router violations,
                                                                                       11,649 s, 35.53 GB
run16          ECO, route repair,      +19.9     0         +4.7      n/a       0       17 instances changed, 33
               final                                                                   nets routed again, 2,856 s,
                                                                                       38.35 GB; 129,362 cells,
                                                                                       46.81%
run17          clean rebuild, global   +45.2     0         +7.4      0         n/a     every figure as run16's;
               route                                                                   4,020 s to global route
run17          detailed route          n/a       n/a       n/a       n/a       n/a     39,169 and 4,906
                                                                                       violations after the first
                                                                                       two iterations, as run16;
                                                                                       stopped in the third
ir-4           IR probe of the grid    n/a       n/a       n/a       n/a       n/a     end straps and M8 at 10.8
               on run16's clock tree                                                   um: 9.7 mV from 23.1 at the
                                                                                       first run bank's SRAM
                                                                                       clock buffer (relative)
run18          end straps, global      +46.5     0         +8.0      0         n/a     129,296 cells, 46.81%;
               route                                                                   placement and clock tree
                                                                                       as run16's
run19          end straps and M8 at    +46.5     0         +8.0      0         n/a     every figure as run18's
               10.8 um, global route
run19          detailed route (first   n/a       n/a       n/a       n/a       0       26,848 s; stopped in the
               build)                                                                  ECO by the session's end
run19          rebuilt from an empty   +13.2     0         +5.2      0         0       every figure to the
               build folder, final                                                     detailed route as the
                                                                                       first build's; detailed
                                                                                       route 9,353 s, ECO
                                                                                       39.50 GB; 129,317 cells,
                                                                                       46.81%
=============  ======================  ========  ========  ========  ========  ======  ==========================

Records: ``sizing.rst`` (synth-1), ``place_1.rst`` (place-1), ``place_2.rst``
(synth-2 and place-2), ``place_3.rst`` (synth-3 and place-3), ``place_4.rst``,
``place_5.rst``, ``place_6.rst``, ``place_7.rst`` (place-7 and the rebuild
place-8), ``place_9.rst`` (place-9 to place-11), ``place_12.rst`` (place-12),
``cts_1.rst`` (cts-1), ``route_1.rst`` (route-1), ``cts_2.rst`` (cts-2),
``cts_3.rst`` (cts-3 to cts-11), ``route_2.rst`` (route-2, the clean
``make signoff``), ``cts_12.rst`` (cts-12 and route-3), ``drt_1.rst`` (drt-1),
``cts_14.rst`` (cts-14) and ``route_4.rst`` (route-4, the clean ``make signoff``
of the frozen RTL, and the trial eco-1 on its routed database) and
``eco_2.rst`` (eco-2 to eco-6, the ECO stage on route-4's routed database)
and ``ir_1.rst`` (the static drop of route-4's grid), ``ir_2.rst``
(ir-2), ``mem_1.rst`` (full5 and mem-1), ``rc_2.rst`` (rc-2, the causes of
route-5's RC misses), ``route_6.rst`` (run6), ``grt_loss_1.rst`` (run6's
loss to extraction, and eco-7), ``ir_3.rst`` (ir-3), ``route_7.rst`` (run7), ``route_8.rst`` (run8), ``route_9.rst`` (run9), ``route_10.rst``
(run10, run9's routed block through the route repair and sign-off) and
``route_11.rst`` (run11, the clean rebuild of release 1.0) and
``route_12.rst`` (run12, the repaired RTL), ``park_15.rst`` (run14 to
run16 up to global route, the allocator's park) and ``route_16.rst`` (run16
from the detailed route to sign-off) and ``route_17.rst`` (run17, the clean
rebuild cut off in the detailed route) and ``ir_4.rst`` (ir-4, run18 and run19, the
grid's rail end straps and M8 pitch) and ``route_19.rst`` (run19 from
an empty build folder to sign-off). Runs
cts-1 and route-1 used the placed database of place-2, cts-3 to cts-11 that
of place-12, cts-12 that of route-2, drt-1 the global-route checkpoint of
cts-12, and cts-14 the placed database of route-3. Runs cts-3, cts-4, cts-6, cts-7, cts-8, cts-10 and cts-11 were
sessions of the stage script that wrote no checkpoint into the flow, and
drt-1 a trial session that wrote none either.
