ir-2: the static drop of the new grid
=====================================

Route-5 is the first run on the grid whose macro halo is 0.5 um
(``ir_1.rst``). Its routed database (the draft route, whose power grid and
placement are those of the final route) was judged by sign-off's IR check
alone, with the activity of the workload run and the 108 feed points per
rail that the configuration held for the old outline:

::

   signoff run signoff/rebuild_engine.toml --only ir -D database=.../5_route.odb

   drop/VDD  1.8953 % (at most 2), 13.3 mV at clkbuf_2_2__f_u_slot_expander.g_history[7].history_clk_clone_7 (234.792, 197.91)
   drop/VSS  1.7217 % (at most 2), 12.1 mV at clkbuf_sram_u_run_bank0_u_macro (232.74, 85.86)

=============  ========================  ========================
rail           route-4 (halo 1 um)       route-5 (halo 0.5 um)
=============  ========================  ========================
VDD            3.22% (22.6 mV)           1.90% (13.3 mV)
VSS            1.84%                     1.72% (12.1 mV)
=============  ========================  ========================

Both rails now meet the limit of 2%, with little to spare. The worst VDD cell
is no longer on a rail without vias. It is a clock buffer near the north edge,
between the bump rows at 170.1 um and the die's top edge at 209.5 um, which
has no bump row above it.

The frozen outline is 27 um wider than the old one, and its grid has a VDD
strap on M9 at x = 397.12 um, on the chip's bump grid of 43.2 um, where the
old die ended. The feed points are now generated from the grid
(``flow/bumps.tcl``), which adds that tenth VDD column. This run did not
have it, and its east edge was fed from x = 353.92 um. The drop with the
generated points has not been measured yet; the next full run measures it.
