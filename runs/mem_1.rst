mem-1: the detailed router's memory
===================================

Route-4's detailed route peaked at 47.7 GB of the machine's 48, and eco-6's
full reroute at 45.3 GB. Route-5's global route was routed again in three
trial sessions of ``detailed_route`` to find where the memory goes. Each
reports its memory at every tenth of a pass:

=============================  ===========  ===========  ===========  ==============
session                        threads      10% of       20% of       end of first
                                            first pass   first pass   pass (peak)
=============================  ===========  ===========  ===========  ==============
route-5 draft (flow stage)     12           16.5 GB      31.1 GB      35.7 GB (39.8)
full5 (stopped in pass 2)      8            15.9 GB      30.3 GB      36.3 GB (40.0)
sparse rail vias               8            9.8 GB       18.7 GB      not run
=============================  ===========  ===========  ===========  ==============

The memory does not follow the thread count. The router builds the workers
of a whole batch of route boxes and keeps each until the batch ends, so what
it holds grows with the shapes inside the boxes, not with the threads that
work on them. Of the 11.0 million fixed shapes that it loads, 7.0 million
are V1 cuts:

::

   [INFO DRT-0033] M1 shape region query size = 2918100.
   [INFO DRT-0033] V1 shape region query size = 7024677.
   [INFO DRT-0033] M2 shape region query size = 236448.

They are the power grid's via arrays between the M1 and M2 rails, which
overlap along their whole length, so the grid generator put a cut every
45 nm on every rail. With ``-cut_pitch {0.54 0.54}`` on that connection, the
grid rebuilt on the same placed and globally routed block has 0.84 million
V1 cuts and 4.9 million fixed shapes in all. The router then needed 38% less
memory at the same point of its first pass, with the same violation count
there (7,390), so the routing itself did not change.

A fourth session limited the C library's allocator to two arenas
(``MALLOC_ARENA_MAX=2``) on the dense grid, to see whether freed memory
was being held. Its pin access had not ended after 20 minutes, against 8.5
minutes without the limit, and it was stopped.

The power grid now joins the M1 and M2 rails by a via every 0.54 um, so a
cell's supply pin on M1 is at most 0.27 um of rail from a cut. The drop of this grid is measured
by the next full run, whose first pass also shows the router's memory over
the whole route.
