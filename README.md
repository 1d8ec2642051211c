# Route-table rebuild engine

`rebuild_engine` rebuilds the compressed stride-8 chunks of a switch ASIC's
route table. It takes route updates on a 64-bit stream, reads the chunk's old
bitmap and runs from its mirror SRAMs, applies the change, re-encodes and packs
the result, writes it to a newly allocated block of a buddy-managed run pool
over a 256-bit table-write bus, and swaps the chunk's pointer last. Old blocks
are freed once the lookup pipeline acknowledges the swap. The block is one flat
level in ASAP7 at 1.1 GHz, with ten SRAM macros, built from SystemVerilog
through the project's own Yosys and OpenROAD Tcl flow.

**Status: not signed off.** The last complete result is run eco-6: route-4's
routed block (the clean `make signoff` of commit 1a3acbe, the frozen RTL)
taken through the timing and electrical ECO stage, routed again, extracted
and signed off. The `make signoff` of that checkout, at commit 978a919 with
its records brought to d23e658, picked up its stages by their content and
ran to the end without a margin override: every stage met its setup margin,
+16.1 ps at SS after extraction against the margin of 0. Its `signoff run`
in both modes gave SIGNOFF FAIL, with 24 checks passed. Two checks failed
against the pending list. DRC now passes (0 judged markers), so its pending
row is removed, and the clocks check failed on port skew, for which a row is
added. Routing (1 router violation) and IR drop (3.22%) stood open under
their rows. With the two rows corrected, `signoff run --only lock,drc,clocks` on the
same block passed lock and DRC and left clocks open, so every check that
fails in eco-6 now stands under a pending row with its figure.

Since then the flow changed, and no run of the present flow has reached its
end. Run route-5 builds the frozen outline (core 410.400 x 205.200 um) with
a power grid whose rails over the macros keep their vias (`runs/ir_1.rst`)
and with per-layer wire capacitance fitted to this block's extraction
(`flow/layer_rc.tcl`). The detailed route stage now lays a short draft
for the ECO's extraction, since the ECO routes the whole block again anyway.
Figures come from the runs named in the last column (records in `runs/`).

![routed layout of eco-6, cells by unit](runs/eco_6.png)

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| update interval, chunks of up to 64 runs | at most 10 cycles | 9.96 cycles | bench `+test=workload` |
| two-chunk alternation | at most 10 cycles | 9.86 cycles | bench `+test=hazard` |
| three-chunk rotation | at most 10 cycles | 9.83 cycles | bench `+test=hazard`, CI of commit 2712cfa |
| update interval, full chunks | at most 18 cycles | 17.55 cycles | bench `+test=full` |
| latency, acceptance to swap | at most 40 cycles | 38 cycles | bench `+test=latency` |
| link-RAM accesses per update | 8 on average (plan) | 1.74 | bench `+test=workload` |
| testbench | every run passes | 16 of 16 items pass | eco-6 sign-off, CI |
| gate-level simulation | every run passes | 24 of 24 items pass | eco-6 sign-off |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | CI of commit 2712cfa (eco-6 sign-off, older bench: 27 of 30, 19 of 20) |
| coverage | 90% of lines and branches | 99.89% of lines, 99.45% of branches | eco-6 sign-off, CI |
| setup at SS after placement | margin of 70 ps | +75.1 ps (route-5: +75.0) | route-4 |
| setup at SS after the clock tree | margin of 40 ps | +47.9 ps (route-5: +44.5) | route-4 |
| setup at SS at global route | margin of 20 ps | +20.8 ps (route-5: +26.8) | route-4 |
| hold at FF at global route | met | +4.6 ps (route-5: +3.6) | route-4 |
| global-route overflow | none | 0 on every layer (route-5: 0, 18.9% of tracks) | route-4 |
| detailed route | no violation | 1 by the router's count (M4 spacing at the link RAM) | eco-6 |
| setup after extraction, func | margin of 0 | SS +16.1 ps, TNS 0; TT +148.3 ps; FF +208.5 ps | eco-6 sign-off |
| hold after extraction, func | met | FF +0.8 ps, SS +13.9 ps, TT +9.3 ps | eco-6 sign-off |
| setup after extraction, shift | margin of 0 | SS +7,167.4 ps, TT +7,262.8 ps, FF +7,315.2 ps | eco-6 sign-off |
| hold after extraction, shift | met | FF +0.8 ps, SS +13.9 ps, TT +9.3 ps | eco-6 sign-off |
| LVS, RTL comparison, equivalence | pass | pass | eco-6 sign-off |
| port registers' clock skew | within 5% of the period (45.5 ps) of the mean | 76.5 ps at SS, 218 of 367 over; 54.4 ps at TT (missed) | eco-6 sign-off |
| clock slew | at most 60 ps | 51.6 ps | eco-6 sign-off |
| static IR drop | at most 2% | 3.22% on VDD, 22.6 mV; VSS 1.84% (missed) | eco-6 sign-off |
| DRC | clean | 0 judged markers in the windows that the deck ran on; 97,026 more in 18 rules that stock blocks break too, not judged | eco-6 sign-off |
| routing rules | clean | 1 (M4 metal spacing at the link RAM) (missed) | eco-6 sign-off |
| slew | at most 320 ps at SS | met (13 of 13 electrical items) | eco-6 sign-off |
| RC correlation at global route | 95% of nets over 2 fF within 10%; 200 worst slacks within 20 ps | with the fitted per-layer capacitance, 78.0% of 47,916 nets; 147 of 200, up to 54.8 ps (missed; against the draft route's extraction; per layer in `runs/rc_correlation_route_5.txt`); route-4 with the kit's values: 69.1%, 62 of 200 | route-5, route-4 |
| scan shift, final netlist | every chain shifts | 8 of 8 chains, 64 bits each | eco-6 (`make signoff`) |
| four-state reset | no control output unknown | 5 of 5 known | eco-6 (`make signoff`) |
| power | reported | 103.68 mW (workload run; SRAM power only as their views state, an estimate) | eco-6 sign-off |
| utilization | 46% | 49.93% routed on the core sized from synthesis; route-5 on the frozen outline: 45.59% at global route | eco-6, route-5 |
| SLVT share | at most 25% of cells | 0.9% (1,054 cells) | eco-6 |
| cells | about 50,000 (estimate), 100,000 ceiling | 121,528 placed, plus taps | eco-6 sign-off |
| outline | 2:1, long edge north | core 392.1 x 196.0 um built in eco-6; frozen 410.4 x 205.2 um, die 419.04 x 209.52 um (87,797 um2), built from route-5 on | eco-6, route-5 |

The CI figures come from `.ci/run` on a clean clone of commit 2712cfa
(`signoff run --only lock,design,bench`, `--only mutants` and
`--only coverage`). The eco-6 sign-off ran the bench of commit d23e658,
before the bench cases that catch three of the four mutants that had
survived. The fourth, `stored_order == 3'(order)` stuck at 1 in the
allocator's order-0 flag bank, writes an order-0 flag only inside a free,
listed block, where no free of that word can follow, so by that reasoning
it cannot be seen at the ports; a pool step drives the fault's extra write
and reads it back, and passes with and without the fault applied by hand in
a copy of the RTL. SLOTS_PER_BEAT is 32.

## RTL freeze

The RTL is frozen at commit 87be668: the files that `design.json` lists
are unchanged from that commit on. It changes the RTL of the earlier freeze
(commit 60b230f) in three places, each with its reason:

| change | reason |
|---|---|
| the table writer's output stage is a two-beat buffer whose clock-gate enables come from registers, and its selects are registered copies, one per group of 64 output bits | port-register skew in eco-6 (the tw_ready enable had forced a late clock on the output-data group), and eco-6's worst path, a lane select with 521 loads |
| a direct follower's bound is counted against the followed image's bitmap once its count is known | design review C2: a delete that follows an add on the same chunk was dropped in a full pool |
| a `CONTROL.INIT` write that meets an accepted update is rejected, and `upd_ready` is held low while the write is decided | design review C5: an update accepted in the cycle of the write ran on beside the initialization |

A later RTL change needs a reason from a report, a review finding or a
failing test.

The outline follows from the cell area measured at global route of run
cts-12, 20,511.9 um2 of standard cells and taps, and 18,194.4 um2 of macros.
At 46% utilization the core needs 84,144 um2, which on the row and site grid
gives a core of 410.400 x 205.200 um and a die of 419.040 x 209.520 um
(87,797 um2), long edge north. Runs up to route-4 and its ECO built the
core sized from the synthesized area (392.1 x 196.0 um). The floorplan script
now builds the frozen outline (`flow/outline.tcl`), first in run route-5.

`runs/signoff.csv` holds the main figures of route-4's sign-off run, as
`signoff run --record` wrote them (`make signoff SIGNOFF_ARGS=--record`); it
is generated, and is renewed only by such a run.

## Open items

- Port skew misses in eco-6: the table-write data registers reach their
  clock up to 76.5 ps before the port registers' mean at SS (218 of 367
  over the 45.5 ps limit) and 54.4 ps at TT. The ECO takes out the delay
  buffers that the tree step puts in front of the output-data gate, and in
  route-4, with them, the group was 49.1 ps after the mean. So the chain is
  worth about 125 ps, not the 40 ps that the tree step aims at, and neither
  all nor none of it meets the limit. The ECO must set the group's delay
  from its measured arrival instead; it does not yet, and route-5 will
  repeat the miss unless it does.
- Static IR drop is 3.22% on VDD in eco-6 (limit 2%), on route-4's grid.
  The cause, a rail without vias over each bitmap bank, is fixed in the
  power grid stage and checked by `rail_vias` (`runs/ir_1.rst`), but no
  routed block on the new grid has been measured yet.
- One router violation remains (M4 metal spacing at the link RAM's pins,
  net `u_pointer_ram.macro_read_data[0]`), in route-4 and in eco-6's full
  reroute alike.
- RC correlation misses requirement 9 in route-4: 69.1% of nets over 2 fF
  within 10% (95% required), and 62 of the 200 worst slacks within 20 ps,
  up to 82.6 ps apart. The per-layer capacitance fitted to route-4
  (`runs/rc_fit_route_4.txt`) brings 78.4% of those nets within 10% on
  route-4's own lengths, which is still short of 95%; the rest is the
  difference between the global route's and the router's wires. Route-5,
  the first run with the fitted values, measured 78.0% of nets and 147 of
  200 slacks (up to 54.8 ps apart), against its draft route, whose wires
  the ECO's full route will replace.
- Utilization: eco-6 is built on the core sized from synthesis and ends at
  49.93%, so the floorplan check's 46% item fails on its routed database
  (its other eight items pass). Route-5 builds the frozen outline and stood
  at 45.59% at global route.
- The flow of the present commit has not run to the end. Route-5 reached
  global route with every margin met and ended its draft route (4,655
  violations after two passes, 99 minutes). The ECO stage then needs about three hours of routing.
- The draft route's setting, `-droute_end_iter 1`, runs two router
  passes, not the one pass that `flow/detail_route.tcl` says; route-5 spent
  34 minutes on the first. The script is left as it is while route-5's
  draft, made with it, is in use, since any edit to it sends the route stage
  back to the start.
- The ECO's detailed route is no incremental route: it takes up every
  signal wire and routes the block again, in 2 h 51 min at 45.3 GB on twelve
  threads in eco-6, nearly the machine's whole memory.
- The cell count, 121,528 placed, is 2.4 times the estimate and over the
  100,000-cell ceiling of the plan (sign-off's size check counts 97,521
  logic cells, buffers and ties aside, within its limit). The datapath alone
  is about 42,000 cells, and the second forwarding image adds 4,096
  flip-flops.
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
a clean clone with an empty build folder it took 21 minutes on 15 threads at
low priority beside other runs (commit 2712cfa), and about 25 minutes on seven.

Other targets:

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, global placement, scan stitching and placement |
| `make final` | clock tree, global route, a draft route of two router passes, the timing and electrical ECO with its full route, fill, extraction and GDS |
| `make eco` | the ECO stage alone on `5_route.odb`: extraction in a session of its own, then repair with unchanged cells locked, the touched nets' global route, and a new detailed route of the block |
| `make test_checks DB=...` | the floorplan and flow checks on damaged copies of a placed database (19 cases) |
| `make rc_fit RC_RUN=...` | fits each layer's wire capacitance to the extraction of the last `make rc_correlation` and writes `flow/layer_rc.tcl` |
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
