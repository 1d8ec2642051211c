Run19: the new grid's detailed route
====================================

Run19 is the layout of the frozen RTL (commit e539115) with the power grid
of commit 617346e: M5 straps at the rail ends beside the macros and M8
straps every 10.8 um (``ir_4.rst``). Its stages up to global route were
built from the floorplan on with 12 threads, and read exactly as run18's
(``ir_4.rst``). The clone was then brought to commit 5bead83, which changes
only documents and records, so every stage stamp stood, and ``make views
NUM_CORES=12 ROUTE_CORES=14 JOBS=14`` started the detailed route from
run19's ``5_grt.odb`` with 14 threads and nothing else running on the
machine (15 cores of an Intel Xeon at 2.0 GHz, 47 GB). The run goes on
through the ECO, the route repair, the final stage and the views.

Detailed route
--------------

Figures from the router's log (``Number of violations``, and its
``elapsed time`` and ``peak`` after each iteration):

==========================  ============  ============  ====================
step                        run19 (min)   violations    run16 violations
==========================  ============  ============  ====================
pin access, track           12            n/a           n/a
assignment, set-up
first iteration             97            39,219        39,169
second iteration            160           5,370         4,906
third iteration             over 58       4,217 at 60%  3,441
==========================  ============  ============  ====================

The third iteration had reached 60% of its work after 58 minutes, 5 h 38
min after the detailed route started, when this record was written; the
run goes on. The peak memory was 35.2 GB after the second iteration (run16's whole
detailed route 35.53 GB). Run17, the same stage inputs as run16 on this
kind of machine, took 84 and 144 minutes for its first two iterations.

The second iteration's violations, by layer:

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

M6 has 5 more (1 EOL, 1 metal spacing, 3 eolKeepOut). After the second
iteration the wire was 1,122,791 um long, with 1,384,666 vias.

What it shows, and what it leaves
---------------------------------

The first iteration starts from the same number of violations as run16's,
within 0.2%, so the new straps and their via stacks in the channels do not
crowd the router's first pass. The second iteration left 464 more
violations than run16's (9.5%); where they lie, and whether the new
straps beside the macros' pin edges cause them, is not known until the
router writes its violation report at the end of the stage.

Sign-off of the new grid has not run: its IR drop, routing, DRC and timing
after the global route are still not measured.
