Run6: loss from global route to extraction, and a first ECO
=============================================================

Run6 (frozen RTL, first version of the port step) met 20.7 ps of setup at SS
and 4.5 ps of hold at FF at global route. Extracted after its full detailed
route, before any ECO, the same netlist read -24.3 ps and -6.6 ps. The ECO
stage was then run on run6's routed database with six threads, to see its
repair and its route before run7 reaches it.

Where the setup loss goes
-------------------------

The 200 worst setup endpoints were timed in two sessions, once with the
global-route estimate of the flow and once with the extraction of the full
route (``rc/slacks.tsv``, now written by ``flow/rc_correlation.tcl``). The
worst 40 are the enables of the slot expander's history clock gates and
their copies, driven from the register ``datapath_enable``. The worst one:

==========================================  ==========  ==========  =======
part of the path                            estimate    extracted   change
==========================================  ==========  ==========  =======
launch clock at ``datapath_enable``         557.4 ps    515.0 ps    -42.4
data, clock pin to ``u_icg_clone_15/ENA``   583.7 ps    633.7 ps    +50.0
of which ``wire19022`` (2 loads)            108.1 ps    131.7 ps    +23.6
of which the last net (53 enables)          67.8 ps     92.9 ps     +25.1
capture clock at the gate                   1276.1 ps   1246.3 ps   -29.8
setup time of the gate (slew 205 / 280 ps)  86.0 ps     94.9 ps     +8.9
slack                                       +22.0 ps    -24.3 ps    -46.3
==========================================  ==========  ==========  =======

Both clocks arrive 30 to 42 ps earlier with extracted wires than with the
M5 estimate of the clock nets, which gains 12 ps here. The data path loses
50 ps on two long nets of the enable's fanout, and the gate's setup time
grows with the slower slew at its enable. These nets are among the misses of
the RC correlation, which follow their global route and miss on coupling
(``runs/rc_2.rst``). Over the 2,944 endpoints found in both lists, the
extracted setup slack differs from the estimate by -24.8 ps at the 5th
percentile and +22.3 ps at the 90th (median +5.2 ps).

As in route-4, the loss sits on a high-fanout control net into clock-gate
enables: here one stall register fans out to every history gate and its
copies. Replicating ``datapath_enable`` per unit in the RTL would shorten
those nets. It is not done, because the RTL is frozen for the closure run.

Where the hold loss goes
------------------------

At FF, the estimate's hold repair left 2,957 endpoints between 5 and 8 ps.
Extraction took up to 14.9 ps from an endpoint (the 1st percentile lost 7.7
ps), and 370 endpoints fell under the ECO's 5 ps target, 45 of them under
zero. 38 of 2,475 endpoints found in both lists lost more than 7 ps. Global
route now repairs hold to 12 ps (``flow/global_route.tcl``), which is
expected to leave about 40 endpoints to the ECO. This is not yet measured.

The ECO on run6
---------------

==============================================  ===========================
step                                            result
==============================================  ===========================
extraction (one session)                        71 s, 1.2 GB
setup repair                                    4 resized, -24.3 to +13.2 ps
slew repair                                     10 buffers on 7 nets
hold repair                                     381 buffers, -6.6 to +5.0 ps
instances changed, nets touched                 395, 781
nets whose wires were taken up                  389
router pin access                               7 min 45 s
router pass 0                                   30% in 20 min, 2,519
                                                violations, 32 GB
==============================================  ===========================

The router's pass 0 works over the whole die, also where nothing was taken
up, at about the pace of a full route's pass 0 and at the same memory. It
was stopped at 30% of pass 0, because run7's full route needed the memory;
the ECO's route time, its violations after pass 0 and its timing after the
route were not measured. Most of the changed instances were hold buffers,
which the higher hold target at global route should keep out of the ECO.
