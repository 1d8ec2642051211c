ir-4: rail end straps and a denser M8
=====================================

A clean ``make signoff`` of commit 719b7c5, whose stage inputs are those of
run16, failed the static IR drop on both rails:

::

   rebuild_engine:ir:drop/VDD: 2.1137 % (at most 2), 14.8 mV at clkbuf_sram_u_run_bank0_u_macro (232.74, 86.13)
   rebuild_engine:ir:drop/VSS: 2.0236 % (at most 2), 14.2 mV at clkbuf_sram_u_run_bank0_u_macro (232.74, 85.86)

The same buffer was the worst VDD cell of run6 (13.5 mV, ``ir_3.rst``) and
of run12 (13.2 mV). It drives the clock pin of the first run bank, whose pins
face the 12 um channel east of it, and it stands in that channel's first row
beside the macro's top corner, among the bank's port registers and the
slot expander's history registers.

Cause
-----

The rows in a channel stop one keep-out (1 um) short of the macros on either
side, so their rails run from x = 231.822 to 241.758 um. The M5 straps stand
5.4 um apart, and in this channel the straps of each net at 231.6 and
242.4 um fall just outside the rails. Each of the 157 VDD and 158 VSS rails
beside the bank therefore had one via up, at 237.0 um, 5.2 um from the
rail's west end where the buffer stands. Rails away from the macros have a
via every 5.4 um, so none of their points lies more than 2.7 um from one. The flow's rail check passed these rails
because it allows one missing via (10.4 um against 11 um, an end counted
twice). The distance from each rail end beside a macro to its nearest via,
worst over the rails of each group, read from ``2_pdn.odb`` of the run16 grid
and of run18:

============================  =====================  =====================
rails east of                 west ends, VDD / VSS   east ends, VDD / VSS
                              run16, run18 (um)      run16, run18 (um)
============================  =====================  =====================
link and pointer RAMs         4.33 / 4.13,           0.21 / 0.40, same
                              0.60 / 0.82
first bitmap bank             2.27 / 2.08, same      2.26 / 2.45, same
second bitmap bank            0.22 / 0.06, same      4.31 / 4.51,
                                                     0.60 / 0.82
third bitmap bank             3.57 / 3.38,           0.97 / 1.16, same
                              0.60 / 0.82
fourth bitmap bank            1.52 / 1.33, same      3.02 / 3.21,
                                                     0.60 / 0.82
first run bank                5.19 / 5.00,           4.75 / 4.94,
                              0.60 / 0.82            0.60 / 0.82
second run bank               3.46 / 3.27,           1.07 / 1.27, same
                              0.60 / 0.82
third run bank                1.73 / 1.54, same      2.80 / 2.99,
                                                     0.60 / 0.82
fourth run bank               0.06 / 5.21,           core edge
                              0.06 / 0.60
============================  =====================  =====================

The rails' east ends at the core edge lie 4.91 and 5.10 um from a via on
both grids. They are left as they are, since the M6 straps end at the last
M5 strap there, and in the probe below no cell east of x = 405 um drops
more than 6.3 mV, under a quarter of the worst drop.

Fix
---

The pdn stage now adds an M5 strap pair 0.6 um inside each group of rail
ends beside a macro that lie more than 2.75 um (half the strap pitch) from a
via, with a via stack on each of those rails and a via up to each M6 strap of
its net that the strap crosses (``add_end_straps`` in
``flow/rail_vias.tcl``). On the present floorplan it adds 17 straps, each
over 157 to 159 rails and with 16 vias to M6. The stage then fails if any
end beside a macro is farther than 2.75 um from a via, and
``check_floorplan`` judges the same as ``rail_ends``. The straps nearest a
pin edge stand 1.65 um from the macro, farther than the regular strap that
already stands 1.26 um from the pins of the second bitmap bank.

On run18's placed database, ``make test_checks CASES="bare_rail_end
cut_rail"`` passed all three of its cases:

::

   test_checks: PASS clean: check_floorplan: 11 passed, 0 failed
   test_checks: PASS cut_rail: FAIL rail_vias: longest rail stretch without a via up 54.0 um (VDD rail at y 100.170 um, x 4.320 to 414.720 um) of 3281 rails, limit 11.0 um
   test_checks: PASS bare_rail_end: FAIL rail_ends: farthest rail end beside a macro 5.19 um from a via up (VDD rail at y 86.130 um, west end at x 231.822 um) of 5357 ends, limit 2.75 um

M8 straps every 10.8 um
-----------------------

The end straps shorten the path from a rail to the grid, but the drop above
M5 is shared by the whole block. M8 stood at 21.6 um, half as dense as the
M7 straps below it, so each bump column's current reached the M7 straps
between the columns over few M8 crossings. M8 now stands every 10.8 um, at
the M7 pitch (``core_straps`` in ``flow/block.tcl``). M8 carries no signals,
so the routing layers keep their tracks. M9, the block's supply pins, and
the bump feed points that ``make bumps`` writes are unchanged. M9 every
10.8 um was tried in the probe too and gained little (below).

Probe
-----

Sign-off's IR check needs a routed database, so the grids were judged before
routing with OpenROAD's own grid analysis on the clock-tree database of the
run16 layout (``4_cts.odb`` of commit 719b7c5, rebuilt from an empty build
folder). The grid was drawn again on that placed database with the pdn
stage's commands, once for each variant. The probe fed each rail at
sign-off's bump points (``signoff/rebuild_engine.power.toml``), set the
SRAMs to the assumed 2.5, 1.5 and 0.8 mW, and took the SS views with default
switching activity, so it draws 241 mW where sign-off's workload run draws
about 104 mW, and its figures are relative only:

::

   source flow/setup.tcl; read_db 4_cts.odb; apply_settings
   read_constraints constraints/func.sdc; estimate_parasitics -placement
   set_pdnsim_inst_power -inst MACRO -power 2.5e-3 -corner SS   (for each SRAM)
   set_pdnsim_net_voltage -net VDD -voltage 0.7 -corner SS
   analyze_power_grid -net VDD -corner SS -vsrc VDD.loc -voltage_file VDD.csv

Worst cell drop in mV, VDD / VSS, among the cells beside each macro (below
y = 86.7 um, in the channel east of it):

=====================  ============  ============  ============
rails east of          run16 grid    end straps    end straps,
                                                   M8 at 10.8
=====================  ============  ============  ============
link and pointer RAMs  13.0 / 17.1   10.5 / 13.1   7.3 / 7.0
second bitmap bank     18.7 / 18.8   15.0 / 16.0   11.1 / 8.8
fourth bitmap bank     15.6 / 19.5   14.7 / 17.2   10.6 / 9.4
first run bank         23.1 / 25.6   15.1 / 17.9   10.1 / 9.6
second run bank        17.4 / 22.0   14.5 / 19.2   9.6 / 10.8
third run bank         15.5 / 17.6   15.2 / 17.2   10.6 / 9.4
fourth run bank        11.1 / 19.2   11.1 / 13.8   7.8 / 7.5
whole block            27.9 / 33.6   27.9 / 33.6   22.4 / 24.0
=====================  ============  ============  ============

``clkbuf_sram_u_run_bank0_u_macro`` itself reads 23.1 / 25.6, 15.0 / 17.9
and 9.7 / 9.6 mV. The worst cell of the whole block in the probe lies in the
logic at about (283, 149) um, where the default activity puts far more power
than the workload does; sign-off put its worst cell in the channel on both
rails. With the end straps and M9 (not M8) at 10.8 um, the whole block read
26.1 / 30.2 mV. A probe of the unchanged grid drawn again by the same
commands matched the end-strap figures exactly.

Runs
----

Run18 is the flow of commit 167ffe2 (end straps only) from an empty build
folder, synthesis taken from the rebuild of commit 719b7c5, with 8 threads.
Its placement and clock tree equal run16's (setup +74.7 ps, then +48.5 ps
and hold +7.9 ps at FF, 46.79%), since no stage before routing reads M5. At
global route it reads setup +46.5 ps at SS (run16 +45.2), hold +8.0 ps at
FF (+7.4), no overflow, 129,296 cells (129,346) and 46.81%. It was not
routed further. Run19 is the flow of commit 617346e (both changes) from the
floorplan on, with 12 threads up to global route. Its placement, clock tree
and global route read exactly as run18's: setup +74.7, +48.5 and +46.5 ps,
hold +8.0 ps at FF at global route, no overflow, 129,296 cells and 46.81%.
The global route's resources are the same on every layer, since M8 carries
no signals. ``flow/bumps.tcl`` on run19's ``2_pdn.odb`` writes the committed
feed points unchanged. Run19's detailed route is recorded in
``route_19.rst``.

Not checked
-----------

No layout with the new grid has been routed, so sign-off has not measured
its drop, and its routing, DRC and timing after the global route are not
known yet.
