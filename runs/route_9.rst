Run9: make signoff of the frozen RTL with hold room made at global route
=========================================================================

Run9 is ``make signoff NUM_CORES=8 ROUTE_CORES=14 JOBS=12
SIGNOFF_ARGS=--record`` of commit a0b3f32 in a clone of main whose build
folder started empty. It was stopped once during the clock tree and started
again with the same command on the same commit; each stage reruns when the
content of its inputs changes, so it went on from the clock tree. Synthesis,
the floorplan, the grid, global placement, placement and the clock tree gave
the same figures as run8's (the MD5 sums of the databases were not compared).

Changes against run8
--------------------

- Global route repairs setup to 45 ps (run8: 20 ps), slew with a 15% margin,
  hold to 5 ps, and then makes 12 ps of hold room in up to two rounds
  (``hold_room`` in ``flow/repair.tcl``): the inputs under the room are picked
  with global-route parasitics and their buffers placed with placement
  parasitics, each round routed incrementally once.
- The ECO leaves a block that meets 0 ps of setup and hold at SS and FF with
  no slew or capacitance violation as routed.

Stages
------

=============  ========  ===========  ==========================================
stage          wall (s)  peak (GB)    result
=============  ========  ===========  ==========================================
tech           9         0.01
synth          77        0.79         108,805 cells
floorplan      16        1.07
pdn            45        1.55
global_place   319       1.93
place          226       2.46         setup +75.1 ps (70), 42.68%
cts            832       3.28         setup +48.3 ps (40), hold FF +7.6 ps,
                                      128,562 cells, 46.71%
global_route   653       5.04         setup +42.4 ps (20), hold FF +12.0 ps,
                                      SS +12.1 ps, overflow 0, 131,504 cells,
                                      46.96%
detail_route   9,419     36.16        0 router and 0 antenna violations
eco_extract    69        1.26         setup +0.8 ps at SS, hold -0.7 ps at FF,
                                      9 slew violations
=============  ========  ===========  ==========================================

The peak memory of a stage is the maximum resident size that the flow's
wrapper records for the stage's process. Global route repaired setup from
+28.0 ps to +45.0 ps with 36 threshold swaps on 13 endpoints and hold with 289
buffers for 232 endpoints under 5 ps (worst -23.1 ps at FF before repair);
the hold room then put buffers in front of 2,604 and 27 inputs in its two
rounds. Its figures equal those of the same script run alone on run8's tree.

The one full detailed route took 2 h 32 min on fourteen threads (run8: 2 h 33
min), in passes of 39,524, 4,919, 3,525, 97, 16, 16 and 0 violations, with a
peak of 36.2 GB in the stage (35.3 GB by the router's own count).

Loss from global route to extraction
------------------------------------

=============  ===============  ===============  ===============
figure         global route     extracted        loss
=============  ===============  ===============  ===============
setup at SS    +42.4 ps         +0.8 ps          41.6 ps
hold at FF     +12.0 ps         -0.7 ps          12.7 ps
=============  ===============  ===============  ===============

Run8 lost 30.1 ps of setup and about 11 ps of hold on the same tree. The
worst extracted setup endpoints are again the chunk reader's
``aligned_entries`` registers (``aligned_entries[121]``, run8
``aligned_entries[117]``), and the worst hold endpoint is
``u_command_intake.port_chunk[5]`` D. The setup target of 45 ps at global
route did not carry over: the loss grew by 11.5 ps against run8, and the
12 ps of hold room left 0.7 ps short at one endpoint. The loss has not been
broken down by net.

ECO
---

The extracted block missed hold by 0.7 ps at FF and had 9 slew violations
at SS (up to 382.9 ps against 320), so the ECO repaired with its margins
(setup 10 ps, hold 5 ps, slew 5%): the slew repair resized one cell and added
5 buffers on 6 nets, the setup repair swapped the threshold flavor of 11
cells (+0.8 to +12.2 ps at SS), and the hold repair added 18 buffers for 20
endpoints under 5 ps (to +5.0 ps at FF, +16.0 ps at SS). It changed 35
instances (run8: 216), touched 69 nets and took up the wires of 46 before
its route.

Its route's pass 0 covered the whole die in 39 min 50 s at up to 38.2 GB
and ended with 5,433 violations: 1,782 metal spacing on M1 and 3,238 on M2,
and 451 of other kinds. Run8's ECO, which took up 224 nets, ended its pass 0
with 6,023, of which 1,787 metal spacing on M1 and 3,248 on M2. The two
counts on M1 and M2 are nearly equal although the repairs differ five-fold
in the nets they took up, so most of the router's work in the ECO does not come from the nets that it
took up but from the kept wiring as the router reads it back; in run8 they
stood at about the same number after pass 1. Their cause is not found. The
ECO was stopped at the start of pass 1, about an hour into the stage, since with run8's course (35-minute passes, then DRT-1231) the ECO,
the final stage and the sign-off run could not end in the time at hand, so
run9 has no ECO database, final stage or sign-off; ``5_route.odb`` and the
ECO's ``5_eco_placed.odb`` are kept in its build folder.

``drt::check_drc_cmd`` over the whole die of ``5_route.odb`` (188 s, 32.8 GB,
14 threads) reported 1,787 markers, mostly end-of-line keep-out on M2 and M3
and single-net spacing on M2, each a few nanometres wide. Sign-off's routing
check leaves out the false markers that this bare command reports at its
tiles' edges, and it passed run7's routed block before its ECO, so this
count says nothing on its own; ``check_antennas`` between the route and
``write_db`` left every wire's encoding as it was (132,000 wires, the same
total encoded length before and after).

The ECO route's cause
---------------------

The ECO's route was run again outside the flow on its own
``5_eco_placed.odb`` (69 signal nets without wires), for two passes, with the
router's report written after them. Its passes gave 5,433 and 5,029
violations in 41 and 38 minutes. Of the 5,029 markers after pass 1, 5,016
are metal spacing on M1 (1,782) and M2 (3,234) with a clock net as one
source: 4,418 against VDD or VSS and 598 against a cell's pin. Only 13 lie on
the nets that the ECO took up. The clock tree gives its nets non-default
rules of wider spacing (1,960 nets with such a rule and kept wires here).
The full route ended with none of these markers; read back from the
database, the router checks the kept clock wires' pin connections against
the wider spacing, does not rip the kept wires up, and so finds the same
markers on every pass over the whole die.

With the rule taken off those 1,960 nets (sign-off's routing check, which
applies the technology's rules, passed run7's routed block before its ECO),
the same route of the
same database ran pass 0 in 8 min 29 s with 358 violations and pass 1 in
about 8 minutes with 8 violations (peak 33.9 GB). The router then stopped
at the start of pass 2 with DRT-1231 on ``u_table_writer.swap_row[55]`` SE,
the scan-enable pin of a register that the repair had left alone, as in
run7 and run8; the stage's fallback takes up the wires near such a pin and
routes again. The ECO stage now takes the
non-default rule off the nets whose wires it keeps for its route, keeps it
on the nets that it routes again, and puts every rule back after the route.

What the extraction missed
--------------------------

Timing of ``5_route.odb`` with its extraction, against ``5_grt.odb`` with
global-route parasitics, on the same pins, each read in a session of its own
after the run (a fresh session on ``5_grt.odb`` read the worst hold slack at
FF as 10.9 ps, against the stage's own 12.0 ps, and setup as +42.4 ps):

- Hold: 8 register inputs lie under 3 ps at FF, each of which had 13.7 to
  21.1 ps at global route and lost 13.9 to 18.8 ps: six D inputs
  (``u_command_intake.port_chunk`` bits 3, 5 and 6,
  ``u_table_writer.swap_row`` bits 4, 5 and 8) and two scan inputs
  (``inflight_order[2]``, ``u_slot_expander.g_history[13].entries[73]``).
  The worst, ``port_chunk[5]`` (13.7 ps to -0.7 ps), runs from the input
  port ``upd_data[57]`` through its input buffer, which drives 20.8 fF of
  wire, and one AO21 to the register; the paths of the other seven were not
  read. The 12 ps of hold room at global route stood below the loss of each
  of these endpoints.
- Slew: three of the nine pins (``_119719_/Y``, an INVx1 driving 77 um of
  wire to two placement buffers, ``place14858/A`` and ``place14859/A``)
  already stood over the limit at the end of global route (346.3 to 364.4 ps
  with global-route parasitics): the slew repair runs before the hold room,
  and nothing repairs slew after it. The other six are SE pins of six
  clock-gate copies in ``u_table_writer.g_lane[1]`` on one leaf of the
  ``scan_en`` tree (``scan_en_1_920``, 28 loads), estimated at 229.6 to
  235.4 ps and extracted at 329.9 to 338.3 ps, 1.44 times the estimate; the
  15% slew margin does not cover that.

Trial of a repair without new metal
-----------------------------------

The kit's three threshold flavors of a cell differ only in their implant
layers (their pins and obstructions on the metal layers are the same in the
LEF views), so a threshold swap needs no new wire. A trial outside the flow
on run8's routed block and its extraction asked whether the ECO could repair
by swaps alone. It could not for hold: run8's worst hold path
(``pointer_read_data[19]`` to ``u_table_writer.swap_row[19]``, -7.8 ps at
FF) runs through two logic cells that are already of the regular (slowest)
threshold flavor and three hold buffers of that flavor, and a swap pass over
the 52 inputs under 2 ps found no cell to slow. ``repair_timing -sequence
vt_swap`` crashed in ``RepairSetup::repairEndpoint``, and timing objects from
``find_timing_paths`` went stale after ``replace_cell`` and crashed when read.
The trial's script is not in the repository.

Trial at global route after run9
--------------------------------

A trial of a changed global-route script (not in the repository) on run9's
``4_cts.odb``, on eight threads, in 771 s at 5.1 GB:

- Slew repaired once more after the hold room, under global-route
  parasitics: the three slew violations left at the end of run9's global
  route (the INVx1 ``_119719_`` and its two placement buffers) were repaired,
  and none remained, for 4 more cells and the same utilization (46.96%),
  setup (+42.4 ps) and hold (+12.0 ps at FF).
- ``scan_en`` leaves: of 29,906 load pins on the ``scan_en`` tree, 24 were
  estimated over 222 ps (320 ps divided by the 1.44 that run9's extraction
  read on ``scan_en_1_920``), the worst 252.8 ps on ``scan_en_1_1095`` in the
  chunk reader. Run9's extraction put none of that net's pins over the limit,
  so the ratio differs from leaf to leaf.
- Hold room for the inputs fed from input ports: the trial traced register
  inputs within eight cells of an input port through the database, and its
  names did not match the timing names of the inputs under 20 ps (it found
  one), so the trial says nothing on that room. The eight inputs that ended
  under 3 ps in run9's extraction have 268 to 653 ps of setup slack at SS
  with global-route parasitics, so the hold room's setup limit (60 ps) does
  not bar them.

That repair was in main's global-route script for one commit and was taken
out again once the ECO route's cause below was found, so that run9's route,
made without it, stands for the ECO; the ECO buffers those pins. Run alone
on run9's ``4_cts.odb`` on eight threads, beside another session, the
script with that repair gave 0 slew and 0 capacitance violations, setup
+42.4 ps, hold +12.0 ps at FF, 131,507 cells and 46.96% in 823 s at 5.1 GB.

Run9's ECO through the flow
---------------------------

After that change (commit 076f9da, whose stage inputs up to the route equal
a0b3f32's, so that run9's stages up to its route were kept), ``make signoff``
was started again in run9's clone. The ECO's repair was the same (35
instances, 46 nets taken up), the rule came off 1,960 kept nets, and its
route ran pass 0 with 358 violations and pass 1 with 8, then stopped with
DRT-1231 on ``u_table_writer.swap_row[55]`` SE; the fallback took up the
wires of 364 nets near that pin and began the route again. That second
route ran pass 0 with 780 violations and then held 8 through its remaining
passes, and ended without another stop, so the stage wrote ``5_eco.odb``
with 8 router violations (433 nets routed again in two router runs; the
stage took 3,136 s at a 38.8 GB peak). Five are metal spacing on M3 between
net ``_009524_`` and a VSS strap at x = 31.67 um, and three lie on the
``scan_en`` leaves ``scan_en_1_919`` (a V3 cut spacing) and
``scan_en_1_920`` (two rechecks on M2 and M3) near the stop pin.
``_009524_`` is one of the 69 nets that the repair left without wires, and
the same five markers stood after pass 1 of the trial route with the
clock-tree rules in place; the markers were not read further. Extracted after the ECO: setup +12.1 ps at SS, hold
+5.0 ps at FF and +15.9 ps at SS, 131,527 cells, 46.97%. The final stage
(346 s, 8.9 GB) met its 0 ps margin with +12.1 ps and the same hold. The
sign-off run (``signoff run --record`` from ``make signoff``) started on this
final block and was stopped by the end of the session before its verdict;
the checks that had ended by then passed: lock 2 of 2, size 2 of 2,
structure 7 of 7, design 14 of 14, coverage 3 of 3, equiv 6 of 6 (compared
with scan_en = 0), bench 16 of 16, crossings 7 of 7, power 4 of 4 and lvs 7
of 7 (frozen, rebuilt and antenna N/A). Timing, clocks, routing, DRC, IR
and the rest had not ended. Sign-off's routing check is expected to fail on
the 8 router violations.

Sign-off checks on the final block before the route repair
-----------------------------------------------------------

``signoff run --only timing,layout,drc`` with its own output folder, on run9's
``6_final.odb`` and GDS of the ECO above (8 router violations), six cores,
beside the trial below: placement 4 of 4, power 4 of 4, DRC 3 of 3 (the
deck ran on 177 of the die's 882 windows; 108,120 markers in the 18 rules
that stock blocks break too are not judged), grid 7 of 7, parasitics 3 of 3,
corners 11 of 11 and slack 36 of 36 passed; antenna N/A. The routing, IR,
clock and electrical checks of that run had not ended when the block was
replaced by the route repair's, and their results are not used.

Route repair
------------

The ECO's router held its 8 violations through its last passes, although
``_009524_``, named by five of them, was one of the nets that it routed. A stage of its own,
``route_repair`` (``flow/route_repair.tcl``, commit c656fac), now reads the
ECO's database and router report, takes up the wires of the nets that each
violation names, of the nets with a pin on a cell within 2 um of it and of
the nets whose wires pass within 0.5 um of it, and routes them again with
every other wire kept (the clock tree's rules off the kept nets, as in the
ECO). Trial, the script of c656fac on run9's ``5_eco.odb`` in a folder of its
own, 14 threads, beside the sign-off run above:

- A first version that also counted the macros' pins in the cell search
  took up 1,337 nets, because the first five violations lie beside the
  pointer RAM; it was stopped, and macros are left out.
- With macros left out: 685 nets taken up (about 80 pass within 0.5 um of
  each violation); router passes 1,264, 36, 43 and 0 violations; 0 router
  and 0 antenna violations left after one try; 1,743 s at a 35.4 GB peak.
- On a copy of the ECO's report with one line that is not a violation
  record, the stage stopped with ``FLOW FAIL: ... unparsed line``.

Run9 then went on through the flow from the ECO's database with the new
stage (``make signoff``, same command, clone pulled to c656fac; the stages up
to the ECO were kept, since their inputs' content is unchanged).

For the next run
----------------

From these figures, and not yet tried through a route: slew repaired once
more at the end of global route, after the hold room; the ``scan_en``
leaves sized for the extracted slew; more hold room for the inputs whose
hold paths are dominated by one long wire, as on the input ports and some
scan hops; and the ECO's route with the kept clock wires checked by the technology's
rules, through the flow.
Utilization leaves 0.04 points for any added cell.
