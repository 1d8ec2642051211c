Sizing at the first synthesis
=============================

The first synthesis of the full design (run synth-1, flow script
``flow/synth.tcl`` on the RTL of the first integration) gave these figures
(from the Yosys statistics of ``build/synth/cells.rpt``):

=========================  ===========
item                       value
=========================  ===========
cells                      92,539
flip-flops (DFFHQNx1)      21,587
clock gates                193
buffers (BUFx2)            7,380
inverters (INVx1)          9,440
area with macros           30,670 um2
macro area                 18,194 um2
=========================  ===========

The plan estimated about 33,000 synthesized cells. The datapath alone maps to
about 42,000 cells with about 9,800 flip-flops (the 4,096-bit forwarding
buffer, the 12-word window and five 512-bit stage registers). Many of the
inverters sit on the inverting outputs of the flip-flops.

``SLOTS_PER_BEAT`` stays at 32. At 16 slots a beat the cell count would come
nearer 50,000, but the interval on chunks of up to 64 runs would become 18
cycles, which breaks the specification's limit of 10. At 64 it grows further.
The count lies within the specification's ceiling of 100,000 planned cells and
the sign-off bar of 1.5 times that.
