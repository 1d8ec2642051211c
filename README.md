# Route-table rebuild engine

`rebuild_engine` rebuilds the compressed stride-8 chunks of a switch ASIC's
route table. It takes route updates on a 64-bit stream, reads the chunk's old
bitmap and runs from its mirror SRAMs, applies the change, re-encodes and packs
the result, writes it to a newly allocated block of a buddy-managed run pool
over a 256-bit table-write bus, and swaps the chunk's pointer last. Old blocks
are freed once the lookup pipeline acknowledges the swap. The block is one flat
level in ASAP7 at 1.1 GHz, with ten SRAM macros, built from SystemVerilog
through the project's own Yosys and OpenROAD Tcl flow.

**Status: not signed off.** The full design simulates and places, but it has
not been through clock tree, routing or sign-off, and one performance figure
and placed timing miss their targets. Figures below come from the runs named in
the last column (records in `runs/`).

![placed layout](runs/place_1.png)

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| update interval, chunks of up to 64 runs | at most 10 cycles | 11.63 cycles | bench `+test=workload` |
| update interval, full chunks | at most 18 cycles | 17.74 cycles | bench `+test=full` |
| latency, acceptance to swap | at most 40 cycles | 38 cycles | bench `+test=latency` |
| link-RAM accesses per update | 8 on average (plan) | 1.55 | bench `+test=workload` |
| testbench runs | 12 pass | 12 pass | `signoff run --only bench` |
| setup at SS after placement | margin of 70 ps | -155.6 ps | place-1 |
| utilization | 46% | 44.82% | place-1 |
| SLVT share | at most 25% of cells | 0.0% | place-1 |
| cells | about 50,000 (estimate) | 92,709 placed | place-1 |
| clock tree, routing, IR drop, DRC, LVS | sign-off | not run | |

## Open items

- The interval on chunks of up to 64 runs (11.63 against 10) misses the
  specification. An update on a chunk with one other update since the chunk's
  previous update waits for that image to close, because the forwarding buffer
  holds only the last job. The place-1 figures below predate the last RTL
  changes.
- Placed setup misses the stage margin by 225.6 ps.
- Mutants and coverage are not in CI yet.
- After a reserve use by a small chunk, fragmentation can leave no order-5 block
  (design review finding S6).
- Clock tree, routing, extraction, power, IR drop, DRC, LVS, the hand-off views
  and `make signoff` are not built yet.
- The block is flat, so flat timing across a hierarchy does not apply.

## Documents

- `doc/plan.rst`: the specification, with pipeline, memories, clocking and floorplan.
- `doc/interface.rst`: ports, bus, registers and resets, complete enough to verify from.
- `doc/design_review.rst`: findings on the plan and what covers each.
- `doc/protocol_models.rst`: the Murphi models of the swap protocol and the update pipeline.
- `runs/`: the table of runs and a record of each run that decided something.

## Test command

    make ci

`.ci/run` calls it. It runs the testbench through sign-off
(`signoff run signoff/rebuild_engine.toml --only lock,design,bench`), the
mutants, the flow through global placement, `signoff run --early` on the placed
database and the floorplan check. `make signoff` rebuilds everything from a
clean checkout and runs the whole sign-off. `make model` runs the protocol
models (outside CI).

## Tools

The project needs the installed tools below and nothing else:

- `signoff`, the project's sign-off command
- Yosys with `read_slang`, OpenROAD, Verilator, KLayout
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`
- `rumur` (Debian package) for `make model`
