place-1: first full placement
=============================

The first placement of the full design ran the flow scripts of the first
integration (``flow/floorplan.tcl`` to ``flow/place.tcl``) on the synthesized
netlist of run synth-1, with the scan flip-flops swapped in and the eight
chains stitched after global placement. The floorplan sized the core from the
measured cell area to 383.5 by 191.7 um (die 392.1 by 196.0 um).

Lines from the placement log::

    place: worst setup slack -161.8 ps without SLVT
    place: worst setup slack at SS: -155.6 ps
    place: total negative setup slack at SS: -55551.7 ps
    place: stage margin: 70 ps, missed by 225.6 ps
    place: placed cells: 92709, plus 9754 taps
    place: SLVT cells: 9 (0.0%, cap 25%)
    place: utilization: 44.82%

The stage misses its margin of 70 ps by 225.6 ps and was kept only because the
exploratory setting ``MARGIN_CHECK=warn`` was given. Repair met few paths:
4,682 endpoints failed before repair and the worst one stayed at
``u_table_writer.unwritten[4]``. The worst paths have not been read path by
path yet, so the RTL changes they call for are still open. Utilization is
1.2 points under the 46% target, because the placement allowance was set
before the cell count was known.

=================  ============  ==========
figure             place-1       target
=================  ============  ==========
WNS at SS          -155.6 ps     +70 ps
TNS at SS          -55.55 ns     0
utilization        44.82%        46%
SLVT share         0.0%          25% at most
=================  ============  ==========

Not checked in this run: hold, congestion, IR drop, and the placed check of pin
order and chains.
