rc-2: why the estimate misses, net by net
=========================================

Requirement 9 wants 95% of nets over 2 fF within 10% of extraction at global
route. With the kit's wire values route-4 reached 69.1%, and with the
per-layer capacitance fitted to route-4 (``rc_fit_route_4.txt``) route-5
reached 78.0% against its draft route. This record sorts route-5's misses by
cause and tries two other ways of setting the values.

Causes
------

``flow/rc_correlation.tcl`` now writes each net's extracted capacitance and
the routed wires (a DEF of the routed block), and ``flow/rc_causes.py`` puts
every net over 2 fF that misses by more than 10% into the first cause that
fits it. Run on route-5's records (``rc_causes_route_5.txt``):

::

   compared 47916, within 10% 37388 (78.0%)
   cause         nets   share   under    over  mean error
   short          402    0.8%      45     357        9.0%
   layer          309    0.6%      72     237        5.3%
   coupling      9817   20.5%    6538    3279       -3.0%

No missed net was detoured beyond 1.25 times its global route, and few moved
to other layers. Over all compared nets the router's length on each layer
follows the global route within 5% from M3 to M7. On M2 the global route
counts 176,702 um and the router lays 100,914 um, because the global route
books the pin access in each gcell on M2, and the fit answered with a low M2
value (0.125 fF/um against 0.145 to 0.176 on M3 to M7). The nets that miss
are therefore nets whose wires the estimate places right, but whose
capacitance per length differs from the layer's mean, by the wires beside
them. Two in three of them are estimated low.

Other values
------------

The per-net records allow any linear model of the global route's lengths to
be fitted. Fitted and measured on route-5's own nets, each gives:

=============================================  =====================
wire capacitance from                          nets within 10%
=============================================  =====================
one value per layer (route-4's fit, in use)    78.0%
one value per layer, fitted to route-5         78.2%
one value per layer and one per cut layer      78.2%
one value per routing direction                72.9%
one value for every layer                      72.4%
=============================================  =====================

Even fitted to the same run, no set of per-layer values brings more than
78.2% of nets within 10%. The estimator's only inputs are a resistance and
capacitance per layer and a resistance per via, and the capacitance that
misses depends on neighbours that it does not see.

These were measured against route-5's draft route, whose wires differ from a
full route. Run run6 then routed the frozen RTL once in full, and its
correlation, with the values fitted to route-4, is a measurement on a later
run (``rc_correlation_run6.txt``, ``rc_causes_run6.txt``):

::

   all      48757        77.4%
   worst 200 setup slacks: 99 within 20 ps, largest difference 61.8 ps

   cause         nets   share   under    over  mean error
   short          355    0.7%      53     302        7.8%
   layer          365    0.7%     106     259        3.8%
   coupling     10300   21.1%    7071    3229       -4.3%

The full route shows the same cause. Requirement 9 stays missed at 77.4% of
nets and 99 of 200 slacks, after three attempts (the kit's values, a
per-layer fit, and the refits above), with coupling to neighbouring wires as
its cause. The per-net causes on run6 were sorted by ``flow/rc_causes.py``
of this commit, run on run6's records, whose own checkout still had the
script before it followed paths through their vias.
