Integration notes
=================

The chip carries two copies of ``rebuild_engine``, one beside each lookup
pipeline. This page lists what you must do at the chip level for the engine to
work as the interface description says.

Placement
---------

Place both copies in the same orientation (R0), north edge toward the lookup
pipeline. The north pins follow the lookup pipeline's interface order from west
to east, and a mirrored copy would reverse that order against an unmirrored
neighbor. They stand in two groups at a pitch of 0.576 um: the update stream
over the bitmap banks, and the swap acknowledge, status and table-write bus
from the first run bank to the east end of the edge. The exact pin positions
are in the abstract (LEF) that the flow writes, so place the lookup pipeline's
matching pins from it.

Clocks and resets
-----------------

``clk_core`` enters at the middle of the south edge and ``clk_cfg`` at the west
end of it. The two clocks are asynchronous and both must run whenever either
reset is asserted or released. Hold each reset low for at least 20 ns. Route
``scan_en`` low in functional mode.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views``:

==========================  =====================================================
file                        contents
==========================  =====================================================
``rebuild_engine.gds``      the layout, with the kit's layer map
``rebuild_engine.lef``      the abstract, pins on M4 (west) and M5, M9 supply straps
``rebuild_engine.v``        the netlist, without fill and tap cells
``rebuild_engine.sdc``      the functional constraints
``rebuild_engine_SS.lib``   the timing model at SS, with the extracted parasitics
``rebuild_engine_FF.lib``   the timing model at FF, with the extracted parasitics
``rebuild_engine_*.spef``   the parasitics of the routed block
==========================  =====================================================

Each timing model is written in a session with only its own corner loaded,
because with both corners loaded the fast model can take the slow
clock-to-output delays, which would hide hold misses at the chip level. The
models leave the port drivers out, so the chip level times the drivers itself.

The port budgets count from the mean clock arrival at the block's registers,
which the clock-tree stage of run route-2 put at 601 ps after the
``clk_core`` pin and 249 ps after the ``clk_cfg`` pin at SS, before
extraction. Balance the chip's clock tree so that the engine's registers sit
at the same arrival as the lookup pipeline's, or the budgets in the interface
description no longer hold. Flat timing across a hierarchy does
not apply, because the block is one flat level.

Lookup pipeline
---------------

The lookup pipeline must:

- accept table-write beats in order, and apply a swap beat (``tw_kind`` 2) as the
  atomic commit of a chunk,
- treat the rebuild that follows a reserve use (interface description,
  Allocation and pool exhaustion) like any other update: its beats carry the
  chunk's unchanged image, and its swap is acknowledged as usual,
- acknowledge every swap beat exactly once, in swap order, with the swap's
  chunk, once every lookup that was in flight when the swap beat arrived has
  finished,
- never send an acknowledge that no swap beat asked for, since an extra
  acknowledge that names the oldest swap's chunk cannot be detected and frees a
  block that lookups may still read,
- keep its longest acknowledge delay below the ``ACK_QUIET`` count that software
  programs,
- accept that after a core reset of the engine, initialization invalidates every
  chunk pointer before any update is carried out.

Software
--------

After power-up or a core reset, write ``RUN_BASE``, ``BITMAP_BASE``,
``POINTER_BASE``, ``POOL_BLOCKS``, ``ACK_TIMEOUT`` and ``ACK_QUIET``, then write
1 to ``CONTROL.INIT`` and wait for ``STATUS.READY``. Clear ``ERROR`` bits by
writing ones. After an acknowledge error, blocks leak until the next
initialization. ``LEAKED_BLOCKS`` tells you how many.
