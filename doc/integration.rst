Integration notes
=================

The chip carries two copies of ``rebuild_engine``, one beside each lookup
pipeline. Each copy takes route updates from its lookup pipeline on the north
edge and writes the rebuilt chunks back to it over the table-write bus on the
same edge. This page gives what you must do at the chip level for the engine
to work as the interface description says.

The block is not signed off. Figures below come from run eco-6, the last
complete run, on its routed database and hand-off views, unless another run is
named. Eco-6 was built on the core sized from synthesis. The next complete run
builds the frozen outline, and every coordinate given here will then change.

Placement
---------

Place both copies in the same orientation, R0, with the north edge toward the
lookup pipeline. The north pins follow the lookup pipeline's interface order
from west to east, so a copy mirrored about its vertical axis would reverse
that order against its neighbor, and one flipped about its horizontal axis
would turn the pins away from it.

========  ==========================  ==============================
outline   eco-6 views                 frozen outline (route-5 on)
========  ==========================  ==============================
die       400.734 x 200.340 um        419.040 x 209.520 um
core      392.094 x 196.020 um        410.400 x 205.200 um
========  ==========================  ==============================

Pins
----

Every signal pin sits on the die edge. The M5 pins are 0.024 um wide and
0.4 um deep, the M4 pins 0.084 um deep and 0.024 um wide. The view check
(``make view_check``) found the abstract's 461 signal pins equal to the
routed database in name, direction, layer and side, and the north pins in the
same order.

=====  =====  =====  ==================================  ================================================
edge   layer  pins   ports                               position in eco-6
=====  =====  =====  ==================================  ================================================
north  M5     357    ``upd_*``, ``swap_ack*``,           two groups at a pitch of 0.624 um, ``upd_*`` from
                     ``status_*``, ``tw_*``              x = 97.26 to 137.82 um, the rest from 214.48 to
                                                         395.44 um
west   M4     83     ``cfg_*``                           y = 88.43 to 198.30 um at a pitch of 1.008 um
south  M5     21     ``clk_core``, ``clk_cfg``,          ``clk_core`` at x = 208.04 um, ``clk_cfg`` at
                     ``rst_*``, ``scan_*``               27.04 um, the rest in the macro channels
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
first run bank to 1 um inside the east core edge. Take the exact positions
from the abstract. On the frozen outline the pitch becomes 0.672 um, with the
update group from x = 95.7 um and the write group from 218.8 um (route-5
floorplan).

Clocks
------

Both clocks enter on the south edge and are asynchronous to each other.

==============  ==========  ===============================  ===============================  =============================
clock           period      mean arrival at the registers    arrival at the port registers    model's clock tree path
                            SS, FF (TT)                      SS, FF                           SS, FF
==============  ==========  ===============================  ===============================  =============================
``clk_core``    909 ps      505.1, 318.7 (385.1) ps          428.6 to 517.0, 276.0 to         325.6 to 546.9, 213.8 to
                                                             329.9 ps                         367.1 ps
``clk_cfg``     5 ns        208.6, 123.8 (153.3) ps          205.2 to 247.6, 121.2 to         162.9 to 208.4, 105.5 to
                                                             148.5 ps                         137.0 ps
==============  ==========  ===============================  ===============================  =============================

Arrivals count from the block's clock pin, midway between early and late, with
5% derates. The mean arrivals are eco-6's sign-off figures. The port register
arrivals were read with OpenSTA on eco-6's routed database and extracted
parasitics, over the registers that the ports reach or that drive them. In
eco-6 ``tw_ready`` still enabled two clock gates, which were clocked earlier
(295.9 ps and 365.4 ps at SS). From the frozen RTL of commit 87be668 on,
``tw_ready`` reaches only registers. On run8's routed block before its ECO,
sign-off's clock check put the 650 port registers of ``clk_core`` within
15.6 ps of their mean of 465.6 ps at SS, 13.1 ps of 355.5 ps at TT and
11.4 ps of 294.4 ps at FF, and the 68 of ``clk_cfg`` within 14.4 ps of
200.6 ps at SS (run7: 21.5 ps of 468.0 ps at SS). The table above changes to
the figures of the signed-off run once its views are built. Both shift
clocks run at up to 100 MHz.

The port budgets of the interface description count from the mean arrival at
the block's registers:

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
pipeline's registers are clocked with the engine's mean register arrival,
505.1 ps after the engine's ``clk_core`` pin at SS and 318.7 ps at FF, or the
budgets no longer hold. Note that the table-write data registers stand up to
76.5 ps before that mean at SS, against a limit of 45.5 ps, so their data can
reach the lookup pipeline that much earlier than the budgets allow for.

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
clock's rising edge while ``scan_en`` is high, and ``scan_out[i]`` carries the
inverted value of the chain's last flip-flop. Hold ``scan_en`` low in
functional mode. It reaches every scan flip-flop through a three-level tree of
``BUFx6f`` buffers and is bounded by 2 ns, the shift mode's scan port budget.

=======  ============  ================  ===========
chains   clock         flip-flops each   total
=======  ============  ================  ===========
0        ``clk_core``  3,742             3,742
1 to 6   ``clk_core``  3,743             22,458
7        ``clk_cfg``   73                73
=======  ============  ================  ===========

The lengths are those of eco-6's final netlist, through which ``make signoff``
shifted 64 pattern bits in every chain.

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide. Eco-6 has 18 VDD
straps centred at x = 8.32 + 21.6k um and 19 VSS straps at x = 6.32 + 21.6k um,
each from y = 2.151 to 198.189 um. The block's static IR analysis assumes that
the chip feeds each rail from bumps on a grid of 43.2 by 48.6 um, VDD and VSS
side by side along x, each bump landing on a strap of its own net. Each bump
holds its strap at the supply at three points 6 um apart under its 16 um pad.
Your grid must therefore deliver the supply at these points:

======  =====================================  ======================================
rail    straps fed (x of centre)               points on each strap (y)
======  =====================================  ======================================
VDD     8.32 + 43.2k um, k = 0 to 8            18.3, 24.3, 30.3, 66.9, 72.9, 78.9,
                                               115.5, 121.5, 127.5, 164.1, 170.1,
                                               176.1 um
VSS     27.92 + 43.2k um, k = 0 to 8           the same
======  =====================================  ======================================

The block's own drop, from these points to its cells, is held to 2% of the
supply. The drops of the levels add, and a level is signed off at 5% by
default, so the chip's package, bumps and grid may drop at most 3% (21 mV at
0.7 V) up to the feed points. Eco-6 measured 3.22% on VDD (22.6 mV) and 1.84%
on VSS (12.9 mV), on a grid whose rail over the bitmap banks lacked vias. The
power grid stage has been corrected, and the next routed run will be measured.

On the workload run of the testbench, eco-6 draws 103.7 mW at the typical
corner, about 148 mA per rail at 0.7 V. It is an estimate, because the SRAM
power is only what their typical-only views and the assumed 2.5, 1.5 and
0.8 mW per macro state, and glitches are not counted.

===============  =========
part             mW
===============  =========
clock            34.2
sequential       14.0
combinational    6.9
SRAM macros      48.6
total            103.7
===============  =========

Leakage is 1.4 mW of the total.

Keep-outs and routing
---------------------

The abstract obstructs every layer from M1 to M9 from x = 0 to 396.414 um over
the full height of the die. The 4.32 um strip at the east edge of the die is
left out, because nothing of the block lies there (its shapes end at
396.414 um in eco-6's database). Route no chip signal over the block. Its own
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

Each timing model is written in a session with only its own corner loaded,
because with both corners loaded the fast model can take the slow
clock-to-output, which would hide hold misses at the chip level. The models
leave the port drivers, derates and clock uncertainty out, so your own
constraints add them. The models carry no early clock-to-output, only the
late one.

``make view_check`` timed eco-6's block and models at nine ports:

===================================================  ==================  ==================
figure                                               SS                  FF
===================================================  ==================  ==================
setup and hold at ``upd_valid``, ``upd_data[0]``,    within 0.01 ps      within 0.01 ps
``swap_ack``, ``tw_ready`` and ``cfg_addr[0]``
(20 figures a corner)
clock-to-output at ``tw_valid``, ``tw_data[0]``,     model 9.5 to        model 4.5 to
``cfg_ack`` and ``cfg_rdata[0]`` (8 a corner)        11.7 ps late        5.1 ps late
early clock-to-output, not in the model              13.9 to 28.1 ps     8.1 to 16.3 ps
                                                     below the late one  below the late one
===================================================  ==================  ==================

The clock-to-output of eco-6's models counts the 3 fF output load twice, so
the check fails on them with a tolerance of 2 ps. The late figure and that
excess together put the engine's output data up to 40 ps later at SS and
21 ps later at FF than its earliest arrival, which makes a hold check at the
registers that the outputs reach optimistic by as much. Time those paths flat,
with the engine's netlist and parasitics, or keep that margin. Flat timing
across the block's boundary has not been run.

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

- The block is not signed off. Eco-6's sign-off failed on port skew and left
  static IR drop and one router violation (M4 spacing at the link RAM) open.
- The views are eco-6's, on the core sized from synthesis. The frozen outline
  changes the die, every pin position, the north pitch, the M9 straps and the
  feed points, so take the abstract, the models and the feed points again from
  the next complete run.
- The models' clock-to-output is 9.5 to 11.7 ps late at SS and 4.5 to 5.1 ps at
  FF, and ``make view_check`` fails on them. The views stage must write the
  models without the SDC's output load in the parasitics.
- The models carry no early clock-to-output.
- The table-write data registers stand 76.5 ps before the mean clock arrival
  at SS (limit 45.5 ps) and 54.4 ps at TT.
- Static drop on VDD is 3.22% against the block's 2%, which leaves the chip
  less than its 3%. The corrected grid has not been measured on a routed block.
- Power is an estimate that rests on typical-only SRAM views.
- The chip's total IR budget and its share for the chip level are taken from
  sign-off's default limit, not from a chip requirement.
