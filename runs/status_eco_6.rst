Status before the frozen RTL of commit 87be668
==============================================

These paragraphs stood in the README while run eco-6 was the last complete
result and run route-5 carried the flow of that time. They are kept as they
were written.

**Status: not signed off.** The last complete result is run eco-6: route-4's
routed block (the clean `make signoff` of commit 1a3acbe, the frozen RTL)
taken through the timing and electrical ECO stage, routed again, extracted
and signed off. The `make signoff` of that checkout, at commit 978a919 with
its records brought to d23e658, picked up its stages by their content and
ran to the end without a margin override: every stage met its setup margin,
+16.1 ps at SS after extraction against the margin of 0. Its `signoff run`
in both modes gave SIGNOFF FAIL, with 24 checks passed. Two checks failed
against the pending list. DRC now passes (0 judged markers), so its pending
row is removed, and the clocks check failed on port skew, for which a row is
added. Routing (1 router violation) and IR drop (3.22%) stood open under
their rows. With the two rows corrected, `signoff run --only lock,drc,clocks` on the
same block passed lock and DRC and left clocks open, so every check that
fails in eco-6 now stands under a pending row with its figure.

Since then the flow changed, and no run of the present flow has reached its
end. Run route-5 builds the frozen outline (core 410.400 x 205.200 um) with
a power grid whose rails over the macros keep their vias (`runs/ir_1.rst`)
and with per-layer wire capacitance fitted to this block's extraction
(`flow/layer_rc.tcl`). The detailed route stage now lays a short draft
for the ECO's extraction, since the ECO routes the whole block again anyway.
Figures come from the runs named in the last column (records in `runs/`).

Open items then
---------------

- Port skew misses in eco-6: the table-write data registers reach their
  clock up to 76.5 ps before the port registers' mean at SS (218 of 367
  over the 45.5 ps limit) and 54.4 ps at TT. The ECO takes out the delay
  buffers that the tree step puts in front of the output-data gate, and in
  route-4, with them, the group was 49.1 ps after the mean. So the chain is
  worth about 125 ps, not the 40 ps that the tree step aims at, and neither
  all nor none of it meets the limit. The ECO must set the group's delay
  from its measured arrival instead; it does not yet, and route-5 will
  repeat the miss unless it does.
- Static IR drop is 3.22% on VDD in eco-6 (limit 2%), on route-4's grid.
  The cause, a rail without vias over each bitmap bank, is fixed in the
  power grid stage and checked by `rail_vias` (`runs/ir_1.rst`), but no
  routed block on the new grid has been measured yet.
- One router violation remains (M4 metal spacing at the link RAM's pins,
  net `u_pointer_ram.macro_read_data[0]`), in route-4 and in eco-6's full
  reroute alike.
- RC correlation misses requirement 9 in route-4: 69.1% of nets over 2 fF
  within 10% (95% required), and 62 of the 200 worst slacks within 20 ps,
  up to 82.6 ps apart. The per-layer capacitance fitted to route-4
  (`runs/rc_fit_route_4.txt`) brings 78.4% of those nets within 10% on
  route-4's own lengths, which is still short of 95%; the rest is the
  difference between the global route's and the router's wires. Route-5,
  the first run with the fitted values, measured 78.0% of nets and 147 of
  200 slacks (up to 54.8 ps apart), against its draft route, whose wires
  the ECO's full route will replace.
- Utilization: eco-6 is built on the core sized from synthesis and ends at
  49.93%, so the floorplan check's 46% item fails on its routed database
  (its other eight items pass). Route-5 builds the frozen outline and stood
  at 45.59% at global route.
- The flow of the present commit has not run to the end. Route-5 reached
  global route with every margin met and ended its draft route (4,655
  violations after two passes, 99 minutes). The ECO stage then needs about three hours of routing.
- The draft route's setting, `-droute_end_iter 1`, runs two router
  passes, not the one pass that `flow/detail_route.tcl` says; route-5 spent
  34 minutes on the first. The script is left as it is while route-5's
  draft, made with it, is in use, since any edit to it sends the route stage
  back to the start.
- The ECO's detailed route is no incremental route: it takes up every
  signal wire and routes the block again, in 2 h 51 min at 45.3 GB on twelve
  threads in eco-6, nearly the machine's whole memory.
- The cell count, 121,528 placed, is 2.4 times the estimate and over the
  100,000-cell ceiling of the plan (sign-off's size check counts 97,521
  logic cells, buffers and ties aside, within its limit). The datapath alone
  is about 42,000 cells, and the second forwarding image adds 4,096
  flip-flops.
- Design review row T3 stays open as a minor case.
- The block is flat, so flat timing across a hierarchy does not apply.
