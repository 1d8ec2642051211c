Integration notes
=================

The chip carries two copies of ``rebuild_engine``, one beside each lookup
pipeline. Each copy takes route updates from its lookup pipeline on the north
edge and writes the rebuilt chunks back to it over the table-write bus on the
same edge. This page gives what you must do at the chip level for the engine
to work as the interface description says.

Figures below come from run19, the layout of the RTL frozen at commit
e539115 with the present power grid, on its routed database, its sign-off
run and its hand-off views, unless another run is named. Outline, pins and
supply straps are those of run10 to run16 as well: run19's abstract is byte
for byte the committed one of those runs.

Placement
---------

Place both copies in the same orientation, R0, with the north edge toward the
lookup pipeline. The north pins follow the lookup pipeline's interface order
from west to east, so a copy mirrored about its vertical axis would reverse
that order against its neighbor, and one flipped about its horizontal axis
would turn the pins away from it.

========  ==============================
outline   run19
========  ==============================
die       419.040 x 209.520 um
core      410.400 x 205.200 um
========  ==============================

Pins
----

Every signal pin sits on the die edge. The M5 pins are 0.024 um wide and
0.4 um deep (two of the south pins 0.084 um), the M4 pins 0.084 um deep and
0.024 um wide. The view check (``make view_check``) holds the abstract's 461
signal pins to the routed database in name, direction, layer and side, and
the north pins to the same order.

=====  =====  =====  ==================================  ================================================
edge   layer  pins   ports                               position in run19 (pin centres)
=====  =====  =====  ==================================  ================================================
north  M5     357    ``upd_*``, ``swap_ack*``,           two groups at a pitch of 0.672 um, ``upd_*`` from
                     ``status_*``, ``tw_*``              x = 95.724 to 139.404 um, the rest from 218.844
                                                         to 413.724 um
west   M4     83     ``cfg_*``                           y = 89.436 to 207.372 um at a pitch of 1.008 um
south  M5     21     ``clk_core``, ``clk_cfg``,          ``clk_core`` at x = 208.04 um, ``clk_cfg`` at
                     ``rst_*``, ``scan_*``               27.04 um, ``scan_in`` from 0.73 to 24.92 um, the
                                                         rest from 203.34 to 213.42 um
=====  =====  =====  ==================================  ================================================

The north pins run west to east in this order: ``upd_valid``, ``upd_ready``,
``upd_data[0]`` to ``upd_data[63]``, ``swap_ack``, ``swap_ack_chunk[0]`` to
``swap_ack_chunk[9]``, ``status_busy``, ``status_error``, ``tw_valid``,
``tw_ready``, ``tw_kind[0..1]``, ``tw_mask[0..1]``, ``tw_addr[0]`` to
``tw_addr[15]``, and then ``tw_data`` by entry. Entry e of the low word (bits
16e to 16e+15) is followed by entry e of the high word (bits 128+16e to
128+16e+15), for e from 0 to 7. This is the lookup pipeline's own pin order,
written from its interface, so that the wires between the two blocks run
straight across the boundary. The update stream stands over the engine's
bitmap banks, where the intake reads the pointer and bitmap, and the write
group runs from the
first run bank to the east core edge. Take the exact positions from the
abstract.

Clocks
------

Both clocks enter on the south edge and are asynchronous to each other.

==============  ==========  ==============================  ==============================
clock           period      mean arrival at the port        largest distance of a port
                            registers, SS, TT, FF           register from that mean, SS,
                                                            TT, FF
==============  ==========  ==============================  ==============================
``clk_core``    909 ps      476.6, 362.1, 298.8 ps          22.8, 18.0, 15.0 ps
                                                            (648 registers)
``clk_cfg``     5 ns        206.3, 152.0, 122.9 ps          16.0, 14.1, 13.4 ps
                                                            (68 registers)
==============  ==========  ==============================  ==============================

Arrivals count from the block's clock pin, with extracted parasitics, and are
sign-off's figures for run19 (its clock check, in both modes). The port
registers are the registers that the ports reach or that drive them. The
largest clock slew at a register pin is 46.2 ps at TT. Sign-off's clock
skew figure over the whole tree is 60.4 ps; only the port registers are held
to the mean. Both shift clocks run at up to
100 MHz.

The port budgets of the interface description count from the mean arrival at
the block's port registers:

==============================================  ========  ===============
ports                                           clock     outside delay
==============================================  ========  ===============
``upd_valid``, ``upd_data``, ``swap_ack*``      core      360 ps
``upd_ready``                                   core      360 ps
``tw_ready``                                    core      410 ps
``tw_*`` outputs, ``status_*``                  core      410 ps
``cfg_*``                                       cfg       2.5 ns
==============================================  ========  ===============

Drive every input with at least a ``BUFx4_ASAP7_75t_R`` and load every output
with at most 3 fF. Balance the chip's clock tree so that the lookup
pipeline's registers are clocked with the engine's mean port-register
arrival, 476.6 ps after the engine's ``clk_core`` pin at SS, 362.1 ps at TT
and 298.8 ps at FF, or the budgets no longer hold. (Run12's views had 489.3,
372.5 and 307.8 ps.) (The views of release
1.0, run10, had 466.1, 355.9 and 294.7 ps.)

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low, and each is
synchronized inside the engine in every domain that uses it. Hold each reset
low for at least 20 ns (four ``clk_cfg`` periods), and keep both clocks
running while either reset is asserted and when it is released. The resets
need no order. Either may be asserted and released alone or with the other,
with the outcomes given in the interface description under Resets. The block
bounds each reset input by one ``clk_core`` period from its pin, with clock
latency ignored and no hold check, so constrain the chip's reset nets the same
way rather than as synchronous inputs.

Scan
----

Every flip-flop is a scan flip-flop, and there are eight chains, each within
one clock domain. Chain i shifts from ``scan_in[i]`` to ``scan_out[i]`` on its
clock's rising edge while ``scan_en`` is high. ``scan_out[i]`` carries the
value of the chain's last flip-flop, inverted on chains 1, 2, 4, 5, 6 and
7 and not inverted on chains 0 and 3, as the stitching found the flip-flops'
outputs. Hold
``scan_en`` low in functional mode. It reaches every scan flip-flop through a
buffer tree and is bounded by 2 ns, the shift mode's scan port budget.

==================  ============  ================  ===========
chains              clock         flip-flops each   total
==================  ============  ================  ===========
1, 2, 4, 5 and 6    ``clk_core``  3,887             19,435
0 and 3             ``clk_core``  3,886             7,772
7                   ``clk_cfg``   73                73
==================  ============  ================  ===========

The lengths and inversions are those of run19's final netlist, through which
the scan shift simulation (``make scan_shift``) shifted 64 pattern bits in
every chain.

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide: 19 VDD straps
centred at x = 8.32 + 21.6k um and 19 VSS straps at x = 6.32 + 21.6k um, for
k = 0 to 18, each from y = 2.151 to 207.369 um. The block's static IR analysis assumes that
the chip feeds each rail from bumps on a grid of 43.2 by 48.6 um, VDD and VSS
side by side along x, each bump landing on a strap of its own net. Each bump
holds its strap at the supply at three points 6 um apart under its 16 um pad.
Your grid must therefore deliver the supply at these points:

======  =====================================  ======================================
rail    straps fed (x of centre)               points on each strap (y)
======  =====================================  ======================================
VDD     8.32 + 43.2k um, k = 0 to 9            18.3, 24.3, 30.3, 66.9, 72.9, 78.9,
                                               115.5, 121.5, 127.5, 164.1, 170.1,
                                               176.1 um
VSS     27.92 + 43.2k um, k = 0 to 8           the same
======  =====================================  ======================================

The block's own drop, from these points to its cells, is held to 2% of the
supply. The drops of the levels add, and a level is signed off at 5% by
default, so the chip's package, bumps and grid may drop at most 3% (21 mV at
0.7 V) up to the feed points. Sign-off measured run19 at 1.57% on VDD
(11.0 mV), worst at the cell ``clkdelay_529`` near (325.1,
152.6) um, and 1.26% on VSS (8.8 mV), worst at a clk_core tree buffer near
(217.6, 157.7) um, with these feed points held ideal. Its grid has M5
straps at the rail ends beside the macros and M8 straps every 10.8 um,
with the same M9 pins as earlier runs.

On the workload run of the testbench, run19 draws 104.0 mW at the typical
corner (sign-off's power check), about 149 mA per rail at 0.7 V. It is an
estimate, because the SRAM power is only what their typical-only views and
the assumed 2.5, 1.5 and 0.8 mW per macro state, and glitches are not
counted.

===============  =========
part             mW
===============  =========
clock            33.4
sequential       14.7
combinational    7.4
SRAM macros      48.6
total            104.0
===============  =========

Leakage is 1.5 mW of the total.

Keep-outs and routing
---------------------

The abstract obstructs every layer from M1 to M9 from x = 0 to 414.720 um over
the full height of the die. The 4.32 um strip at the east edge of the die is
left out, because nothing of the block lies there (its shapes end at the core's
east edge, 414.720 um, in run12's database). Route no chip signal over the block. Its own
signals use M2 to M7, and its grid M1, M2 and M5 to M9. Join the supplies only
at the M9 straps, from the bumps above them, and run no chip strap across the
block on M9 or below. Connect each signal pin from outside the die edge on the
pin's own layer.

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
``rebuild_engine_SS.lib``   the timing model at SS (0.63 V, 100 C)
``rebuild_engine_FF.lib``   the timing model at FF (0.77 V, 0 C)
``rebuild_engine_*.spef``   the parasitics of the routed block, one extraction
                            for both corners, since the kit has one rule set
==========================  =====================================================

The abstract and the two timing models of run19 are committed in
``views/`` (``rebuild_engine.lef`` 74,331 bytes, ``rebuild_engine_SS.lib``
426,690 bytes, ``rebuild_engine_FF.lib`` 425,028 bytes), generated by
``flow/views.tcl`` from run19's final block, of the RTL frozen at commit
e539115; sign-off's rebuilt check held them equal to the ones that run19
built. The abstract is byte for byte the one of run10 to run16. The
views of release 1.0 are those of commit 6b4e5a3. The GDS (283 MB), netlist
(19 MB) and SPEF (260 MB each) are built by ``make views`` and not committed.

Each timing model is written in a session with only its own corner loaded,
because with both corners loaded the fast model can take the slow
clock-to-output, which would hide hold misses at the chip level. The models
leave the port drivers, derates and clock uncertainty out, so your own
constraints add them. The models carry no early clock-to-output, only the
late one.

``make view_check`` timed run19's block and models at nine ports (the views
that run19 built, which sign-off's rebuilt check held equal to the ones
committed in ``views/``), with a tolerance of 2 ps:

===================================================  ==================  ==================
figure                                               SS                  FF
===================================================  ==================  ==================
setup and hold at ``upd_valid``, ``upd_data[0]``,    within 0.01 ps      within 0.01 ps
``swap_ack``, ``tw_ready`` and ``cfg_addr[0]``
(20 figures a corner)
clock-to-output at ``tw_valid``, ``tw_data[0]``,     model 0.18 to       model 0.18 to
``cfg_ack`` and ``cfg_rdata[0]`` (8 a corner)        0.25 ps early       0.25 ps early
early clock-to-output, not in the model              15.0 to 174.2 ps    7.9 to 96.8 ps
                                                     below the late one  below the late one
===================================================  ==================  ==================

The check passed on all 62 items, and failed on copies with the setup of
``upd_valid`` moved by 10 ps and two north pins swapped
(``make view_check_bad``, run after run19's ``make signoff`` on its views). The early clock-to-output of ``tw_data[0]`` lies 174.1
to 174.2 ps below the late one at SS and 91.2 to 96.8 ps at FF, between the
shortest and the longest path from the group read pointer through the output
multiplexer; ``tw_valid``, ``cfg_ack`` and ``cfg_rdata[0]`` differ by 7.9 to
28.4 ps. A hold check at the registers that the outputs reach, made with the
model, is optimistic by as much. Time those paths flat, with the engine's
netlist and parasitics, or keep that margin. Flat timing across the block's
boundary has not been run.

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

Open items
----------

- The models carry no early clock-to-output, only the late one; see Hand-off
  views for the gap.
- Power and the IR drop are estimates that rest on typical-only SRAM views
  and assumed SRAM power.
- The chip's total IR budget and its share for the chip level are taken from
  sign-off's default limit, not from a chip requirement.
- Flat timing across the block's boundary has not been run.
- The SRAM macros are black boxes in the block's DRC and LVS, taken as their
  LEF pins.
