# Route-table rebuild engine

`rebuild_engine` rebuilds the compressed stride-8 chunks of a switch ASIC's
route table. It takes route updates on a 64-bit stream, reads the chunk's old
bitmap and runs from its mirror SRAMs, applies the change, re-encodes and packs
the result, writes it to a newly allocated block of a buddy-managed run pool
over a 256-bit table-write bus, and swaps the chunk's pointer last. Old blocks
are freed once the lookup pipeline acknowledges the swap. The block is one flat
level in ASAP7 at 1.1 GHz, with ten SRAM macros, built from SystemVerilog
through the project's own Yosys and OpenROAD Tcl flow.

**Status: not signed off.** The design is at its first integration. The table
below gives what has been measured so far, and the list of open items what is
missing.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| update interval, chunks of up to 64 runs | at most 10 cycles | not yet measured | |
| update interval, full chunks | at most 18 cycles | not yet measured | |
| latency, acceptance to swap | at most 40 cycles | not yet measured | |
| setup at SS after placement | 70 ps margin | not yet run | |
| utilization | 46% | not yet run | |
| SLVT share | at most 25% of cells | not yet run | |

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
