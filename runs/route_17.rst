Run17: a clean make signoff of the frozen RTL on a new machine, cut off in the detailed route
=============================================================================================

Run17 is ``make signoff NUM_CORES=8 ROUTE_CORES=14 JOBS=14
SIGNOFF_ARGS=--record SIM_TIMEOUT=3600`` in a fresh clone of main at
commit 0465678, on an empty build folder, on a machine that had none of
run16's build. Its stage inputs are those of run16 (commit a6ed1ac, the RTL
frozen at commit e539115). The machine has 15 cores of an Intel Xeon at
2.0 GHz and 47 GB. It was meant to give run16's sign-off verdict from a
single uninterrupted run, and it ended in the detailed route's third
iteration when the session stopped, so it gives no sign-off verdict.

Stages
------

Every figure that the stages print matched run16's, so the flow repeats
exactly with the thread counts pinned. The stages were slower on this
machine, and a CI check of commit 9c06087 ran beside synthesis to
placement on five cores for 29 minutes.

=============  ==================  ==================  ============================================
stage          run17 wall (s)      run16 wall (s)      result (the same in both runs)
=============  ==================  ==================  ============================================
tech           13                  9
synth          136                 112
floorplan      40                  20
pdn            73                  52
global_place   654                 416
place          458                 385                 setup +74.7 ps (margin 70), 42.75%
picture        10                  6
cts            697                 544
cts_repair     918                 752                 setup +48.5 ps (margin 40), hold +7.9 ps
                                                       at FF, 46.79%, SLVT 2.2%
global_route   1,021               662                 setup +45.2 ps (margin 20), hold +7.4 ps
                                                       at FF, overflow 0, 46.81%, 129,346 cells
detail_route   over 15,900,        11,649              39,169 violations after the first
               stopped                                 iteration and 4,906 after the second,
                                                       in both runs
=============  ==================  ==================  ============================================

Up to global route the stages took 4,020 s against run16's 2,958 s. Global
route, which ran alone, took 1.54 times as long. The detailed route's first
iteration took 84 minutes and its second 144 minutes, and the third had
begun when the run was stopped, 4 h 25 min after the detailed route started
(run16's whole detailed route took 3 h 14 min).

The first iteration's violations, from the router's log (``Number of
violations = 39169``), lie mostly on M2:

==============  ======  ======  ======  ======  ======
type            M2      M3      M4      M5      other
==============  ======  ======  ======  ======  ======
eolKeepOut      9,264   1,090   1,560   321     77
Recheck         6,572   4,384   1,551   367     67
Short           1,831   818     860     774     432
Metal Spacing   679     2,569   1,241   851     318
EOL             1,221   288     329     58      17
CutSpcTbl       0       0       0       0       1,630
==============  ======  ======  ======  ======  ======

What it shows, and what it leaves
---------------------------------

Run16's layout can be rebuilt from the committed files, and its stage
figures are not an accident of one machine or one session. Run16's sign-off
run is still unfinished. Its routing and IR checks had not ended, and
run17 did not reach them.

On this machine, a clean ``make signoff`` does not fit in six hours. The
stages up to global route took 67 minutes and the detailed route more than
4 h 25 min. With the stages after it at the same pace as the earlier ones
(1.4 times run16's 68 minutes, an estimate), the stages alone would take
about seven and a half hours before the sign-off run.
