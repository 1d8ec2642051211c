Run16: the RTL with the allocator's park, from an empty build folder to sign-off
==============================================================================

Run16 is ``make views NUM_CORES=8 ROUTE_CORES=14 JOBS=14`` in a fresh clone
of main at commit a6ed1ac, the RTL frozen at commit e539115 with the
allocator's park of freed blocks, on an empty build folder, followed by
``make signoff`` of the same settings with ``SIGNOFF_ARGS=--record``. It was
made in two sessions of the machine. The first built every stage up to global
route and stopped in the third iteration of the detailed route, when the
session ended. The second pulled the later commits of main into the clone
(testbench, checks, documents and the sign-off configuration, none of them a
stage input, so every stamp up to global route stood), ran the detailed route
again from ``5_grt.odb`` and went on through the views. With run16's views
committed (commit 0c254d6), ``make signoff`` found every stage's stamp
unchanged and ran the sign-off run and the project's checks.

Stages
------

=============  ========  =========  =============================================
stage          wall (s)  peak (GB)  result
=============  ========  =========  =============================================
tech           9         0.01
synth          112       0.80       109,545 cells, 33,112.0 um2
floorplan      20        1.07
pdn            52        1.55
global_place   416       1.86       42.48% utilization (CI bound 41.67 +- 1)
place          385       2.55       setup +74.7 ps (margin 70), 42.75%
picture        6         0.26
cts            544       2.61       tree, clock-gate copies, SRAM clock pins
                                    on the register tree
cts_repair     752       3.19       setup +48.5 ps (margin 40), hold +7.9 ps
                                    at FF, 46.79%, SLVT 2.2%
global_route   662       5.00       setup +45.2 ps (margin 20), hold +7.4 ps
                                    at FF, overflow 0, 46.81%, 129,346 cells
detail_route   11,649    35.53      0 router and 0 antenna violations
eco_extract    102       1.25       setup +6.7 ps at SS, hold -0.8 ps at FF,
                                    13 slew and capacitance violations
eco            2,856     38.35      17 instances changed, 33 nets routed
                                    again; setup +19.9 ps (margin 10), hold
                                    +4.7 ps at FF
route_repair   219       3.74       nothing to repair; block kept
finish         605       8.86       setup +19.9 ps (margin 0), TNS 0, hold
                                    +4.7 ps at FF, +7.2 ps at SS, 0 slew and
                                    capacitance violations, 129,362 cells,
                                    46.81%, SLVT 2.2% (2,851 cells)
stream         25        1.65
picture        36        1.43
views          265       3.09       SS and FF models, abstract, netlist
=============  ========  =========  =============================================

The stages add up to 18,716 s (5 h 12 min), against run12's 14,409 s. The
detailed route took 11,649 s against run12's 9,356 s: a CI check ran beside
it on five cores for 26 minutes and a testbench simulation on one core, at
lower priority, so its time is not the router's own alone. The first,
interrupted detailed route (about two hours) is not counted. No stage reached
40 GB; the ECO's 38.35 GB was the peak.

Against run12 (RTL of commit 76883e2), global route has more setup room
(+45.2 against +31.4 ps) and hold +7.4 ps at FF against +6.7 ps, with a
hold room of 8 ps instead of 12 since commit a6ed1ac, at 46.81% against
46.91%. The detailed route ended with 0 violations after 39,169,
4,906, 3,441, 99, 7, 7 and 0 at the ends of its iterations (run12: 39,923,
5,331, 3,373, 94, 5, 5, 0).

Extraction and ECO
------------------

Extraction of the routed block read setup +6.7 ps at SS and hold -0.8 ps at
FF, so the ECO repaired with its margins (10 ps of setup, 5 ps of hold). Its
repair inserted 4 buffers on 3 slew nets, changed the threshold voltage of
one cell and put 12 hold buffers in front of 12 endpoints (``repair: worst
hold slack 5.1 ps at FF, 7.2 ps at SS``). It kept the clock of the one far
register of ``clk_cfg``'s register leaf (``worst slew 43.9 ps``, under the
55 ps bound). The route of the 33 touched nets needed one router run and no
DRT-1231 fallback. After it, the routed extraction read setup +19.9 ps and
hold +4.7 ps at FF, 0.3 ps short of the ECO's hold margin but above 0, so the
route repair kept the block.

The worst setup path of the final block runs from the table writer's
``lane_ram[1]`` to ``u_run_bank0.macro_write_data[37]`` (+19.9 ps at SS),
and the worst hold path from ``swap_ack`` to ``u_table_writer.ack_seen``
(+4.7 ps at FF); both are in ``runs/route_16_paths.txt``.

Sign-off
--------

``signoff run signoff/rebuild_engine.toml -j 14 --record`` from ``make
signoff`` of commit 0c254d6 had been running for 75 minutes when this record
was written, and had no verdict yet. By then these checks had passed: lock,
rebuilt (3 of 3, with run16's views committed), size, structure, design,
equiv, rtl, coverage, bench (16 of 16), mutants, gatesim (24 of 24, 2,315 s),
crossings, placement, grid, lvs, drc (3 of 3), electrical, parasitics, slack
(36 of 36), corners and power; frozen and antenna were not applicable. The
routing, IR, clock and constraint checks were still running, and
``runs/signoff.csv`` is still run12's.

The project's checks ran beside it:

- Floorplan check on ``6_final.odb``: 10 of 10 passed (46.81% utilization,
  north order of 357 pins, chains of 3,886 and 3,887 flip-flops and one of 73).
- RC correlation: 78.3% of 48,890 nets over 2 fF within 10% and 172 of 200
  worst slacks within 20 ps, FAIL (run12: 77.5% and 152 of 200).
- Scan shift on the final netlist: FAIL, the simulation timed out after
  1,800 s beside the sign-off run (run12's took 1,133 s). A second run alone
  with a time-out of 3,600 s was started afterwards and had not ended when
  this was written.
- Four-state reset: 5 of 5 control outputs known within 200 core cycles.
- View check: 62 of 62 items within 2 ps.

What stays open
---------------

- The RC correlation keeps the block from being signed off (``signoff/pending``).
- The final hold, +4.7 ps at FF, is the run's smallest margin (run12:
  +5.3 ps), and 0.3 ps under the ECO's own hold margin. No stage fails on a
  hold miss.
- The flow's time was made in parts, so no single run has shown it, and
  the stages alone summed 5 h 12 min.
- The scan shift of the final netlist timed out beside the sign-off run.
