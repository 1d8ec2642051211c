# Timing and electrical ECO on the routed block
#
# The block is routed once. This stage times it with extracted parasitics,
# repairs slew, setup and hold with the cells that it does not change locked
# in place, and routes again only the nets that the repair touched and those
# of the router's own remaining violations, keeping every other wire.

source flow/setup.tcl
source flow/report.tcl
source flow/repair.tcl
read_db $flow_dir/5_route.odb
apply_settings
set ::clock_tree_built 1
set block [ord::get_db_block]
set setup_margin 10
set hold_margin 5
# repair_design's slew margin in percent: sign-off's extraction read slews
# 0.2% above the flow's in route-4
set slew_margin 5

# Extract in a session of its own
#
# Extraction rewrites the wires in the database and drops the router's
# patches: on 5_route.odb of route-4 it left 583,163 of 1,295,286 wire
# decoder steps and none of 31,283 patch rectangles in the first 20,000
# nets, and a detailed route after it started from 1.36 million violations.
# So the first session (ECO_PHASE=extract) extracts and writes the SPEF
# alone, and this one reads it into both corners.
define_process_corner -ext_model_index 0 X
if {[info exists env(ECO_PHASE)] && $env(ECO_PHASE) eq "extract"} {
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $flow_dir/5_eco_before.spef
    puts "eco: extracted 5_route.odb into $flow_dir/5_eco_before.spef"
    exit 0
}
if {![file exists $flow_dir/5_eco_before.spef]} { stage_fail "$flow_dir/5_eco_before.spef is missing" }
proc read_parasitics {path} {
    foreach corner {SS FF} { read_spef -corner $corner $path }
    read_constraints constraints/flow.sdc
    set_propagated_clock [all_clocks]
}
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
read_parasitics $flow_dir/5_eco_before.spef
set before_setup [worst_slack -max -corner SS]
set before_hold [worst_slack -min -corner FF]
puts "eco: extracted, setup [format %.1f $before_setup] ps at SS, hold [format %.1f $before_hold] ps at FF"

# Keep a block that meets its limits as extracted
#
# The ECO's route covers the whole die in every pass at the memory of a full
# route, and it stopped on pins without access in run7 and run8. A block
# whose extracted setup and hold slacks are at 0 ps or better at SS and FF
# (requirement 10's margin after extraction) with no slew or capacitance
# violation is repaired with no margin, which changes nothing, so that its
# route stands. (sta::max_fanout_violation_count crashed on run8's block.)
set violations_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set met [expr {min($before_setup, [worst_slack -max -corner FF], $before_hold, [worst_slack -min -corner SS]) >= 0 && $violations_before == 0}]
if {$met} {
    puts "eco: the extracted block meets setup, hold and the electrical limits, so it is repaired with no margin"
    set setup_margin 0
    set hold_margin 0
    set slew_margin 0
    set clock_far_sink 1e9
} else {
    puts "eco: $violations_before slew and capacitance violations, or a slack under 0 ps; repairing with margins"
}

# Note each instance's master and place, and each net's pins, to find what
# the repair changed
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# Start the incremental global route of the nets that change
global_route -start_incremental

# Buffer the far ends of clock leaves
#
# The tree builder clustered a few registers with sinks 80 um away, whose
# clock pins then see the slowest edges of the tree. Every register clock pin
# more than clock_far_sink from its driver is far, and one buffer a net goes
# half way between the driver and the centre of its far sinks, on a net
# where a far sink's extracted slew exceeds clock_far_slew. A far sink with
# a slew within it keeps its clock: in run12 the buffer put on the reset
# synchronizer's first stage of clk_cfg, whose slew was 52.9 ps at SS,
# made its clock 17 ps later at FF and left -6.1 ps of hold on its scan
# input after the route.
#
# clock_far_slew is in ps at SS; the sign-off limit is 60 ps at the typical
# corner, whose slews are lower. It is set here rather than in flow/block.tcl,
# since every stage reruns when that file changes.
set clock_far_slew 55
set clock_master [lindex [lsort -dictionary $tech(cts_buffers)] 0]
foreach master $tech(cts_buffers) {
    if {[string match BUFx8_* $master]} { set clock_master $master }
}
set dbu [$block getDbUnitsPerMicron]
set far_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $dx) + abs($y - $dy) > $clock_far_sink * $dbu} { lappend far [list $x $y $iterm] }
    }
    if {![llength $far]} continue
    set far_slew 0.0
    foreach point $far {
        set iterm [lindex $point 2]
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set far_slew [expr {max($far_slew, $slew)}]
    }
    if {$far_slew <= $clock_far_slew} {
        puts "eco: [llength $far] far sinks of [$net getName] keep their clock, worst slew [format %.1f $far_slew] ps"
        continue
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap point $far { lindex $point 0 }]] / double([llength $far])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $far { lindex $point 1 }]] / double([llength $far])}]
    set pins [lmap point $far { get_pins [[[lindex $point 2] getInst] getName]/[[[lindex $point 2] getMTerm] getName] }]
    insert_buffer -buffer_cell $clock_master -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {($dx + $cx) / 2.0 / $dbu}] [expr {($dy + $cy) / 2.0 / $dbu}]] \
        -buffer_name eco_clkbuf -net_name eco_clknet
    puts "eco: [llength $far] far sinks of [$net getName], worst slew [format %.1f $far_slew] ps, buffered by $clock_master"
    incr far_buffers
}

# Take the port budgets' reference again from the changed clock arrivals
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]

# Repair slew, setup, then hold, then setup again without removing hold
# buffers
repair_design -slew_margin $slew_margin
repair_setup $setup_margin 0
repair_hold $hold_margin
if {[worst_slack -min] < $hold_margin} { mend_hold $hold_margin $setup_margin 40 }
repair_setup $setup_margin 0 -skip_buffer_removal
global_connect

# Legalize with the unchanged cells locked, so that only new and resized
# cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Collect the nets to route again
set changed_insts 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed_insts
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
# Instances that the repair removed, and nets whose pins changed
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} { incr changed_insts }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    dict set nets $name $net
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        dict set nets [$net getName] $net
    }
}

# The nets of the router's remaining violations
set stream [open $flow_dir/5_route_drc.rpt r]
foreach line [split [read $stream] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
}
close $stream

# Take up the touched nets' wires and update their global routes
puts "eco: $changed_insts instances changed, [dict size $nets] nets touched"
proc take_up {net} {
    global kept_rules
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    odb::dbWire_destroy $wire
    # A net routed again keeps its own rule
    if {[dict exists $kept_rules [$net getName]]} {
        $net setNonDefaultRule [dict get $kept_rules [$net getName]]
        dict unset kept_rules [$net getName]
    }
    return 1
}
set kept_rules {}

# Sort the cells into bins of 5 um for the searches by distance
set bin [expr {5 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            dict lappend bins $x,$y $inst
        }
    }
}

# Collect the signal nets of every cell within reach of a box
proc nets_near {box reach} {
    global bin bins
    set found {}
    set x_min [expr {[$box xMin] - $reach}]
    set x_max [expr {[$box xMax] + $reach}]
    set y_min [expr {[$box yMin] - $reach}]
    set y_max [expr {[$box yMax] + $reach}]
    for {set x [expr {$x_min / $bin}]} {$x <= $x_max / $bin} {incr x} {
        for {set y [expr {$y_min / $bin}]} {$y <= $y_max / $bin} {incr y} {
            if {![dict exists $bins $x,$y]} continue
            foreach other [dict get $bins $x,$y] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x_min || [$other_box xMin] > $x_max} continue
                if {[$other_box yMax] < $y_min || [$other_box yMin] > $y_max} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    dict set found [$net getName] $net
                }
            }
        }
    }
    return $found
}
set destroyed 0
dict for {name net} $nets { incr destroyed [take_up $net] }
puts "eco: wires of $destroyed nets taken up"
global_route -end_incremental -congestion_report_file $flow_dir/5_eco_congestion.rpt
write_db $flow_dir/5_eco_placed.odb
puts "eco: wrote $flow_dir/5_eco_placed.odb, the repaired block before its route"

# Route the touched nets
#
# The router can stop with DRT-1231 on a pin that finds no access point
# among the kept wires, also on a net that the repair did not touch. The
# wires of every net with a pin on a cell within clear_distance of such a
# pin are then taken up as well and the route runs again, and after
# route_tries attempts every signal wire is taken up.
set clear_distance 3.0
set route_tries 3
proc route_block {} {
    global flow_dir
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $flow_dir/5_eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    return [list $failed $message $output]
}
proc clear_around {pin_name} {
    global block dbu clear_distance nets
    # The router prints the database name, in which brackets keep their
    # escapes
    set inst_name [file dirname $pin_name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { stage_fail "router named pin $pin_name of no instance" }
    set cleared 0
    dict for {name net} [nets_near [$inst getBBox] [expr {round($clear_distance * $dbu)}]] {
        dict set nets $name $net
        incr cleared [take_up $net]
    }
    return $cleared
}
# Check kept clock wires by the technology's own rules
#
# The clock tree gives each clock net a non-default rule of wider spacing.
# Read back from the database, the kept clock wires break that spacing at
# their pins, beside the rails and other cells' pins: in run9's ECO (46 nets
# taken up) 5,016 of the 5,029 markers left after the router's second pass
# were metal spacing on M1 and M2 on clock nets, 4,418 of them against VDD or
# VSS, and the router, which does not rip up kept wires, works over the
# whole die in every pass on them. With the rule taken off the kept nets,
# the same route ran its first pass in 8.5 minutes with 358 violations
# (41 minutes and 5,433 before) and its second with 8. The rule is taken off
# the nets whose wires stay for the route, kept for the nets routed again
# (take_up), and put back once the route has ended.
if {[dict size $nets]} {
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || $rule eq "" || [$net getWire] eq "NULL"} continue
        dict set kept_rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
    puts "eco: non-default rule taken off [dict size $kept_rules] nets whose wires stay for the route"
}
set tries 0
if {![dict size $nets]} {
    # Nothing changed: the routed block stands as it is
    puts "eco: no net changed, the route is kept"
    file copy -force $flow_dir/5_route_drc.rpt $flow_dir/5_eco_drc.rpt
}
while {[dict size $nets]} {
    incr tries
    lassign [route_block] failed message output
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    set pins [lmap {match pin} $pins { set pin }]
    if {![llength $pins]} { stage_fail "detailed route stopped with $message" }
    if {$tries >= $route_tries} {
        puts "eco: the router stopped $tries times on pins without access, every signal wire taken up"
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} { take_up $net }
        }
        lassign [route_block] failed message output
        if {$failed} { stage_fail "detailed route of the whole block stopped with $message; 5_eco_placed.odb holds the block before the route" }
        break
    }
    foreach pin $pins {
        puts "eco: no access point on $pin, wires of [clear_around $pin] nets near it taken up"
    }
}
dict for {name rule} $kept_rules { [$block findNet $name] setNonDefaultRule $rule }
global_connect
write_db $flow_dir/5_eco.odb
puts "eco: wrote $flow_dir/5_eco.odb"

# Count router violations from its own report
set violations 0
set stream [open $flow_dir/5_eco_drc.rpt r]
foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $stream
set antennas [check_antennas -report_file $flow_dir/5_eco_antenna.rpt]

# Time the rerouted block, after the database is written
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $flow_dir/5_eco_after.spef
read_parasitics $flow_dir/5_eco_after.spef
lassign [stage_report eco $flow_dir/5_eco.rpt $setup_margin [list \
    "before the ECO: setup [format %.1f $before_setup] ps at SS, hold [format %.1f $before_hold] ps at FF" \
    "far clock sinks buffered: $far_buffers nets" \
    "instances changed: $changed_insts" \
    "nets routed again: [dict size $nets], in $tries router runs" \
    "router violations: $violations" \
    "antenna violations: $antennas"]] worst slvt_pct

check_supplies
check_constrained
check_slvt $slvt_pct
if {$violations > 0} { puts "eco: WARNING $violations router violations remain" }
