drt-1: more free tracks on M2 and M3
====================================

Route-2's first detailed-routing pass left 56% of its 49,383 violations on
M2, which carried 18% of the wire, and most of them were end-of-line
keep-outs and shorts beside cell pins. Global route had kept a quarter of
every layer free, filled M2 to 25.8% and M3 to 29.9%, and left M7 at 2.6%.

This trial session took the global-route checkpoint of cts-12, routed it
globally again with 60% of M2, 40% of M3, 30% of M4 and 15% of M5 to M7 kept
free, and started detailed routing on eight threads. The global route had no
overflow and moved wire upward::

    M2              767632        246429           32.10%             0 /  0 /  0
    M3             1638124        539664           32.94%             0 /  0 /  0
    M4             1473489        387180           26.28%             0 /  0 /  0
    M5             2012370        336533           16.72%             0 /  0 /  0
    M6             1493851        321508           21.52%             0 /  0 /  0
    M7             1512507         48828            3.23%             0 /  0 /  0
    Total          8897973       1880142           21.13%             0 /  0 /  0

Demand on M2 fell from 405,311 to 246,429 tracks and on M3 from 644,167 to
539,664, while M5 to M7 took up the rest. The first detailed-routing pass
then ran as follows, against route-2 on four threads:

========  ===========================  ===========================
share     route-2 (0.25 everywhere)    drt-1
========  ===========================  ===========================
20%       10,591, 10:12, 30.4 GB       7,512, 5:05, 32.7 GB
30%       12,164, 13:44, 30.4 GB       8,692, 6:53, 32.7 GB
50%       22,344, 30:43, 35.6 GB       15,171, 16:37, 37.7 GB
60%       22,658, 37:03, 35.7 GB       15,383, 20:15, 37.8 GB
70%       22,658, 56:49, 38.2 GB       15,383, 31:22, 40.6 GB
========  ===========================  ===========================

Each cell gives the violations so far, the elapsed time of the pass and the
router's memory. At 70% of the die the trial had 32% fewer violations. On
twice the threads it took 55% of the time, so the work per thread was about
the same, and the memory grew by 2 to 3 GB rather than with the threads.

The session was stopped at 70% of the pass by the memory guard of the
exploratory runs, which ended any run of the working checkout when less than
4 GB was free, while a CI run and sign-off's RTL comparison used the rest of
the machine. Neither the end of the pass nor timing after repair with these settings was
measured. ``flow/global_route.tcl`` now keeps these shares free, and the next
run's global-route stage shows what they cost in timing.
