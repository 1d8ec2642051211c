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

# Targets of the repairs, beyond the stage margin
#
# From here to extraction, run8 lost 30.1 ps of setup and about 11 ps of
# hold, and 13 pins of 9 nets rose over the 320 ps slew limit (to 349 ps),
# so that its ECO had work to do, and the ECO's route costs about as much as
# the full route and stopped on pins without access. Setup is repaired to
# setup_target, slew with a margin of slew_margin percent, hold to
# hold_margin by repair_timing, and then to hold_room by hold_room (see
# flow/repair.tcl). In trials on run8's tree, a room of 15 ps took
# utilization to 47.16%, over the floorplan check's 47%, and 12 ps to 46.96%
# with +42.4 ps of setup and +12.0 ps of hold at FF. With the allocator's
# park, run15 put 2,274 inputs under a room of 12 ps and ended global route
# at 47.17%, so the room is 8 ps, and the ECO repairs the hold that
# extraction finds under its margin.
set setup_target 45
set slew_margin 15
set hold_margin 5
set hold_room 8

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
repair_design -slew_margin $slew_margin
repair_setup $setup_target 0
repair_hold $hold_margin
repair_setup $setup_target 0 -skip_buffer_removal
global_connect
detailed_placement
check_placement -verbose
tee -variable final_log [list global_route -end_incremental \
    -congestion_report_file $flow_dir/5_grt_congestion_repaired.rpt -verbose]

# Make hold room for the route, in up to two rounds, each routed once
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    if {![hold_room $hold_room [expr {$margin + 40}]]} break
    global_connect
    detailed_placement
    check_placement -verbose
    tee -variable final_log [list global_route -end_incremental \
        -congestion_report_file $flow_dir/5_grt_congestion_repaired.rpt -verbose]
}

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
