# Global route

source flow/setup.tcl
source flow/report.tcl
source flow/repair.tcl
read_db $flow_dir/4_cts.odb
apply_settings
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
set margin 20

# Repair hold to 5 ps
#
# Repaired to 5 ps here, run6's endpoints stood in a wall between 5 and 8 ps,
# and its extraction took up to 15 ps from them: 370 endpoints fell under
# the ECO's 5 ps. A target of 12 ps here left 7,753 endpoints to repair, each
# buffer with an incremental global route, and had not ended after 35 min
# (run8's first global route), so the room for the route is made at the
# clock tree, with placement parasitics, and this stage repairs to 5 ps.
set hold_margin 5

# Keep tracks free for the detailed router, most of them on M2 and M3
#
# With a quarter kept on every layer, M2 held 56% of the router's first-pass
# violations but 18% of the wire, mostly end-of-line keep-outs beside pins,
# and M5 to M7 stayed nearly empty (run route-2). With these settings the
# first pass had 32% fewer violations at 70% of the die (run drt-1).
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15

# Route, failing on any overflow that remains
tee -variable first_log [list global_route -congestion_iterations 50 \
    -congestion_report_file $flow_dir/5_grt_congestion.rpt -verbose]

# Repair with routed parasitics
#
# Each repair reroutes only the nets that it touched.
estimate_parasitics -global_routing
read_constraints constraints/flow.sdc
set before_setup [worst_slack -max -corner SS]
set before_hold [worst_slack -min -corner FF]
puts "global_route: before repair, setup [format %.1f $before_setup] ps at SS, hold [format %.1f $before_hold] ps at FF"
#
# The SLVT pass is left out, because after the clock tree it gained only
# 4 ps on paths that are bound by their logic depth.
global_route -start_incremental
repair_design
repair_setup $margin 0
repair_hold $hold_margin
if {[worst_slack -min] < $hold_margin} { mend_hold $hold_margin $margin 40 }
repair_setup $margin 0 -skip_buffer_removal
global_connect
detailed_placement
check_placement -verbose
tee -variable final_log [list global_route -end_incremental \
    -congestion_report_file $flow_dir/5_grt_congestion_repaired.rpt -verbose]

# Repair antennas and check them
#
# The kit has no antenna rules, so this is expected to find nothing.
repair_antennas
set antennas [check_antennas]
estimate_parasitics -global_routing

# Take the overflow tables of the first and the final routing
proc overflow_table {log} {
    set lines {}
    set table 0
    set total ""
    foreach line [split $log \n] {
        if {[regexp {^Layer\s+Resource} $line]} { set table 1 }
        if {$table && [string trim $line] ne ""} { lappend lines "  $line" }
        if {$table && [regexp {^Total\s+.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} { set table 0 }
    }
    if {$total eq ""} { stage_fail "no overflow table in the global route log" }
    return [list $total $lines]
}
lassign [overflow_table $first_log] first_overflow first_lines

# Route once more from the start when the incremental route printed no table
if {![regexp -line {^Layer\s+Resource} $final_log]} {
    puts "global_route: the incremental route printed no overflow table, routing again"
    tee -variable final_log [list global_route -congestion_iterations 50 \
        -congestion_report_file $flow_dir/5_grt_congestion_repaired.rpt -verbose]
    estimate_parasitics -global_routing
}
lassign [overflow_table $final_log] overflow final_lines
set lines [list "first routing, total overflow $first_overflow:" {*}$first_lines \
    "after repair, total overflow $overflow:" {*}$final_lines \
    "before repair: setup [format %.1f $before_setup] ps at SS, hold [format %.1f $before_hold] ps at FF" \
    "antenna violations: $antennas"]

lassign [stage_report global_route $flow_dir/5_grt.rpt $margin $lines] worst slvt_pct

write_db $flow_dir/5_grt.odb
puts "global_route: wrote $flow_dir/5_grt.odb"

# Check the stage
if {$overflow > 0} { stage_fail "global route leaves $overflow overflow" }
check_supplies
check_constrained
check_slvt $slvt_pct
check_margin global_route $worst $margin
