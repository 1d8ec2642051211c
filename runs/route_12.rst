Run12: the repaired RTL, up to the detailed route
=================================================

Run12 is ``make signoff NUM_CORES=8 ROUTE_CORES=14 JOBS=14
SIGNOFF_ARGS=--record`` in a fresh clone of main at commit 76883e2, the RTL
frozen with the four repairs, on an empty build folder. This record gives
what the run had reached when it was written: every stage up to global
route, and the detailed route. It has no routed, extracted or
signed-off figure yet.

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
=============  ========  =========  =============================================

The two crashed clock-tree sessions took 505 and 590 s more. A CI check and
other simulations ran beside the stages up to the clock tree, so these times
are not the flow's own.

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
4,919, 3,525, 97, 16, 16, 0 in 10,479 s at 35.44 GB). The ECO's extraction
session followed (70 s), and the ECO was running when this record was
written.

Not yet run
-----------

The ECO, the route repair, the final stage,
the views, the sign-off run and the project's checks of ``make signoff``.
The views that this run builds will differ from the committed ones, which
are run11's, so sign-off's rebuilt check can pass only once the new views
are committed.
