run6: the frozen RTL through the present flow
=============================================

Run run6 builds the RTL frozen at commit 87be668 with the flow of that
commit: the frozen outline, the stacked link and pointer RAMs ten M4 tracks
apart, the M1-M2 rail vias every 0.54 um (``mem_1.rst``), no output-data
lag in the clock stage, one full detailed route and an ECO that routes only
the nets that it touches. It ran on a clone of the repository at that
commit, with the clock stage's port-register step of commit a77e60c added by
hand before the stage started.

=====================  =========  ========  ===========  ===========  ============
stage                  setup at   margin    hold at FF   cells        utilization
                       SS (ps)    (ps)      (ps)
=====================  =========  ========  ===========  ===========  ============
synthesis              n/a        n/a       n/a          108,805      33,047.2 um2
placement              +75.1      70        n/a          109,247      42.68%
clock tree             +49.9      40        met          123,658      46.28%
global route           +20.7      20        +4.5         124,795      46.38%
=====================  =========  ========  ===========  ===========  ============

Global route left no overflow on any layer. Hold at SS stood at +5.1 ps.

A first attempt, on the RTL of the writer's change alone and with the stacked
RAMs two rows (0.54 um) apart, stopped 28 minutes into its detailed route:

::

   [ERROR DRT-0255] Maze Route cannot find path of net u_pointer_ram.macro_read_data\[15\] in worker of routeBox ( 19950 47880 ) ( 23940 51870 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_pointer_ram.macro_write_data\[61\] in worker of routeBox ( 19950 79800 ) ( 23940 83790 ).

The pointer RAM's pins are 24 nm high on M4, whose tracks are 48 nm apart.
Raised by 0.54 um, 11.25 pitches, every pin lay a quarter pitch off its
track. The gap is now 0.48 um, ten pitches. Up to then the router had used
25.1 GB at 60% of its first pass on twelve threads, where route-5's draft,
on the dense rail vias, used 35.1 GB, and its peak was 29.6 GB.

Port registers
--------------

The clock stage's port-register step (commit a77e60c) moves a port register
that stands more than 25 ps from the mean to a nearby leaf of its own group,
or gives it a leaf buffer on the ungated tree. On the first attempt's
placement it took the 640 port registers from 535.9 to 645.3 ps to 518.6 to
581.4 ps (mean 555.4 ps). On this run's placement it left the three copies of
the read pointer about 110 ps late:

::

   cts: pass 1, 640 port registers, mean 520.3 ps, 507.0 to 604.0 ps
   cts: pass 2, 640 port registers, mean 520.4 ps, 507.0 to 630.2 ps
   cts: WARNING u_table_writer.group_read_pointer\[1\]$_SDFF_PP0_ stays +108.5 ps from the mean, no leaf of its group comes closer

The step aimed the new leaf buffers by the arrival at the driver of the tree
net that it tapped, while the tap lay up to 60 um along that net, tens of
picoseconds later. The step now reads the arrival at the tap itself, places
the buffer there, aims again through the buffer in later passes, and holds
back a register that stays early behind its own buffer with delay buffers
of about 25 ps each. Sessions of the clock stage on this run's placed block,
outside the flow, measured each version:

=========================================  ========================  ==========
version                                    port registers after      mean
=========================================  ========================  ==========
arrival at the tree net's driver           507.0 to 630.2 ps         520.4 ps
arrival at the tap                         460.7 to 540.3 ps         518.9 ps
arrival at the tap, and a search to        507.0 to 594.7 ps         520.1 ps
120 um
arrival at the tap, early registers held   507.0 to 540.3 ps         519.2 ps
back (commit of this record)
=========================================  ========================  ==========

Sign-off allows 45.5 ps either side of the mean. The last version holds the
640 port registers within 21.1 ps of it before repair. The wider search made
things worse, because it took taps far from the register, and was dropped.
The figure after repair, routing and extraction is not known until a full
run with this version reaches sign-off.

Run run6 itself was built with the first version, so its port registers are
expected to miss, and its detailed route, ECO and sign-off measure the rest
of the flow.

Detailed route
--------------

The block was routed once, in full, on twelve threads:

==========  =========  ===========  ============
pass        time       violations   peak memory
==========  =========  ===========  ============
0           41 min     39,181       31.9 GB
1           63 min     5,007        33.4 GB
2           44 min     3,644        33.4 GB
3 and on    29 min     0            33.4 GB
==========  =========  ===========  ============

The router ended with no violation and no antenna violation, after 3 h 1 min
of routing (the stage took 11,229 s with pin access, and 34.2 GB at its
peak by ``/usr/bin/time``). The M4 spacing violation at the link RAM that
route-4 and eco-6 kept is gone with the ten tracks between the stacked RAMs.
Route-4's full route on the dense rail vias had peaked at 47.7 GB.

The stage log of this route was overwritten by a later make call that
started the stage again under another thread count, and was stopped; the
figures above were read from the log while the route ran. The ECO and the
sign-off of this run were not run.
