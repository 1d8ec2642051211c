# Clock tree repair

source flow/setup.tcl
source flow/report.tcl
source flow/repair.tcl
source flow/clock_pins.tcl
read_db $flow_dir/4_cts_tree.odb
apply_settings
set block [ord::get_db_block]
set design_clocks [lmap entry [dict get $design clocks] { dict get $entry port }]
set margin 40

# Hold is repaired here with room for the route, with placement parasitics:
# at global route each hold buffer costs an incremental global route, and
# the 7,753 endpoints under 12 ps there had not been repaired after 35 min
# (run8's first global route, after a tree repaired to 5 ps). Global route
# took up to 12 ps of hold from this stage in that run, and extraction up
# to 15 ps from global route in run6. On run7's tree (repaired to 5 ps),
# 3,121 register and gate inputs stood under 8 ps, 5,257 under 10 ps and
# 9,436 under 15 ps; 5,827 hold buffers for 4,357 endpoints had added 1.1%
# of cell area, and the floorplan check allows 1 point of utilization over
# the 46% target (run7: 46.39% at global route), so the aim is 10 ps.
set hold_margin 10

# Read the constraints with the tree built
#
# They are read again once the clocks are propagated, so that the port
# budgets count from the mean arrival at the registers, by a reference pin.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints constraints/flow.sdc
report_clock_skew -digits 1
set before_setup [worst_slack -max -corner SS]
set before_hold [worst_slack -min -corner FF]
puts "cts: before repair, setup [format %.1f $before_setup] ps at SS, hold [format %.1f $before_hold] ps at FF"

# Repair setup, then hold, then legalize
#
# Setup is repaired 10 ps past the margin, because legalization after the
# repair took 2.1 ps from the worst path (run cts-9).
repair_design
set repair_margin [expr {$margin + 10}]
repair_setup $repair_margin
repair_hold $hold_margin
if {[worst_slack -min] < $hold_margin} { mend_hold $hold_margin $margin 40 }

# Win back the setup slack that hold buffers took
#
# Hold repair buffered drivers whose other loads were on setup paths, and
# cost the worst path 22 ps (run cts-8). Buffer removal stays off, so that
# no hold buffer is taken out again.
repair_setup $repair_margin 1 -skip_buffer_removal
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $flow_dir/4_cts.odb
puts "cts: wrote $flow_dir/4_cts.odb"

# Measure clock arrivals at SS, late
sta::worst_slack_cmd max
proc spread {pins} {
    set times {}
    foreach pin $pins {
        set time [late_arrival $pin]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { return "none" }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "%d pins, mean %.1f, %.1f to %.1f ps" [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc register_clock_pin {inst} {
    set iterator [$inst pin_iterator]
    set found ""
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[get_property $pin is_register_clock]} { set found $pin }
    }
    $iterator finish
    return $found
}

set lines {}
foreach clock $design_clocks {
    lappend lines "$clock register clock pins: [spread [all_registers -clock $clock -clock_pins]]"
}
set port_clock_pins [lmap iterm [port_clock_iterms] { sta_pin $iterm }]
lappend lines "$core_clock port register clock pins: [spread $port_clock_pins]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [[sta::find_instance [$inst getName]] find_pin clk]
    lappend lines "SRAM [$inst getName] clock: [format %.1f [late_arrival $pin]] ps"
}
lappend lines "before repair: setup [format %.1f $before_setup] ps at SS, hold [format %.1f $before_hold] ps at FF"

lassign [stage_report cts $flow_dir/4_cts.rpt $margin $lines] worst slvt_pct
report_clock_skew -digits 1 >> $flow_dir/4_cts.rpt

# Check the stage
check_supplies
check_constrained
check_slvt $slvt_pct

# Hold the stage margin last, so that an exploratory run keeps its database
check_margin cts $worst $margin
