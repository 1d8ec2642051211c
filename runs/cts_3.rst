cts-3 to cts-11: balancing and splitting the gated groups
=========================================================

These runs took the placed database of place-12 (rebuilt unchanged, +74.9 ps)
through the clock-tree stage, and measured the mean clock arrival of every
group of registers at SS. cts-3 and cts-4 stopped before timing repair. A group is a clock gate with the registers below
it, or the ungated register tree of a clock.

cts-3: the tree builder alone
-----------------------------

Three sessions ran ``clock_tree_synthesis`` with ``-sink_clustering_enable
-repair_clock_nets`` as in ``flow/cts.tcl``, once as it is, once with
``-balance_levels`` and once with ``-balance_levels -no_insertion_delay``.
The first two gave the same tree. The tool's latency balancer ran in each::

    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 73 delay buffers
      326.3 setup skew
    trial: setup SS -2609.5 ps, hold FF -83.0 ps
    trial: hold violations 18944, setup violations 25901

The ungated registers came at 540 to 576 ps, and the 212 gated groups of
``clk_core`` had their means anywhere from 454 ps (the table writer's lane
entries) to 609 ps (the command intake's job count). The tool balances the
gates as sinks of a tree of their own and stops there, so a group's own
subtree, which is one to three buffers deep, decides where its registers
land. ``-no_insertion_delay`` left 283 ps of skew and 15,485 hold endpoints.

The worst setup paths were the 26,273 scan-enable pins, 3.9 ns behind the
port. The placement stage had buffered ``scan_en`` for slew only while its
case analysis held it, and the clock-tree stage found only 24 loads on the
port net, so its own tree buffering did nothing::

    repair: scan_en buffered by 0 BUFx6f_ASAP7_75t_L in 0 levels

cts-4: delay chains in front of the early groups
------------------------------------------------

``flow/cts.tcl`` now removes the placement buffers from ``scan_en`` and
builds its tree again (2,184 buffers in three levels). After the tree
builder, it puts a chain of BUFx8 in front of the clock pin of every gate
whose registers are early, and in front of the top buffer of the ungated
register tree, until each group's mean reaches the latest group of its
clock. Two passes take the delay of one buffer (23.6 ps at SS) from the
first::

    cts: clk_core pass 1, 212 groups, mean arrivals 450.2 to 606.8 ps
    cts: clk_core pass 1, 674 delay buffers in front of 208 groups
    cts: clk_core pass 2, 212 groups, mean arrivals 590.9 to 614.9 ps
    cts: clk_core balanced, mean arrivals 603.2 to 626.9 ps

At FF the same groups spread from 323 to 359 ps, because the short chains
speed up more than the loaded tree levels. Hold still failed at 23,953
endpoints, of which 14,432 were scan inputs. The chains had been stitched by
location before the tree existed, so most neighbours sat on different
leaves. Stitching each chain again, leaf by leaf, with its flops and its
last flop kept, brought the count down::

    cts: 20653 scan inputs stitched again, 499 unloaded buffers removed
    trial: setup SS -255.2 ps, hold FF -119.7 ps
    trial: hold violations 11119

The worst hold endpoints are now the write-data pins of the run banks
(1,664 pins, down to -119.7 ps). Each macro clock was aimed at the mean
arrival of its registers at SS and arrived about 85 ps after them at FF, so
the stage now aims each macro 150 ps ahead of its registers. The worst setup
endpoints are clock-gate enables, led by the writer's output-data gate
(-260.7 ps), whose enable logic is 840 ps deep and whose gate is clocked one
subtree ahead of the registers that launch it.

=========================  ===========  ============  ===========
figure                     cts-3         cts-4 before  cts-4 after
                           (tool only)   restitching   restitching
=========================  ===========  ============  ===========
gated group means at SS    454 to 609    603 to 627    603 to 627
setup at SS, no repair     -2609.5 ps    -260.7 ps     -255.2 ps
hold at FF, no repair      -83.0 ps      -119.3 ps     -119.7 ps
hold endpoints at FF       18,944        23,953        11,119
scan-input hold endpoints  not counted   14,432        1,782
=========================  ===========  ============  ===========

cts-5: the whole stage with balanced groups
-------------------------------------------

``make cts`` with the balancing, the new scan-enable tree, the macro lead and
the chains stitched again::

    cts: before repair, setup -251.2 ps at SS, hold -47.8 ps at FF
    repair: worst setup slack -29.4 ps without new SLVT
    repair: worst setup slack -22.2 ps with SLVT
    [INFO RSZ-0046] Found 10885 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 11725 hold buffers.
    cts: worst setup slack at SS: -22.4 ps
    cts: total negative setup slack at SS: -64.0 ps

Only five endpoints failed setup. The worst was ``tw_ready`` into the enable
of the writer's output-data gate, clocked 236 ps ahead of the mean register
arrival because the gate drives a subtree of 256 registers. The next were
the request gates of the bitmap banks (-15.3 ps). Hold repair left input
ports of ``clk_cfg`` at -34.3 ps. The stage script was edited while the run
read it, so the session stopped on a garbled line after its last check and
make removed the checkpoint. The figures above are from its log and report.

cts-6: clock gates split to 32 registers
----------------------------------------

Below a gate of 512 registers the subtree was four buffers deep, and the
gate's clock pin came 170 ps before its registers. The stage now clones
every gate of more than 32 registers before the tree is built and gives
each copy one cluster of registers by location (703 copies). The tree
builder then clusters the gates within 60 um
(``-macro_clustering_max_diameter 60``). The mean arrivals fell from about
610 ps to about 545 ps, and hold endpoints before repair from 10,885 to
1,997::

    cts: 703 clock-gate copies for gates of more than 32 registers
    cts: before repair, setup -1304.4 ps at SS, hold -51.9 ps at FF
    repair: worst setup slack -31.0 ps with SLVT

After repair every endpoint but the output-data gates' enables had at least
30.8 ps. Those enables, now spread over eight copies, missed by up to 31 ps.

cts-7: the output-data group clocked late
-----------------------------------------

The output-data group is balanced 60 ps after the others. Its registers
drive only the ``tw_data`` ports, and their output budget has room::

    repair: worst setup slack 11.8 ps with SLVT
    [INFO RSZ-0046] Found 4453 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5732 hold buffers.
    trial: after hold, setup SS 8.8 ps, hold FF 5.0 ps

The late group gained 43 ps of the 60, and its enables were still the worst
endpoints (11.8 to 20.5 ps), ahead of ``u_command_intake.job_fits``
(30.9 ps).

cts-8: a lag of 100 ps
----------------------

With the output-data group 100 ps late, setup repair reached +30.9 ps, and
the worst endpoints were ordinary data paths. Hold repair then took 22 ps of
it back::

    repair: worst setup slack 30.9 ps with SLVT
    [INFO RSZ-0046] Found 4537 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6687 hold buffers.
    trial: after hold, setup SS 8.8 ps, hold FF 5.0 ps

The worst path after hold repair runs from
``u_command_intake.command_chunk[0]`` to the request gate of a bitmap bank,
and two hold buffers (68 ps) now sit on the flop's output, which also feeds
a short path. The stage therefore runs a last setup pass after hold repair,
with buffer removal off so that no hold buffer is taken out. A session with
``-no_insertion_delay`` as well needed some 5,000 chain buffers in front of
the groups and was stopped before repair.

=========================  ===========  ===========  ===========  ===========
figure                     cts-5        cts-6        cts-7        cts-8
=========================  ===========  ===========  ===========  ===========
clock-gate copies          none         703          703          703
output-data lag            none         none         60 ps        100 ps
setup at SS, no repair     -251.2 ps    -1304.4 ps   not read     not read
setup at SS, repaired      -22.4 ps     -31.0 ps     +8.8 ps      +8.8 ps
hold endpoints at FF       10,885       1,997        4,453        4,537
hold buffers               11,725       not run      5,732        6,687
hold at FF, repaired       -34.3 ps     not run      +5.0 ps      +5.0 ps
=========================  ===========  ===========  ===========  ===========

The paths behind the setup figure of cts-6 before repair were not read.
Setup in cts-5, cts-7 and cts-8 is after hold repair, in cts-6 after setup
repair only.

cts-9 to cts-11: port skew and the output stage
-----------------------------------------------

cts-9 was ``make cts`` with the stage as it stood after cts-8. It kept its
checkpoint, and legalization after the last repair took 2.1 ps::

    cts: worst setup slack at SS: 38.4 ps
    cts: stage margin: 40 ps, missed by 1.6 ps
    cts: worst hold slack at FF: -2.0 ps
    clk_core register clock pins: 26210 pins, mean 542.7, 383.3 to 658.9 ps
    clk_core port register clock pins: 205 pins, mean 608.1, 530.9 to 658.9 ps

The late output-data group put the ``tw_data`` registers up to 116 ps after
the mean arrival, where sign-off allows 5% of the period (45 ps) at port
registers. Setup is now repaired 10 ps past the margin, and the lag had to
come down. Two sessions tried the ways to keep the ``tw_ready`` path without
the large lag:

* cts-10 kept the output stage's two gates whole (not cloned) and lagged
  the output-data group by 40 ps. After the whole stage, ``tw_ready`` into
  the output-data gate was the worst path at +14.9 ps, every other path had
  at least 49.6 ps, hold at FF was +1.2 ps, and the port registers came 588.2
  to 642.5 ps against a mean of 601.2 ps. The latest group is now the
  uncloned output-data group, so every other group was raised to it and the
  mean arrival rose from 542.7 to 601.2 ps.
* cts-11 split the output-stage gates to eight registers a copy with a lag
  of 25 ps. The ``tw_ready`` path stood at -12.1 ps after setup repair, and
  the session was stopped.

The stage now keeps the output-stage gates whole with a lag of 40 ps (cts-10).
The ``tw_ready`` path's 14.9 ps is short of the 40 ps stage margin. It comes
from the plan's choice that ``tw_ready`` drives only the output stage's clock
gates (design review R12): the gate is clocked a subtree ahead of its 256
registers, and the gate's own setup time was 72 to 97 ps in these runs.

=========================  ===========  ===========  ===========
figure                     cts-9        cts-10       cts-11
=========================  ===========  ===========  ===========
output-stage gates         split        whole        split to 8
output-data lag            100 ps       40 ps        25 ps
setup at SS, repaired      +38.4 ps     +14.9 ps     -12.1 ps
                                                     (before hold)
hold at FF, repaired       -2.0 ps      +1.2 ps      not run
mean register arrival      542.7 ps     601.2 ps     not read
latest port register       658.9 ps     642.5 ps     not read
=========================  ===========  ===========  ===========
