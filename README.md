# Route-table rebuild engine

`rebuild_engine` rebuilds the compressed stride-8 chunks of a switch ASIC's
route table. It takes route updates on a 64-bit stream, reads the chunk's old
bitmap and runs from its mirror SRAMs, applies the change, re-encodes and packs
the result, writes it to a newly allocated block of a buddy-managed run pool
over a 256-bit table-write bus, and swaps the chunk's pointer last. Old blocks
are freed once the lookup pipeline acknowledges the swap. The block is one flat
level in ASAP7 at 1.1 GHz, with ten SRAM macros, built from SystemVerilog
through the project's own Yosys and OpenROAD Tcl flow.

**Status: sign-off passes; RC correlation missed.** The RTL is frozen at
commit e539115, which adds the allocator's park of freed blocks to the four
repairs of the RTL of release 1.0 (see RTL freeze). Run19 is its layout with
the present power grid (M5 straps at the rail ends beside the macros, M8
straps every 10.8 um): a `make views` of commit bd96355 from an empty build
folder in a fresh clone, whose views are committed (commit 7ad2ed9), and
then `make signoff NUM_CORES=12 ROUTE_CORES=14 JOBS=14
SIGNOFF_ARGS=--record` in a fresh clone of commit 7ad2ed9 on that build
folder, whose stage stamps all stood (`runs/route_19.rst`). Its sign-off run
ended in SIGNOFF PASS in both modes (29 checks passed; frozen, antenna,
levels, faults and record not applicable), at 1.1 GHz, with no margin
override: setup +13.2 ps at SS, hold +5.2 ps at FF, static IR drop 1.57% on
VDD and 1.26% on VSS. The project's checks of the same run passed (floorplan
11 of 11, scan shift of the final netlist through all 8 chains, four-state
reset, view check 62 of 62) except the RC correlation of requirement 9
(E2), 78.6% of nets within 10% against 95%, which is missed after three
attempts and stands in `signoff/pending` under the project's key
`rc_correlation`. The design counts as signed off only when sign-off and
the project's own checks pass on the same run, so `make signoff` exits with
an error and the block is not signed off.

Run12 (RTL of commit 76883e2, views of commit f3e4039) is the last earlier
layout whose sign-off passed (`runs/route_12.rst`); its RTL loses cycles in
a two-chunk alternation near 64 runs. Run16 (the frozen RTL with the earlier
grid) missed the static IR drop, 2.11% on VDD and 2.02% on VSS
(`runs/route_16.rst`). Release 1.0 (commit 6b4e5a3) is of the RTL of commit
87be668, laid out in run11 (`runs/route_11.rst`).

![routed layout of run19, cells by unit](runs/route_19.png)

## Targets and results

Testbench, mutant and coverage figures are of the frozen RTL (commit
e539115) and its testbench, from `make bench`, `make mutants` and `make
coverage` as `make ci` ran them at commit 2c79ef2 (the same figures at commit
e250342). Stage figures marked run19 are of the frozen RTL's layout with the present grid. Every
other figure is of run12 (RTL of commit 76883e2) unless another source is
named. Sign-off figures are `signoff run`
with extracted parasitics, in the functional (func) and scan shift (shift)
modes.

| target | requirement | measured | source |
|---|---|---|---|
| update interval, chunks of up to 64 runs | at most 10 cycles | 10.000 cycles from the 21st acceptance (9.96 from the first) | `make bench` |
| sustained two-chunk alternation, 3,000 updates of 24 to 64 runs beside 60 small chunks | at most 10 cycles | 10.000 cycles from the 101st acceptance, 0 cycles over | `make bench` |
| two-chunk alternations at 62 to 64 runs, three pairs of 1,000 updates after 3,000 on 16 chunks | at most 10 cycles | 10.000 cycles from the 41st acceptance, 0 cycles over | `make bench` |
| two-chunk alternation | at most 10 cycles | 10.000 cycles from the 21st acceptance (9.79 from the first) | `make bench` |
| three-chunk rotation | at most 10 cycles | 10.000 cycles from the 21st acceptance (9.90 from the first) | `make bench` |
| update interval, full chunks | at most 18 cycles | 17.993 cycles from the 21st acceptance (17.55 from the first) | `make bench` |
| latency, acceptance to swap | at most 40 cycles | 38 cycles | `make bench` |
| link-RAM accesses per update | 8 on average (plan) | 0.18 | `make bench` |
| testbench | every run passes | 16 of 16 items | `make bench` |
| gate-level simulation | every run passes | 24 of 24 items, synthesized and final netlist | run19 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `make mutants` |
| coverage | 90% of lines and branches | 99.90% of lines, 99.62% of branches | `make coverage` |
| setup at SS after placement | margin of 70 ps | +74.7 ps | run19 |
| setup at SS after the clock tree | margin of 40 ps | +48.5 ps | run19 |
| setup at SS at global route | margin of 20 ps | +46.5 ps; hold +8.0 ps at FF | run19 |
| global-route overflow | none | 0 on every layer | run19 |
| setup and hold, final stage | margin of 0 | +13.2 ps at SS, TNS 0; hold +5.2 ps at FF, +6.8 ps at SS (flow constraints, extracted) | run19 final stage |
| setup after extraction, func | margin of 0 | WNS +13.2 ps at SS, TNS 0; +175.4 ps at TT; +233.5 ps at FF (outputs included) | run19 sign-off |
| hold after extraction, func | met | +5.2 ps at FF, +6.8 ps at SS, +13.6 ps at TT | run19 sign-off |
| setup after extraction, shift | margin of 0 | +7,166.6 ps at SS, TNS 0; +7,262.0 ps at TT; +7,316.0 ps at FF | run19 sign-off |
| hold after extraction, shift | met | +5.2 ps at FF, +6.8 ps at SS, +13.6 ps at TT | run19 sign-off |
| port registers' clock skew | within 45.5 ps of the mean | clk_core 22.8 ps at SS, 18.0 ps at TT, 15.0 ps at FF (648 registers); clk_cfg 16.0, 14.1, 13.4 ps (68; limit 250 ps) | run19 sign-off |
| clock slew | at most 60 ps | 46.2 ps at TT | run19 sign-off |
| slew and capacitance | Liberty's limits | 0 pins over; worst slew 299.5 ps at SS (limit 320) | run19 sign-off |
| static IR drop | at most 2% | VDD 1.57% (11.0 mV) at `clkdelay_529` (325.1, 152.6 um); VSS 1.26% (8.8 mV) at a clk_core tree buffer (217.6, 157.7 um) (run16, earlier grid: 2.11% and 2.02%, missed) | run19 sign-off |
| routing rules | clean | 0 violations, 0 opens, 0 shorts; 1,122,456 um of wire, 1,381,230 vias | run19 sign-off |
| DRC | clean | 0 judged markers on 177 of 882 windows; 119,066 more in 18 rules that stock blocks break too, not judged | run19 sign-off |
| LVS, RTL comparison, equivalence | pass | pass (7, 6 and 6 items; compared with scan_en = 0) | run19 sign-off |
| scan shift, final netlist | every chain shifts | 8 of 8 chains, 64 bits each, simulated in 1,529 s | run19 (`make scan_shift` in `make signoff`) |
| four-state reset | no control output unknown | 5 of 5 known within 200 core cycles after reset (synthesized netlist) | run19 (`make four_state` in `make signoff`) |
| timing models and abstract | agree with the block | 62 of 62 items within 2 ps; fails on the damaged copies | run19 (`make view_check` in `make signoff`, `make view_check_bad` after it) |
| RC correlation at global route | 95% of nets over 2 fF within 10%; 200 worst slacks within 20 ps | 78.6% of 48,922 nets; 180 of 200, up to 47.3 ps (missed; 20.0% of nets miss on coupling) | run19 (`make rc_correlation` in `make signoff`) |
| power | reported | 104.0 mW at TT on the workload run (SRAM power only as their views and the assumed figures state, an estimate) | run19 sign-off |
| utilization | 46%, floorplan check 45 to 47% | 46.81% (run12: 46.91%) | run19 final stage |
| SLVT share | at most 25% of cells | 2.2% (2,863 cells) | run19 final stage |
| cells | about 50,000 (estimate), 100,000 ceiling in the limits | 129,317 in the final stage's count; 101,942 logic cells by sign-off's count (limit 150,000) | run19 final stage and sign-off |
| outline | 2:1, long edge north | die 419.04 x 209.52 um (87,797 um2), core 410.4 x 205.2 um | run19 sign-off |
| flow time | a clean `make signoff` under 6 h, no stage above 40 GB | run12: stages 4 h 0 min (14,409 s, summed from each stage's log), sign-off run 59 min: 4 h 59 min, in parts; peak 38.26 GB (ECO). Run16: stages 5 h 12 min. Run17: 67 min to global route, detailed route over 4 h 25 min, not finished (missed on that machine). Run19: `make views` from an empty build folder 3 h 52 min (13,944 s, detailed route 9,353 s), then `make signoff` on that build 72 min: 5 h 5 min in two commands with the views' commit between; peak 39.50 GB (ECO); its first build's detailed route took 26,848 s on a machine of 2.0 GHz | run12, run16, run17 and run19 logs |

`runs/signoff.csv` holds run19's figures, as `signoff run --record`
wrote them in its `make signoff SIGNOFF_ARGS=--record`. It is
generated, and is renewed only by such runs. The worst setup and hold paths of run19's
final stage are in `runs/route_19_paths.txt` (run12's in `runs/route_12_paths.txt`).

## RTL freeze

The RTL is frozen at commit e539115: the files that `design.json` lists
are unchanged from that commit on. It changes the RTL of the first freeze
(commit 60b230f) in these places, each with its reason:

| change | reason |
|---|---|
| the table writer's output stage is a two-beat buffer whose clock-gate enables come from registers, and its selects are registered copies, one per group of 64 output bits | port-register skew in eco-6 (the tw_ready enable had forced a late clock on the output-data group), and eco-6's worst path, a lane select with 521 loads |
| a direct follower's bound is counted against the followed image's bitmap once its count is known | design review C2: a delete that follows an add on the same chunk was dropped in a full pool |
| a `CONTROL.INIT` write that meets an accepted update is rejected, and `upd_ready` is held low while the write is decided | design review C5: an update accepted in the cycle of the write ran on beside the initialization |
| the packer's last placed entry is zero instead of a read past its placement array | a failing report: an unknown entry went out past the last run or into the next beat's first word (`packer_padding`) |
| the writer reads and offers a slot's swap only while that swap has not been sent | a failing report: with four swaps sent while the oldest slot waited for its upper-part free, a swap beat carried an earlier update's lane (`swap_lane_upper_free`) |
| a swap beat transferred during recovery restarts the quiet count | a failing report: its acknowledge came after recovery, retired the next swap and freed a block still in use (`swap_ack_after_recovery`, design review C8) |
| the allocator refills empty ready registers ahead of queued frees | a failing report: two chunks alternating near 64 runs lost cycles, 21 over 2,899 updates in the testbench case (`sustained_interval`, design review S4) |
| the allocator parks up to four freed blocks whose ready register is full, merges a buddy's free with a parked block in one step, and refills an empty ready register from a parked block before its list | a failing report: two chunks alternating near 64 runs still lost cycles, since each update freed two blocks and each merge waited on an unlink from a list (`alternation_near_64`, design review S4) |

The testbench case named with each of the four changes before the last fails
on the RTL of commit 87be668 and passes on that of commit 76883e2.
`alternation_near_64` fails on the RTL of commit 76883e2 (1,998 cycles over
10 per update in 2,959 updates inside `+test=review`) and passes on that of
commit e539115.

A later RTL change needs a reason from a report, a review finding or a
failing test.

The outline follows from the cell area measured at global route of run
cts-12, 20,511.9 um2 of standard cells and taps, and 18,194.4 um2 of macros.
At 46% utilization the core needs 84,144 um2, which on the row and site grid
gives a core of 410.400 x 205.200 um and a die of 419.040 x 209.520 um
(87,797 um2), long edge north. Runs up to route-4 and its ECO built the
core sized from the synthesized area (392.1 x 196.0 um). The floorplan script
now builds the frozen outline (`flow/outline.tcl`), first in run route-5.

## Open items

- The static IR drop of run19, 1.57% on VDD and 1.26% on VSS, rests on
  feed points held ideal at the bumps and on SRAM power that only their
  typical views and assumed figures state (see the integration notes).
- RC correlation (requirement 9) is missed: 78.6% of 48,922 nets within 10%
  and 180 of 200 slacks within 20 ps (largest difference 47.3 ps) on
  run19's full route before the ECO (`make rc_correlation`,
  `runs/rc_correlation_run19.txt`); by `make rc_causes`, 9,794 nets
  (20.0%) miss on coupling and 694 on short nets or a changed layer
  (`runs/rc_causes_run19.txt`). Run16 gave 78.3% and 172 of 200, run12
  77.5% and 152 of 200, run11 77.5% and 122 of 200. In
  run6's records, 93% of the missed nets followed their global route in
  length and layer, and no set of per-layer values fitted to route-5 brings
  more than 78.2% within 10% (`runs/rc_2.rst`). It is missed after three
  attempts and stands in `signoff/pending`, so the block is not signed off,
  and `make signoff` exits with an error although sign-off passes.
- The first ECO of run12 put a clock buffer in front of a distant register
  whose clock slew was within the limit, and its route then left -6.1 ps of
  hold at FF, which no stage failed on: the final stage reports hold but
  holds only setup to a margin. The ECO now buffers far sinks only above
  55 ps of slew at SS, and the route repair repairs setup or hold under
  0 ps on the routed wires. The route repair's timing repair has run only
  up to its route, on the first ECO's database; its route, and a hold
  check that fails a stage, have not run.
- Run19's flow time, 5 h 5 min (`make views` from an empty build folder
  3 h 52 min, then `make signoff` on that build 72 min), is under the
  six-hour target on a machine of 15 EPYC cores, but it took two commands
  with the views' commit between, so no single uninterrupted `make signoff`
  has shown it. On a machine of 15 cores at 2.0 GHz the same detailed route
  took 7 h 27 min, and run17's clean `make signoff` there was cut off in the
  detailed route, so the target is missed on that machine
  (`runs/route_17.rst`, `runs/route_19.rst`). The ECO's peak was 39.50 GB
  in run19, 0.5 GB under the 40 GB bound (run11's route repair, which routed
  685 nets again, 39.89 GB).
- The clock-tree stage's `repair_design` crashed (signal 11) on run12's tree
  in the session that built and edited the tree, twice. The repairs now run
  in a session of their own, which ran through; the cause inside the tool
  is not known.
- Global route had less room in run12 than in run11 (setup +31.4 against
  +42.4 ps, hold +6.7 against +12.0 ps at FF); extraction then read setup
  -0.1 ps and hold +0.9 ps, and the ECO repaired them (+13.2 and +5.3 ps).
  The final hold of +5.3 ps at FF is the run's smallest margin.
- In pools with no free block of the follower's provisional order (nearly
  full pools, or three blocks), a direct follower in a two-chunk alternation
  still waits for the count of the image that it follows and loses cycles;
  the requirement's interval assumes no pool contention, and no testbench case
  judges this.
- `packer_padding` fails on the RTL of commit 87be668 only because the
  testbench's simulator gives the unknown entry a value; a simulator that
  reads it as zero passes it.
- `sustained_interval` passed inside `+test=review` on the RTL of commit
  76883e2, although run alone it lost 1 to 759 cycles over 2,899 updates for
  seven of eight seeds; sign-off runs only the former.
- `status_busy` can fall for a cycle or more and rise again for four, once for
  each refill of a ready register after the last block is returned, as the
  interface description states. Every test holds `status_busy` to the
  interface's idle bound of 1,375 cycles after the last acknowledge; the
  largest figure seen is 484 cycles (`+test=review +seed=2`, in
  `swap_lane_upper_free`, over review seeds 1 to 4 and every other test with
  seed 1, at commit e250342). No test comes near the allocator's worst case
  behind the bound, and stretches after which a reserve rebuild may follow
  are not measured.
- The testbench's runs took 70 s in all in `make bench` beside a layout run
  (`+test=review` alone about 37 s), over the 40 s after which sign-off notes
  that gate-level simulation and mutants slow down. The cases of the
  repairs run inside `+test=review`, since sign-off allows 12 runs.
- Losses from global route to extraction are larger than the global-route
  targets allow for: setup lost 41.6 ps in run9 (run8 30.1 ps), hold on
  long-wire paths up to 18.8 ps against 12 ps of room, and the extracted slew
  of `scan_en` leaves up to 1.44 times the estimate, so the ECO repairs and
  routes again, and the route repair fixed a slew that the ECO's own repair
  left (`runs/route_9.rst`, `runs/route_10.rst`). Global route's second slew
  repair, which cleared run9's three slew pins at global route in a trial, is
  not in the flow.
- The ECO's router stopped with DRT-1231 on scan-enable pins of registers
  that its repair left alone in run7, run8, run9 and run11 (not in run12);
  the fallback takes up the wires around the pin and routes again, about 25
  minutes each time. The cause is not found.
- The outline is frozen, and the park adds 80.8 um2 of synthesized area.
  Run12 ended at 46.91% against the floorplan check's upper bound of 47%;
  run15 (the park with a request path through it, commit 81bbb03) reached
  47.17% at global route. Run16 (commit a6ed1ac) stood at 42.48% after
  global placement and 46.81% at global route, and CI now holds the global
  placement to 41.67% +- 1, the target less run16's 4.33 points of later
  growth to global route. Run19's final block stands at 46.81%, 0.19
  points under the bound. Global route's hold room is 8 ps instead of 12
  since commit a6ed1ac, so more of the hold loss from global route to
  extraction falls to the ECO. In run19, extraction read -0.8 ps of hold at
  FF and +4.1 ps of setup at SS, and the ECO's 15 hold buffers took hold to
  +5.2 ps, 0.2 ps over the ECO's own margin of 5 ps (run16: +4.7 ps, under
  it; no stage fails on that).
- Between global route and extraction, setup lost 46 ps in run6 on the stall
  register `datapath_enable`'s fanout (`runs/grt_loss_1.rst`); replicating it
  in the RTL is the fix at the cause, not done, since the RTL is frozen.
  Run12's worst setup path is in the command intake (`count_bank[0]` to
  `count_bitmap[207]`, +13.2 ps).
- The cell count, 130,653 placed with taps, is 2.6 times the estimate of
  about 50,000; sign-off's size check counts 101,096 logic cells, within its
  limit of 150,000.
- The mutant draw of the frozen RTL leaves no survivor. Before the
  testbench had `small_block_lists`, two survived in the allocator's flag
  banks (an order-0 and an order-1 flag written with a neighbour's), since
  the park keeps most small blocks off the lists. The case sees a false
  clear of an order-1 flag only in region 25 of the pool, and it does not
  reach a false set of an order-1 flag. The survivor of run12's draw, not
  in the present one, is `stored_order == 3'(order)` stuck at 1 in the
  allocator's order-0 flag bank. It sets an order-0 flag only at the base
  of a listed larger block, so it can be seen only after a free of a word inside
  a free block, which the interface does not allow. `make mutant_proof`
  builds a miter of the allocator and the mutant with frees held to granted
  words. Its bounded check finds no difference at the allocator's outputs
  in 12 cycles from reset, which is shorter than a list, split, grant and
  free sequence, and its induction does not close, so the target fails as
  undecided and the mutant is not proven equivalent. `make
  mutant_proof_bad` sees the caught mutant on the same line differ.
- The timing models carry no early clock-to-output, so a hold check at the
  chip level against the block's outputs is optimistic (see the integration
  notes).
- DRC ran on 177 of the die's 882 windows, as sign-off draws them, and the
  SRAM macros are black boxes taken as their LEF pins.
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
of the synthesized netlist with its damaged copy, and the floorplan check
on the global placement, whose utilization is held to the target less the
share that the later stages add, with the check seen to fail on a copy with
two points more cells (`make test_checks CASES=gpl_more_cells`). On
a clean clone with an empty build folder and an empty home folder it took
16 to 24 minutes (commits c6623e4, 30f62e2 and d98873d) on 15 threads at low
priority beside other runs, 38 minutes (commit 6f0e0d0) beside a full
detailed route on fourteen threads, and 31 minutes (commit cd91b13, the
commit of run10's sign-off run) beside that sign-off run.

Other targets:

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, global placement, scan stitching and placement |
| `make final` | clock tree, global route, one full detailed route, the timing and electrical ECO, the route repair, fill, extraction and GDS |
| `make eco` | the ECO stage alone on `5_route.odb`: extraction in a session of its own, then repair with unchanged cells locked, and a route of the touched nets only |
| `make route_repair` | repairs the router violations and the slew and capacitance violations that the ECO's route left, and routes only the nets around them |
| `make test_checks DB=... [CASES=...]` | the floorplan and flow checks on damaged copies of a placed database, all cases or the ones named |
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
| `make mutant_proof`, `make mutant_proof_bad` | the bounded check and induction of the surviving allocator mutant, and its check on a caught mutant (about 20 and 10 minutes) |

A stage that misses its setup margin fails. `MARGIN_CHECK=warn` lets an
exploratory run go on, and `make signoff` never sets it.

## Tools

The project needs the installed tools below and nothing else:

- `signoff`, the project's sign-off command
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`
- `rumur` (Debian package) for `make model`
