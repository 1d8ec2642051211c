Run10: run9's routed block through the route repair and sign-off
================================================================

Run10 is ``make signoff NUM_CORES=8 ROUTE_CORES=14 JOBS=14
SIGNOFF_ARGS=--record`` in a clone of main. Its build folder was a copy of
run9's technology set-up, netlist and flow stages up to the ECO (databases,
reports and content stamps), so make went on from the ECO's database: each
stage reruns only when the content of its inputs changes, and the inputs of
the stages up to the ECO are unchanged from commit a0b3f32 (run9's start)
to the commits below. Those stages' figures are run9's (``runs/route_9.rst``).

- Commit d86731f ran the route repair, the final stage, the GDS, the picture
  and the views. Make was then stopped as the sign-off run began.
- Commit cd91b13 adds the views of that run to ``views/`` with their
  ``[[rebuilt]]`` entries; it changes no stage input, so the same command
  went straight to the sign-off run and the project's checks.

Changes against run9
--------------------

- A stage ``route_repair`` between the ECO and the final stage. It repairs
  slew and capacitance over the limits on the ECO's routed wires (from the
  ECO's extraction after its route), takes up the wires of the nets that this
  repair touched and of the nets around each of the ECO router's remaining
  violations, and routes them again with every other wire kept.
- The final stage reports slew and capacitance violations.

Route repair
------------

- Slew: two SE pins of the clock-gate copies
  ``u_table_writer.g_lane[0].g_entry[3].u_entry_gate.u_icg_clone_6`` and
  ``_7`` read 339.2 and 350.5 ps at SS (limit 320 ps) on the ECO's routed
  wires, in the flow's timing and in sign-off's electrical check of run9's
  final block. They hang on ``net32981``, which the ECO's repair made: the
  buffer ``wire32989`` (``BUFx2_ASAP7_75t_L``) drives six clock-gate copies
  spread over 59 by 65 um through 30.9 fF of routed wire. The ECO sized it on
  global-route estimates. The repair (``repair_design`` with a 5% slew
  margin) found these 2 violations and inserted 2 buffers in 2 nets, so 2
  instances changed and 4 nets were routed again.
- Router: the ECO's 8 violations (``runs/route_9.rst``); 685 nets taken up
  around them (cells within 2 um, macros left out, and wires within
  0.5 um). One router run, passes 1,293, 41, 35 and 0 violations.
- The stage took 2,060 s at a 35.1 GB peak, beside run9's sign-off run on
  its last block, which was stopped part way for memory.
- Its report counts 685 nets routed again; the 4 nets of the slew repair,
  which were routed in the same router run, are not in that count.

Final stage
-----------

Flow timing of ``6_final.odb`` with its extraction (flow constraints):
setup +12.1 ps at SS, TNS 0, hold +3.9 ps at FF and +15.9 ps at SS, 0 slew
and capacitance violations, 131,529 cells, 46.97% utilization, SLVT 1,764
cells (1.3%). 399 s at 8.9 GB.

Sign-off
--------

``signoff run signoff/rebuild_engine.toml -j 14 --record`` from ``make
signoff`` of commit cd91b13, 64 minutes: **SIGNOFF PASS**, 29 checks passed;
frozen, antenna, levels, faults and record not applicable (record: the run
wrote its 21 figures to ``runs/signoff.csv``). ``signoff/pending`` is empty.

=====================================  ======================================
figure                                 run10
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
slew and capacitance                   0 pins over; worst slew 302.7 ps at
                                       SS on ``place16597/A``
static IR drop                         VDD 1.93% (13.5 mV), VSS 1.86%
                                       (13.0 mV), limit 2%
routing                                0 violations, 0 opens, 0 shorts,
                                       1,135,548 um of signal wire,
                                       1,396,857 vias
DRC                                    0 judged markers (177 of 882 windows);
                                       108,138 in 18 stock rules, not judged
LVS                                    7 of 7 items
utilization                            46.97% (sign-off's placement check)
cells                                  131,529 placed; 101,310 logic cells
                                       by the size check
power                                  103.3 mW at TT on the workload run
mutants, coverage                      29 of 30 and 20 of 20; 99.90% of
                                       lines, 99.61% of branches
gate-level simulation                  24 of 24 items
=====================================  ======================================

On run9's final block before the route repair, sign-off's electrical check
failed on the two SE pins that the repair then fixed, and its routing check
passed although the ECO's router reported 8 violations
(``runs/route_9.rst``); on run10's block both pass.

The project's checks
--------------------

``make signoff`` runs the project's checks beside the sign-off run. In run10
two sets of them ran at once in the same build folder, and their shared
files were spoiled: a first ``make signoff`` of the same clone with
``SIGNOFF_ARGS="--record --release"`` stopped at once, since sign-off
refuses to write the record in a release run, but its recipe still ran the
project's checks, while the command above started its own. The RC
correlation's estimate file was written twice at once and could not be
read. So the checks were run again on their own, one after another, with
the same make variables (``NUM_CORES=8 ROUTE_CORES=14``). A first try of
that rerun without ``ROUTE_CORES`` changed the detailed route's stamp (its
settings are the router's thread count) and started the detailed route
again; it was stopped within a minute, before it wrote anything, and the
stamp was put back as it was. The figures below are from the rerun:

- floorplan check on ``6_final.odb``: 10 of 10 passed (outline, 46.97%
  utilization within 46 +- 1%, macro row, channels, keep-outs, pin sides,
  north order of 357 pins, routing layers, rail vias, scan chains of 3,878,
  3,878, 3,878, 3,879, 3,878, 3,878, 3,879 and 73 flip-flops).
- RC correlation (requirement 9), global-route estimate against the
  extraction of run9's full route before the ECO: 77.5% of 49,532 nets over
  2 fF within 10%, 122 of 200 worst slacks within 20 ps (largest difference
  66.4 ps); missed, as listed. By cause: 10,408 nets (21.0%) coupling, 367
  short, 367 on another layer. Per layer, within 10%: M2 91.2%, M3 86.0%,
  M4 70.6%, M5 46.8%, M6 41.3%, M7 42.4%.

Stages, wall time and peak memory
---------------------------------

The stages up to the ECO ran in run9 (``runs/route_9.rst``); the eco line
is its run through the flow on commit 076f9da, with one DRT-1231 restart.
Each wall time is the stage's own, from the flow's wrapper, and some stages
ran beside other work (the route repair beside run9's last sign-off run).

=============  ========  ===========  ==========================================
stage          wall (s)  peak (GB)    result
=============  ========  ===========  ==========================================
tech           9         0.01
synth          77        0.79         108,805 cells
floorplan      16        1.07
pdn            45        1.55
global_place   319       1.93
place          226       2.46         setup +75.1 ps (margin 70)
cts            832       3.28         setup +48.3 ps (margin 40)
global_route   653       5.04         setup +42.4 ps (margin 20), hold +12.0 ps
                                      at FF, overflow 0
detail_route   9,419     36.16        0 router violations
eco_extract    61        1.26
eco            3,136     38.80        setup +12.1 ps (repairs to 10), 8 router
                                      violations
route_repair   2,060     35.12        0 router violations, 0 slew violations
finish         399       8.86         setup +12.1 ps (margin 0), hold +3.9 ps
                                      at FF
stream         21        1.65
picture        28        1.43
views          205       3.09         SS and FF models, abstract, netlist
sign-off run   3,830     not read     SIGNOFF PASS
=============  ========  ===========  ==========================================

The stages add up to 17,507 s (4 h 52 min) and, with the sign-off run, to
5 h 56 min, four minutes under the six-hour target of a clean ``make
signoff``; that was not measured as one continuous run. The project's
checks run beside the sign-off run. No stage reached 40 GB; the ECO's 38.8 GB
is the highest.

Worst paths
-----------

``runs/route_11_paths.txt`` holds the worst setup path at SS and the worst
hold path at FF of ``clk_core`` from the final stage's report, which is the
same in run10 and run11 (as is the layout picture, ``runs/route_11.png``).

- Setup, +12.1 ps at SS: the command intake's ``count_bank[1]`` to
  ``count_bitmap[73]``. The bank select fans out through an inverter and a
  placement buffer to 71 loads, then runs through three ``AO21x1`` cells in a
  row, two of them driving 13 and 15 fF with slews of 208 and 235 ps; the
  capture clock arrives 79 ps before the launch clock (503.5 against
  424.3 ps plus one period). No high-fanout control net dominates the
  path; the chain of small ``AO21`` cells on long wires does.
- Hold, +3.9 ps at FF: ``pointer_read_data[21]`` to the table writer's
  ``swap_row[21]``, through one hold buffer and two gates; the capture clock
  arrives 85.8 ps after the launch clock (345.4 against 259.6 ps), so the
  path needs hold buffers to cover the skew between the pointer RAM's
  read-data registers and the table writer.
- Sign-off's worst setup path at TT and FF runs from ``tw_ready`` to
  ``u_table_writer.group_read_pointer[3]``, and its worst output setup from
  ``group_read_pointer[1]`` to ``tw_data[186]`` (+45.0 ps at SS).
- Scan shift on the final netlist: 8 of 8 chains passed, 64 pattern bits
  through chains of 3,878 (0, 1, 2, 4, 5), 3,879 (3, 6) and 73 (7)
  flip-flops; 27,221 scan flip-flops, all on chains; simulated in 1,086 s.
- Four-state reset on the synthesized netlist: 5 of 5 control outputs known
  within 200 core cycles after reset.

Release run
-----------

``signoff run signoff/rebuild_engine.toml --release -j 14`` on commit
3bf78df (cd91b13 with ``runs/signoff.csv`` from the sign-off run above), on
the same database and build, with its own output folder: **SIGNOFF PASS**
with the release bars, 30 checks passed, frozen, antenna, levels and faults
not applicable; its record check found the run's 23 main figures within 2%
of ``runs/signoff.csv``. It took 66 minutes (3,976 s to its last check),
partly beside the first stages of a clean run of the release commit's flow.
Release 1.0 is the commit that records this result; it differs from 3bf78df
in documents only.
