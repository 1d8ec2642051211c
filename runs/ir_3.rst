Run6: static IR drop of the present grid
========================================

The grid of route-5 was measured in ir-2 with a via between M1 and M2 at
every crossing of rail and strap. Since then the rails take their M2 vias
only every 0.54 um, which cut the router's memory (``runs/mem_1.rst``). Run6
is built on that grid, and its power-grid database is byte-identical to
run7's, with the same feed points (``signoff/rebuild_engine.power.toml``).

Sign-off's IR check was run alone on run6's routed database, before any
ECO (``signoff run signoff/rebuild_engine.toml --only ir -D
database=build/flow/5_route.odb``, 491 s):

::

    drop/VDD  1.9276 % (at most 2), 13.5 mV at clkbuf_sram_u_run_bank0_u_macro (232.74, 86.13)
    drop/VSS  1.863 % (at most 2), 13 mV at clkbuf_leaf_106_clk_core_regs (217.296, 124.2)
    note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 108 points of power.sources

======  ==========================  ==========================
rail    ir-2 (route-5, every via)   ir-3 (run6, sparse vias)
======  ==========================  ==========================
VDD     1.90%                       1.93%
VSS     1.72%                       1.86%
======  ==========================  ==========================

Both rails meet 2%, with 0.07 and 0.14 points to spare. The sparse rail vias
cost 0.03 points on VDD and 0.14 on VSS. The check then reported that nothing
fails under the pending row for IR, and the row was removed. The drop of the
final, ECO-repaired block is measured by its sign-off run.
