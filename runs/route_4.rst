route-4: make signoff from a clean checkout of the frozen RTL
=============================================================

This run is ``make signoff NUM_CORES=8 ROUTE_CORES=12 JOBS=8
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder. The
clone was made at commit 96a4862 and ran ``make place``; it was then brought
to commit 1a3acbe, which changed only the clock-tree script and the
Makefile's sign-off line, and ``make signoff`` went on from the placed
database, whose stage inputs were unchanged. The RTL is the frozen RTL of
commit 60b230f. No make variable that relaxes a margin was set.

Synthesis to global route
-------------------------

=================  =========  ==================================================
stage              time       result
=================  =========  ==================================================
synthesis          77 s
floorplan          15 s       core 392.1 x 196.0 um, die 400.7 x 200.3 um
power grid         140 s
global placement   281 s
placement          355 s      +75.1 ps at SS, 104,509 cells and 10,064 taps,
                              45.75% utilization (margin 70 ps, met)
clock tree         812 s      +47.9 ps at SS (margin 40 ps, met), hold +0.4 ps
                              at FF, 119,895 cells
global route       892 s      +20.8 ps at SS (margin 20 ps, met), hold +4.6 ps
                              at FF, no overflow, 120,821 cells, 49.86%
=================  =========  ==================================================

The placed database is byte for byte that of route-3 in the working build
(six threads there, eight here), and the clock-tree and global-route stages
repeat run cts-14 to the picosecond.

Detailed route
--------------

Twelve threads. Pin access took 4 min 33 s (13.5 min on four threads in
route-2). The router's own lines::

    Start 0th optimization iteration.
      Number of violations = 35968.
      elapsed time = 00:41:40, peak = 45149.71 (MB)
    Start 1st optimization iteration.
      Number of violations = 4562.
      elapsed time = 01:03:13, peak = 47726.67 (MB)
    Start 2nd optimization iteration.
      Number of violations = 3089.

    Start 3rd optimization iteration.
      Number of violations = 57.
    Start 6th stubborn tiles iteration.
      Number of violations = 1.
    ... iterations 7 to 64 left that one
    detail_route: WARNING 1 router violations remain
    flow: detail_route took 11637.56 s, peak memory 48872108 kB

The first pass left 27% fewer violations than route-2's (49,383), with the
layer shares of drt-1, and the third pass brought them to 57. The one left
is a metal spacing on M4 between the link RAM and the net
``u_pointer_ram.macro_read_data[0]`` at 21.0, 44.2 um. The router wrote
1,058 mm of wire (M2 135 mm, M3 320, M4 228, M5 172, M6 178, M7 25, nothing
above M7) and 1,302,911 vias. It peaked at 47.7 GB, the machine's whole
memory.

Fill and extraction
-------------------

The finish stage (587 s) placed 1,282,084 fill cells, extracted the block
with OpenRCX and timed it with the parasitics read into both corners::

    finish: worst setup slack at SS: -9.3 ps
    finish: total negative setup slack at SS: -61.1 ps
    finish: worst hold slack at FF: -9.5 ps
    finish: worst hold slack at SS: -1.3 ps
    FLOW FAIL: finish setup slack -9.3 ps misses the 0 ps margin

The worst setup path runs from ``core_reset`` through the reset fanout into
the enables of the clock-gate copies of the slot expander's history
(R11 ORs the reset into each gate's enable)::

     841.5 ^ wire16561/Y (BUFx24_ASAP7_75t_L)     40.6   57 loads
     987.8 ^ wire16560/Y (BUFx24_ASAP7_75t_L)    146.4
    1091.2 ^ rebuffer16692/Y (BUFx2_ASAP7_75t_R)  103.4  slew 173.1
    1204.6 ^ clone16690/Y (BUFx8_ASAP7_75t_R)     113.4  18 loads
    1210.0 ^ u_slot_expander.g_history[12].u_history_gate.u_icg_clone_10/ENA
     -71.4   library setup time (ICGx1_ASAP7_75t_R)
      -9.3   slack (VIOLATED)

Five such gate enables miss by 5.2 to 9.3 ps. At global route the stage had
met its margin at +20.8 ps with the same cells: the extracted wires behind
``wire16560`` and ``rebuffer16692`` are slower than the estimate. The worst
hold path is a scan input at FF (``job_last[3]`` into ``run_bits[6]/SI``,
-9.5 ps), then SRAM write data into ``u_run_bank3`` (-8.5 ps).

Continued past the margin
-------------------------

``make`` stopped there, before the GDS. The run was continued from the
checkpoint with the same command and ``MARGIN_CHECK=warn``, which only
turns the missed margin into a warning; ``make signoff`` does not set it.
The stream took 22 s (192 cells merged from the kit's GDS), the views about
five minutes, and ``signoff run`` then judged the routed block.

eco-1: a timing ECO on the routed database (trial)
--------------------------------------------------

``flow/eco.tcl`` was written for the misses above and run once as a session
on a copy of route-4's ``5_route.odb`` (six threads), beside the sign-off
run. It extracts the routed block, repairs setup to 10 ps and hold to 5 ps
with those parasitics, legalizes, takes up the wires of every net whose pins
were added, resized or moved and of the router's remaining violation, and
routes them again::

    eco: extracted, setup -9.3 ps at SS, hold -9.5 ps at FF
    repair: worst setup slack 16.7 ps without new SLVT
    Found 595 endpoints with hold violations.
    repair: worst hold slack 5.0 ps at FF, 12.8 ps at SS
    eco: 1621 instances changed, wires of 2446 nets taken up

Its detailed route had reached 10% of the first pass with no violation when
it was stopped after about 20 minutes: at 31 GB beside the sign-off run's
tools the machine used 12 GB of swap. The figures above are the resizer's
estimate on the extracted parasitics, not a timing of the rerouted block,
and the stage is not in the make chain.

Sign-off
--------

``signoff run signoff/rebuild_engine.toml -j 8 --record`` on the routed
block took 1 h 37 min. Its verdict::

    SIGNOFF FAIL rebuild_engine (not signed off): 17 passed; failed: rtl, power,
    lvs, corners, parasitics, record; open: routing, ir, drc, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Each of the six failed checks failed only on its item ``pending/*``
("nothing fails under the pending row ...: remove the row"): they passed on
the routed block, and their rows, written before any routed block existed,
are now removed. The open checks are listed in ``signoff/pending`` with
their figures:

================  ==========================================================
check             route-4
================  ==========================================================
slack, func       setup SS -9.3 ps (16 endpoints, -61.1 ps in all), TT
                  +178.4, FF +229.5; hold SS -1.3 ps (27 endpoints), TT
                  -1.9 ps (1), FF -9.5 ps (55)
slack, shift      setup SS +7,163.9 ps, TT +7,262.4, FF +7,317.5; hold as in
                  func
clocks            port registers up to 49.1 ps after the mean at SS (45.5
                  allowed, 48 of 367), 45.6 ps at TT (1); clock slew 62.6 ps
                  at TT on one pin (60 allowed)
electrical        slew 320.6 ps at SS on 7 pins (320 allowed)
ir                3.23% (22.6 mV) on VDD, 2% allowed
routing           2: M3 corner spacing, M4 spacing at the link RAM
drc               1 judged marker (M3.S.6, the same M3 corner) in 173 of 861
                  windows; 97,099 markers in 18 rules that stock blocks break
                  too are not judged
================  ==========================================================

LVS (metal and vias traced to the cells' pins; the kit has no LVS deck),
the RTL comparison, equivalence, gate-level simulation (24 of 24), the
bench (16 of 16), mutants, coverage, crossings, constraints, power and the
goals passed. Power is 103.65 mW: 69.9 internal, 14.7 switching, 1.4
leakage, of which the clock takes 34.2 and the macros 48.6 (their views'
figures, an estimate). The run wrote 20 figures to ``runs/signoff.csv``.

The scripts of ``make signoff`` then ran on the same checkpoint. The
floorplan check stopped: it counted the fill cells into utilization
(97.76%) and called a wire method that this OpenROAD lacks. Fixed and run
again on ``6_final.odb``, eight of its nine items pass and utilization fails
at 49.86% against 46 +- 1%, because the core is still the one sized from
synthesis. The fixed check failed, as it must, on a copy of the routed
database with one wire added on M8. The RC correlation also failed: it
extracted without a process corner and read no wire capacitance, and it
scaled slacks that were already in ps by 1e12. Both are fixed (see the RC
record below).

RC correlation
--------------

With both fixes, ``flow/rc_correlation.tcl`` ran again on route-4's
checkpoints (the estimate on ``5_grt.odb``, the extraction on
``5_route.odb``) and wrote the first per-layer record,
``runs/rc_correlation_route_4.txt``::

    rc_correlation: 69.1% of 47183 nets over 2 fF within 10%, 62 of 200 slacks within 20 ps
    FLOW FAIL: RC correlation misses its targets

Against requirement 9 (95% of nets within 10%, all 200 slacks within
20 ps) both figures miss. The estimate is high on M2 (mean +8.4%, its wire
part +55%) and M4 (+4.8%, wire +29%) and low on M7 (-9.3%), and the worst
slack moved by up to 82.6 ps. The per-layer RC of the kit's set-up is not
yet tuned to these figures.

The script now also fails where extraction leaves more than a tenth of the
compared nets without wire capacitance, and where a slack lies beyond
100,000 ps. Each was seen to fail on route-4's checkpoints: with the process
corner and SPEF reading taken out of a copy of the script, "22342 of 22342
compared nets have no extracted wire capacitance"; and on the estimate file
of the first run, whose slacks were scaled by 1e12, "slack of
u_table_writer.u_output_data_gate.u_icg/ENA out of range: 20838997000000.0
ps estimated, 103.431488 ps extracted".

Scan shift and four-state
-------------------------

The scan shift simulation of ``6_final.v`` passed: 64 pattern bits through
each of the eight chains (3,742, 3,743 x 6 and 73 flops) in 1,356 s of
Icarus. Its damaged copies (an opened SI, an SE tied low, a flop moved to
the other clock) each failed as they must on the global-route checkpoint of
cts-14. The four-state simulation of the synthesized netlist passed: every
one-bit control output known within 200 core cycles after reset.

``make signoff`` ended with ``signoff: at least one check failed``.
