# Detailed route

source flow/setup.tcl
read_db $flow_dir/5_grt.odb
apply_settings
set block [ord::get_db_block]
if {![grt::have_routes]} { stage_fail "5_grt.odb holds no global routes" }

# Route the signal layers that apply_settings gives, M2 to M7
#
# The block is routed once, in full. The ECO stage then times it with
# extracted parasitics and routes again only the nets that its repair
# touches.
detailed_route -output_drc $flow_dir/5_route_drc.rpt -verbose 1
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
if {![file exists $flow_dir/5_route_drc.rpt]} { stage_fail "the router wrote no violation report" }
if {$violations > 0} { puts "detail_route: WARNING $violations router violations remain" }
