# Route-table rebuild engine

`rebuild_engine` rebuilds the compressed stride-8 chunks of a switch ASIC's
route table. It takes route updates on a 64-bit stream, reads the chunk's old
bitmap and runs from its mirror SRAMs, applies the change, re-encodes and packs
the result, writes it to a newly allocated block of a buddy-managed run pool
over a 256-bit table-write bus, and swaps the chunk's pointer last. Old blocks
are freed once the lookup pipeline acknowledges the swap. The block is one flat
level in ASAP7 at 1.1 GHz, with ten SRAM macros, built from SystemVerilog
through the project's own Yosys and OpenROAD Tcl flow.

**Status: not signed off.** `make signoff` from a clean checkout (run
route-4, commit 1a3acbe, the frozen RTL) met every stage margin through
global route and routed the whole block in 3 h 14 min on twelve threads,
with one router violation left (an M4 spacing beside the link RAM). After
extraction setup at SS was -9.3 ps, which misses the finish stage's margin
of 0, and `make` stopped before the GDS. The run went on from that
checkpoint with `MARGIN_CHECK=warn`, which `make signoff` itself never sets,
to stream the GDS, write the views and run `signoff run` on the routed
block in both modes. Its verdict was SIGNOFF FAIL only because six pending
rows, written before any routed block existed, named checks that now pass
(rtl, lvs, power, corners, parasitics, record); those rows are removed. The
six checks left open (slack, clocks, electrical, ir, routing, drc) stand in
`signoff/pending` with their figures. No run has yet confirmed the verdict
with the pending list as it is now.

Since route-4 a timing and electrical ECO stage (`flow/eco.tcl`,
`make eco`) stands between detailed route and finish. It takes out the
output-data group's clock lag, buffers far clock sinks, repairs slew, setup
and hold on extracted parasitics, and routes the block again. Its runs on
route-4's routed database (eco-2 to eco-4, `runs/eco_2.rst`) repaired to
+15.7 ps of setup and +5.0 ps of hold at the resizer's count, but none has
yet ended with a routed database: one was stopped by hand, one routed on a
database whose patches extraction had dropped, and one stopped in the
router's third pass on a pin without access point (DRT-1231). The fifth
(eco-5) was running when this was written. So no figure below comes from an
ECO'd block. Figures come from the runs named in the last column
(records in `runs/`, route-4 in `runs/route_4.rst`).

![routed layout of route-4, cells by unit](runs/route_4.png)

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| update interval, chunks of up to 64 runs | at most 10 cycles | 9.96 cycles | bench `+test=workload` |
| two-chunk alternation | at most 10 cycles | 9.86 cycles | bench `+test=hazard` |
| update interval, full chunks | at most 18 cycles | 17.55 cycles | bench `+test=full` |
| latency, acceptance to swap | at most 40 cycles | 38 cycles | bench `+test=latency` |
| link-RAM accesses per update | 8 on average (plan) | 1.74 | bench `+test=workload` |
| testbench | every run passes | 16 of 16 items pass | route-4 sign-off, CI |
| gate-level simulation | every run passes | 24 of 24 items pass | route-4 sign-off |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | CI |
| coverage | 90% of lines and branches | 99.89% of lines, 99.45% of branches | CI |
| setup at SS after placement | margin of 70 ps | +75.1 ps, TNS 0 | route-4 |
| setup at SS after the clock tree | margin of 40 ps | +47.9 ps, TNS 0 | route-4 (and cts-14) |
| setup at SS at global route | margin of 20 ps | +20.8 ps, TNS 0 | route-4 |
| hold at FF at global route | met | +4.6 ps | route-4 |
| global-route overflow | none | 0 on every layer, 20.9% of tracks | route-4 |
| detailed route | no violation | 1 by the router's count (M4 spacing at the link RAM) | route-4 |
| setup at SS after extraction, func | margin of 0 | -9.3 ps, 16 endpoints, TNS -61.1 ps (missed) | route-4 sign-off |
| hold after extraction, func | met | FF -9.5 ps (55 endpoints), SS -1.3 ps (27), TT -1.9 ps (1) (missed) | route-4 sign-off |
| setup after extraction, shift | margin of 0 | met | route-4 sign-off |
| hold after extraction, shift | met | as func: FF -9.5 ps, SS -1.3 ps, TT -1.9 ps (missed) | route-4 sign-off |
| LVS, RTL comparison, equivalence | pass | pass | route-4 sign-off |
| port registers' clock skew | within 5% of the period (45.5 ps) of the mean | 49.1 ps at SS, 48 of 367 over (the output-data group's 40 ps lag) (missed) | route-4 sign-off |
| clock slew | at most 60 ps | 62.6 ps at TT on one pin, `u_reset_sync_cfg.stage` (missed) | route-4 sign-off |
| static IR drop | at most 2% | 3.23% on VDD, 22.6 mV (missed) | route-4 sign-off |
| DRC | clean | 1 judged marker (M3.S.6) in 173 of 861 windows; 97,099 more in 18 rules that stock blocks break too, not judged (missed) | route-4 sign-off |
| routing rules | clean | 2 (M3 corner spacing, M4 spacing at the link RAM) (missed) | route-4 sign-off |
| slew | at most 320 ps at SS | 320.6 ps on 7 pins (missed) | route-4 sign-off |
| RC correlation at global route | 95% of nets over 2 fF within 10%; 200 worst slacks within 20 ps | 69.1% of 47,183 nets; 62 of 200, up to 82.6 ps (missed; per layer in `runs/rc_correlation_route_4.txt`) | route-4 |
| scan shift, final netlist | every chain shifts | 8 of 8 chains, 64 bits each | route-4 |
| four-state reset | no control output unknown | 5 of 5 known | route-4 |
| power | reported | 103.65 mW (workload run; SRAM power only as their views state, an estimate) | route-4 sign-off |
| utilization | 46% | 45.75% after placement, 49.86% routed | route-4 |
| SLVT share | at most 25% of cells | 0.8% (1,002 cells) | route-4 |
| cells | about 50,000 (estimate), 100,000 ceiling | 120,821 routed, plus 10,064 taps | route-4 |
| outline | 2:1, long edge north | core 392.1 x 196.0 um built; 410.4 x 205.2 um proposed at freeze | route-4 |

The bench, mutant and coverage figures of the CI column come from the CI run
of commit 735039a (`signoff run --only lock,design,bench`, `--only mutants`
and `--only coverage`). SLOTS_PER_BEAT is 32.

## RTL freeze

The RTL is frozen at commit 60b230f: the files that `design.json` lists
are unchanged from that commit on. Its one change after commit b430a14, which
runs route-2 and cts-12 built, removes two registers that duplicated
`ahead_pushed[0]` and `ahead_pushed[1]` in the table writer. Synthesis had
merged each pair, and sign-off's RTL comparison then found the next states of
`second_age` and `third_age` differing from the RTL. The synthesized netlist
grew by 38 cells (7.2 um2), which leaves the outline below unchanged. A later
RTL change needs a reason from a report, a review finding or a failing test.

The outline follows from the cell area measured at global route of run
cts-12, 20,511.9 um2 of standard cells and taps, and 18,194.4 um2 of macros.
At 46% utilization the core needs 84,144 um2, which on the row and site grid
gives a core of 410.400 x 205.200 um and a die of 419.040 x 209.520 um
(87,797 um2), long edge north. The floorplan still sizes the core from the
synthesized area (392.1 x 196.0 um), and takes the frozen outline in the next
run.

`runs/signoff.csv` holds the main figures of route-4's sign-off run, as
`signoff run --record` wrote them (`make signoff SIGNOFF_ARGS=--record`); it
is generated, and is renewed only by such a run.

## Open items

- Timing after extraction misses in route-4. Setup at SS in func mode is
  -9.3 ps on 16 endpoints: `core_reset` into the enables of clock-gate
  copies, through a buffer chain whose last wires global route had
  underestimated. Hold misses by up to 9.5 ps at FF on 55 endpoints (scan
  inputs and SRAM write data), 1.3 ps at SS and 1.9 ps at TT, in both modes.
  The ECO stage is meant to close these, the slew, clock-slew and port-skew
  misses and the router's violations; it has not yet produced a routed
  database (see the status above). `make final` and `make signoff` now run
  it, so a clean `make signoff` of the present flow has not run either.
- The ECO's detailed route is no incremental route: the router reroutes the
  whole block in its first pass, at about 45 GB and three hours on twelve
  threads.
- RC correlation misses requirement 9: 69.1% of nets over 2 fF within 10%
  (95% required) and 62 of the 200 worst slacks within 20 ps, up to
  82.6 ps apart. The estimate is high on M2 and M4 and low on M7.
- One router violation remains (M4 metal spacing at the link RAM's pins, net
  `u_pointer_ram.macro_read_data[0]`); the ECO takes that net's wires up too.
- `make signoff` stopped on the finish margin, so its GDS, views and sign-off
  run come from the same checkpoint continued with `MARGIN_CHECK=warn`, and
  the floorplan check, RC correlation, scan shift and four-state runs of
  `make signoff` follow from that continuation.
- The cell count is 2.4 times the estimate and over the 100,000-cell ceiling
  of the plan. The datapath alone is about 42,000 cells, and the second
  forwarding image adds 4,096 flip-flops.
- The frozen outline is not yet in the floorplan script. The block is built
  on the core sized from synthesis, and ends at 49.86% utilization, so the
  floorplan check's 46% target fails on the routed database (its other eight
  items pass there). In route-4 the check first counted the fill cells
  (97.76%) and then stopped on a wire method that this OpenROAD lacks; both
  are fixed, and the fixed check failed on a copy of the routed database with
  one wire added on M8. `make test_checks` on route-4's placed database
  passed all 18 of its cases, that one included, after two stale cases were
  mended (the unconstrained-endpoint case damaged a file that no longer held
  the write outputs' delays, and the missed-margin case called the margin
  check by its old arguments).
- Detailed routing takes over 3 hours on twelve threads and peaks at 47.7 GB,
  the machine's whole memory.
- Design review row T3 stays open as a minor case.
- The block is flat, so flat timing across a hierarchy does not apply.

## Documents

- `doc/plan.rst`: the specification, with pipeline, memories, clocking and floorplan.
- `doc/interface.rst`: ports, bus, registers and resets, complete enough to verify from.
- `doc/integration.rst`: what the chip level must do.
- `doc/design_review.rst`: findings on the plan and what covers each.
- `doc/protocol_models.rst`: the Murphi models of the swap protocol and the update pipeline.
- `runs/`: the table of runs and a record of each run that decided something.

## Test command

    make ci

`.ci/run` calls it. It lints the RTL, runs the testbench, the mutants and
coverage through sign-off
(`signoff run signoff/rebuild_engine.toml --only lock,design,bench`, then
`--only mutants` and `--only coverage`), the flow through global placement,
`signoff run --early` on the placed database, the four-state reset simulation
of the synthesized netlist with its damaged copy, and the floorplan check. On
a clean clone with an empty build folder it took 19 minutes on 15 threads and
about 25 minutes on seven.

Other targets:

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, global placement, scan stitching and placement |
| `make final` | clock tree, global and detailed route, the timing and electrical ECO, fill, extraction and GDS |
| `make eco` | the ECO stage alone on `5_route.odb`: extraction in a session of its own, then repair with unchanged cells locked, the touched nets' global route, and a new detailed route of the block |
| `make test_checks DB=...` | the floorplan and flow checks on damaged copies of a placed database (18 cases) |
| `make signoff` | the whole flow from a clean checkout, `signoff run`, the floorplan check on the final database, the RC correlation, the scan shift simulation and the four-state simulation |
| `make synth_timing` | timing of the synthesized netlist without wires |
| `make paths` | the worst placed paths by unit |
| `make scan_shift SCAN_NETLIST=...` | shifts a pattern through every scan chain of a netlist (or database) |
| `make four_state` | Icarus with every flop unknown: no control output may stay unknown after reset |
| `make model` | the protocol models (outside CI) |

A stage that misses its setup margin fails. `MARGIN_CHECK=warn` lets an
exploratory run go on, and `make signoff` never sets it.

## Tools

The project needs the installed tools below and nothing else:

- `signoff`, the project's sign-off command
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`
- `rumur` (Debian package) for `make model`
