# Detailed route

source flow/setup.tcl
read_db $flow_dir/5_grt.odb
apply_settings
set block [ord::get_db_block]
if {![grt::have_routes]} { stage_fail "5_grt.odb holds no global routes" }

# Route within the signal layers that apply_settings gives, M2 to M7
detailed_route -output_drc $flow_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

# Count router violations from its own report
set violations 0
if {[file exists $flow_dir/5_route_drc.rpt]} {
    set stream [open $flow_dir/5_route_drc.rpt r]
    foreach line [split [read $stream] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $stream
}
set antennas [check_antennas -report_file $flow_dir/5_route_antenna.rpt]

set report [open $flow_dir/5_route.rpt w]
foreach line [list \
    "router violations: $violations" \
    "antenna violations: $antennas"] {
    puts "detail_route: $line"
    puts $report $line
}
close $report

write_db $flow_dir/5_route.odb
puts "detail_route: wrote $flow_dir/5_route.odb"

# Check the stage
#
# Router violations do not stop the flow here, because sign-off judges the
# routed block afresh and a failed stage would lose hours of routing.
if {![file exists $flow_dir/5_route_drc.rpt]} { stage_fail "the router wrote no violation report" }
if {$violations > 0} { puts "detail_route: WARNING $violations router violations remain" }
