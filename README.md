# Route-table rebuild engine

`rebuild_engine` rebuilds the compressed stride-8 chunks of a switch ASIC's
route table. It takes route updates on a 64-bit stream, reads the chunk's old
bitmap and runs from its mirror SRAMs, applies the change, re-encodes and packs
the result, writes it to a newly allocated block of a buddy-managed run pool
over a 256-bit table-write bus, and swaps the chunk's pointer last. Old blocks
are freed once the lookup pipeline acknowledges the swap. The block is one flat
level in ASAP7 at 1.1 GHz, with ten SRAM macros, built from SystemVerilog
through the project's own Yosys and OpenROAD Tcl flow.

**Status: not signed off.** The RTL of commit b430a14 ran through global
route with every stage margin met (runs place-12, cts-12 and its global
route). On the frozen RTL the clock-tree stage misses its margin by 5.4 ps
(run route-3). A clean
`make signoff` (run route-2, commit 735039a) rebuilt the block to global route,
stopped on the clock-tree margin that cts-12 has since met, and went on with
`MARGIN_CHECK=warn`. Its detailed route was stopped after 3 hours with 36,908
violations left in the second pass, so no routed database, GDS or full
sign-off run of a routed block exists yet. `signoff run` on the global-route
checkpoint passed every check that needs no wires but the RTL comparison,
which the frozen RTL fixes. Figures come from the runs named in the last
column (records in `runs/`).

![placed layout](runs/place_12.png)

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| update interval, chunks of up to 64 runs | at most 10 cycles | 9.96 cycles | bench `+test=workload` |
| two-chunk alternation | at most 10 cycles | 9.86 cycles | bench `+test=hazard` |
| update interval, full chunks | at most 18 cycles | 17.55 cycles | bench `+test=full` |
| latency, acceptance to swap | at most 40 cycles | 38 cycles | bench `+test=latency` |
| link-RAM accesses per update | 8 on average (plan) | 1.74 | bench `+test=workload` |
| testbench | every run passes | 16 of 16 items pass | `signoff run --only bench` (CI) |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `signoff run --only mutants` (CI) |
| coverage | 90% of lines and branches | 99.89% of lines, 99.45% of branches | `signoff run --only coverage` (CI) |
| setup at SS after placement | margin of 70 ps | +74.9 ps, TNS 0 | place-12, route-2 |
| setup at SS after the clock tree | margin of 40 ps | +42.7 ps on the RTL of b430a14; +34.6 ps (missed) on the frozen RTL | cts-12, route-3 |
| hold at FF after the clock tree | met | -0.1 ps (repaired again at global route) | cts-12 |
| setup at SS at global route | margin of 20 ps | +20.7 ps, TNS 0 | cts-12, global route |
| hold at FF at global route | met | +2.4 ps | cts-12, global route |
| global-route overflow | none | 0 on every layer, 19.4% of tracks | cts-12, global route |
| setup after extraction | margin of 0 | not run | |
| utilization | 46% | 45.76% after placement, 50.36% at global route | place-12, cts-12 |
| SLVT share | at most 25% of cells | 2.3% | cts-12, global route |
| cells | about 50,000 (estimate), 100,000 ceiling | 125,041 at global route, plus 10,064 taps | cts-12, global route |
| outline | 2:1, long edge north | core 392.1 x 196.0 um now; 410.4 x 205.2 um proposed at freeze | place-12 |
| detailed route | no violation | stopped, 36,908 violations in the second iteration | route-2 |
| RC correlation, IR drop, DRC, LVS, power | sign-off | not run on a routed block | |

The bench, mutant and coverage figures come from the CI run of commit 735039a
(`signoff run --only lock,design,bench`, `--only mutants` and `--only
coverage`). SLOTS_PER_BEAT is 32.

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

## Open items

- Detailed routing does not finish within a working session. In route-2 the
  first pass took 1 h 45 min on four threads and ended with 49,383
  violations at 42.9 GB, 56% of them on M2, which carries 18% of the wire.
  Global route now keeps more of M2 and M3 free, which gave 32% fewer
  violations at 70% of the first pass (run drt-1), but no run has finished
  detailed routing yet, and the cost of the new setting in timing after
  repair is not measured. Until the router finishes, there is no routed
  database, GDS, extraction, hand-off view or full `signoff run` on a routed
  block. `signoff/pending` lists each check that fails for that reason.
- Sign-off's RTL comparison found 34 registers differing on route-2's
  global-route checkpoint, because synthesis merged two duplicate registers.
  The RTL change of commit 60b230f removes them, and the comparison passed on
  the floorplan database of that RTL, but not yet on a routed block.
- `make signoff` from a clean checkout has run to detailed route once
  (route-2), and stopped on the clock-tree margin, which run cts-12 has since
  met. It must run again from a clean checkout of the present commit.
- The RC correlation (requirement 9) and the scan shift simulation of the
  final netlist wait for a routed block. The RC script's bad-input cases fail
  as they must.
- The cell count is 2.5 times the estimate and over the 100,000-cell ceiling
  of the plan. The datapath alone is about 42,000 cells, and the second
  forwarding image adds 4,096 flip-flops.
- The frozen outline is not yet in the floorplan script, and the floorplan
  check still holds placement to 46% rather than the final block.
- `runs/signoff.csv` does not exist yet, so sign-off's record check fails
  until a full run on a routed block is made with `--record`.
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
| `make final` | clock tree, global and detailed route, fill, extraction and GDS |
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
