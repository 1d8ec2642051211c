# Route-table rebuild engine

`rebuild_engine` rebuilds the compressed stride-8 chunks of a switch ASIC's
route table. It takes route updates on a 64-bit stream, reads the chunk's old
bitmap and runs from its mirror SRAMs, applies the change, re-encodes and packs
the result, writes it to a newly allocated block of a buddy-managed run pool
over a 256-bit table-write bus, and swaps the chunk's pointer last. Old blocks
are freed once the lookup pipeline acknowledges the swap. The block is one flat
level in ASAP7 at 1.1 GHz, with ten SRAM macros, built from SystemVerilog
through the project's own Yosys and OpenROAD Tcl flow.

**Status: not signed off.** The RTL is frozen at commit 87be668. The last
run, run9, is a `make signoff` of commit a0b3f32 in a clone whose build
folder started empty. It met every stage margin through global route (place
+75.1 ps, clock tree +48.3 ps, global route +42.4 ps with hold +12.0 ps at
FF, no overflow) and was routed once, in full, in 2 h 32 min at a 36.2 GB
peak with no router violation. Extracted, it read +0.8 ps of setup at SS but
-0.7 ps of hold at FF and 9 slew violations, so its ECO (18 hold buffers,
5 slew buffers, 11 threshold swaps) routed again; the router's first pass
over the whole die took 40 minutes and left 5,433 violations, as many on M1
and M2 as in run8's larger ECO, and the ECO was stopped. The cause, the kept
clock wires checked under the clock tree's wider spacing rules, is now
handled in the ECO stage (`runs/route_9.rst`). Run again through the flow
with that change, run9's ECO routed 433 nets in 52 minutes (after one
DRT-1231 stop) and left 8 router violations; its final block extracts at
+12.1 ps of setup at SS and +5.0 ps of hold at FF, at 46.97% utilization.
It has no sign-off verdict yet. Run8 met clock
slew and port-register skew on its routed block by sign-off's clock check,
so nothing stays pending. RC correlation (requirement 9) stays missed after
three attempts. The last run through sign-off is eco-6, of the earlier
frozen RTL (`runs/status_eco_6.rst`).

![routed layout of eco-6, cells by unit](runs/eco_6.png)

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| update interval, chunks of up to 64 runs | at most 10 cycles | 9.96 cycles | bench `+test=workload` |
| two-chunk alternation | at most 10 cycles | 9.86 cycles | bench `+test=hazard` |
| three-chunk rotation | at most 10 cycles | 9.9 cycles | bench `+test=hazard` |
| update interval, full chunks | at most 18 cycles | 17.55 cycles | bench `+test=full` |
| latency, acceptance to swap | at most 40 cycles | 38 cycles | bench `+test=latency` |
| link-RAM accesses per update | 8 on average (plan) | 1.75 | bench `+test=workload` |
| testbench | every run passes | 16 of 16 items pass, with the sub-cases of design review C9 to C15 in the review run | `make bench` of commit 43df3a6 |
| gate-level simulation | every run passes | 24 of 24 items pass | eco-6 sign-off |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | CI of commit d98873d |
| coverage | 90% of lines and branches | 99.90% of lines, 99.61% of branches | CI of commit d98873d |
| setup at SS after placement | margin of 70 ps | +75.1 ps | run9 |
| setup at SS after the clock tree | margin of 40 ps | +48.3 ps | run9 |
| setup at SS at global route | margin of 20 ps | +42.4 ps | run9 |
| hold at FF at global route | met | +12.0 ps | run9 |
| global-route overflow | none | 0 on every layer | run9 |
| detailed route | no violation | 0 by the router's count, one full route in 2 h 32 min at 36.2 GB peak | run9 |
| setup after extraction, func | margin of 0 | SS +16.1 ps, TNS 0; TT +148.3 ps; FF +208.5 ps | eco-6 sign-off |
| hold after extraction, func | met | FF +0.8 ps, SS +13.9 ps, TT +9.3 ps | eco-6 sign-off |
| setup after extraction, shift | margin of 0 | SS +7,167.4 ps, TT +7,262.8 ps, FF +7,315.2 ps | eco-6 sign-off |
| hold after extraction, shift | met | FF +0.8 ps, SS +13.9 ps, TT +9.3 ps | eco-6 sign-off |
| LVS, RTL comparison, equivalence | pass | pass | eco-6 sign-off |
| port registers' clock skew | within 5% of the period (45.5 ps) of the mean | 15.6 ps at SS, 13.1 ps at TT, 11.4 ps at FF, 0 of 650 over | run8 before its ECO (sign-off's clock check) |
| clock slew | at most 60 ps | 43.1 ps at TT, no pin over | run8 before its ECO (sign-off's clock check) |
| static IR drop | at most 2% | VDD 1.93% (13.5 mV), VSS 1.86% on the present grid | run6 before its ECO (`runs/ir_3.rst`) |
| DRC | clean | 0 judged markers in the windows that the deck ran on; 97,026 more in 18 rules that stock blocks break too, not judged | eco-6 sign-off |
| routing rules | clean | clean | run7 before its ECO (sign-off's routing check) |
| slew | at most 320 ps at SS | met (13 of 13 electrical items) | eco-6 sign-off |
| RC correlation at global route | 95% of nets over 2 fF within 10%; 200 worst slacks within 20 ps | 77.4% of 48,757 nets; 99 of 200, up to 61.8 ps, against the full route before any ECO (missed; 21.1% of nets miss on coupling, `runs/rc_2.rst`) | run6 |
| scan shift, final netlist | every chain shifts | 8 of 8 chains, 64 bits each | eco-6 (`make signoff`) |
| four-state reset | no control output unknown | 5 of 5 known | eco-6 (`make signoff`) |
| power | reported | 103.68 mW (workload run; SRAM power only as their views state, an estimate) | eco-6 sign-off |
| utilization | 46% | 46.96% at global route on the frozen outline | run9 |
| SLVT share | at most 25% of cells | 0.9% (1,054 cells) | eco-6 |
| cells | about 50,000 (estimate), 100,000 ceiling | 131,504 at global route, taps included; eco-6: 121,528 placed, plus taps | run9, eco-6 sign-off |
| outline | 2:1, long edge north | core 392.1 x 196.0 um built in eco-6; frozen 410.4 x 205.2 um, die 419.04 x 209.52 um (87,797 um2), built from route-5 on | eco-6, route-5 |

The CI figures come from `.ci/run` on clean clones of commits c6623e4,
30f62e2 and d98873d, which gave the same figures (`signoff run --only lock,design,bench`,
`--only mutants` and `--only coverage`). The surviving mutant is listed under Open items.
SLOTS_PER_BEAT is 32.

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

- No run of the frozen RTL has been through sign-off. Run8 and run9 were
  each routed once in full; both ECOs were stopped in their routes
  (`runs/route_8.rst`, `runs/route_9.rst`).
- The ECO routes again only the nets that it touched. Its router's passes
  over the whole die (about 40 minutes and 38 GB each in run8 and run9)
  came from the kept clock wires: read back under the clock tree's
  non-default rules of wider spacing, they gave about 5,000 M1 and M2
  spacing markers that the router cannot clear. The ECO now takes those
  rules off the nets whose wires it keeps; on run9's ECO database that made
  the first pass 8.5 minutes with 358 violations and the second leave 8
  (`runs/route_9.rst`). The router still stops with DRT-1231 on pins of
  registers that the repair left alone (run7, run8, and run9's trial, on a
  scan-enable pin); the fallback takes up the wires around such a pin and
  routes again. Through the flow, run9's ECO then ended with 8 router
  violations (5 spacing on M3 between one net and a VSS strap, 3 on two
  `scan_en` leaves near the stop pin), not yet read further.
- Run9's extraction missed hold by 0.7 ps and slew on 9 pins although global
  route held 12 ps of hold room and a 15% slew margin: the endpoints that end
  under 3 ps lost 13.9 to 18.8 ps of hold, three slew violations stood
  already at the end of global route, after its slew repair, and six lie on
  one `scan_en` leaf whose extracted slew is 1.44 times the estimate. Setup
  lost 41.6 ps (run8: 30.1 ps). Utilization at global route, 46.96%, leaves
  0.04 points below the floorplan check's 47%.
- Between global route and extraction, setup lost 46 ps in run6, on the
  stall register `datapath_enable`'s fanout into the slot expander's
  history clock-gate enables (`runs/grt_loss_1.rst`). Replicating that
  register in the RTL is the fix at the cause; the RTL is frozen. Run7 lost
  28 ps, with its worst extracted endpoint in the command intake
  (`count_bitmap[60]`), run8 30.1 ps and run9 41.6 ps, with theirs in the
  chunk reader's `aligned_entries`; those losses are not yet broken down.
- RC correlation misses requirement 9 (77.4% of nets and 99 of 200 slacks on
  run6's full route). Of the missed nets, 93% follow their global route in
  length and layer and miss on capacitance per length, from the wires beside
  them, and no set of per-layer values fitted to route-5 brings more than
  78.2% within 10% (`runs/rc_2.rst`). It is listed as missed after three
  attempts.
- The cell count, 131,504 at run9's global route with taps, is 2.6 times the
  estimate; sign-off's size check counts the logic cells within its limit.
- One mutant survives: `stored_order == 3'(order)` stuck at 1 in the
  allocator's order-0 flag bank, which writes a flag only inside a free,
  listed block, where no free of that word can follow. By that reasoning it
  cannot be seen at the ports; it is not proven.
- The timing models' early clock-to-output is not in the Liberty views, so a
  hold check at the chip level against the block's outputs is optimistic
  (see the integration notes).
- The block is flat, so flat timing across a hierarchy does not apply.

## Documents

- `doc/plan.rst`: the specification, with pipeline, memories, clocking and floorplan.
- `doc/interface.rst`: ports, bus, registers and resets, complete enough to verify from.
- `doc/integration.rst`: what the chip level must do.
- `doc/design_review.rst`: findings on the plan and what covers each.
- `doc/flow_guide.rst`: the flow as a template for the next blocks.
- `doc/protocol_models.rst`: the Murphi models of the swap protocol and the update pipeline.
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/status_eco_6.rst` keeps the status of the eco-6 era.

## Test command

    make ci

`.ci/run` calls it. It lints the RTL, runs the testbench, the mutants and
coverage through sign-off
(`signoff run signoff/rebuild_engine.toml --only lock,design,bench`, then
`--only mutants` and `--only coverage`), the flow through global placement,
`signoff run --early` on the placed database, the four-state reset simulation
of the synthesized netlist with its damaged copy, and the floorplan check. On
a clean clone with an empty build folder and an empty home folder it took
16 to 24 minutes (commits c6623e4, 30f62e2 and d98873d) on 15 threads at low
priority beside other runs, and 38 minutes (commit 6f0e0d0) beside a full
detailed route on fourteen threads.

Other targets:

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, global placement, scan stitching and placement |
| `make final` | clock tree, global route, one full detailed route, the timing and electrical ECO, fill, extraction and GDS |
| `make eco` | the ECO stage alone on `5_route.odb`: extraction in a session of its own, then repair with unchanged cells locked, and a route of the touched nets only |
| `make test_checks DB=...` | the floorplan and flow checks on damaged copies of a placed database |
| `make view_check`, `make view_check_bad` | hold the timing models and the abstract to the routed block, and see the check fail on damaged copies |
| `make rc_causes` | sorts the RC correlation's misses by cause |
| `make bumps` | writes the IR feed points from the power grid into `signoff/rebuild_engine.power.toml` |
| `make rc_fit RC_RUN=...` | fits each layer's wire capacitance to the extraction of the last `make rc_correlation` and writes `flow/layer_rc.tcl` |
| `make signoff` | the whole flow from a clean checkout, `signoff run`, the floorplan check on the final database, the RC correlation and its causes, the scan shift and four-state simulations, and the view check |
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
