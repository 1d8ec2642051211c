# Repair of what the ECO's route left on the routed block
#
# The ECO routes only the nets that its repair touched, around wires that
# it keeps, and its router can end with a few violations that it does not
# clear in its own passes: in run9, 8 were left (5 metal spacing on M3
# between a net that the repair took up and the VSS pieces of a rail-via
# column, 3 on two scan-enable leaves). The ECO also repairs slew with the
# extraction made before its route, so a net that it adds is sized on
# global-route estimates. This stage reads the ECO's database, its router
# report and its extraction after the route. It repairs slew and
# capacitance over the limits, and setup or hold under 0 ps at SS or FF,
# on the routed wires, with the cells that it does not change locked in
# place, takes up the wires of the nets that this
# repair touched, of every signal net that a router violation names, of
# every net with a pin on a cell within reach of a violation and of every
# net whose wiring passes through that reach, and routes them again with
# all other wires kept. Each further try widens the reach. A block with
# no router, electrical or timing violation is written unchanged.

source flow/setup.tcl
source flow/repair.tcl
read_db $flow_dir/5_eco.odb
apply_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Reach around a violation, in um, for each try: the nets of the cells
# within the first distance and the nets whose wires pass within the
# second are routed again. In run9, 140 to 230 nets passed within 2 um of
# each violation.
set reaches {{2.0 0.5} {4.0 1.0} {8.0 2.0}}
# Reach around a pin without access point (DRT-1231), as in the ECO
set clear_distance 3.0

# Read a router report: one list {type layer x_min y_min x_max y_max nets}
# per violation; a line that is not understood stops the stage
proc read_markers {path} {
    if {![file exists $path]} { stage_fail "$path is missing" }
    set markers {}
    set stream [open $path r]
    set type ""
    set nets {}
    foreach line [split [read $stream] \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            set nets {}
        } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                lappend nets [string map {\\ {}} $name]
            }
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
            if {$type eq ""} { stage_fail "$path: a box before its violation type: $line" }
            lappend markers [list $type $layer $x0 $y0 $x1 $y1 $nets]
            set type ""
        } else {
            stage_fail "$path: unparsed line: $line"
        }
    }
    close $stream
    if {$type ne ""} { stage_fail "$path: violation $type has no box" }
    return $markers
}

set markers [read_markers $flow_dir/5_eco_drc.rpt]
puts "route_repair: [llength $markers] router violations in the ECO's report"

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

proc signal_net {net} {
    expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

# Signal nets with a pin on a cell that overlaps a box; macros, whose pins
# carry hundreds of nets, are left out
proc nets_of_cells {x_min y_min x_max y_max} {
    global bin bins
    set found {}
    for {set x [expr {$x_min / $bin}]} {$x <= $x_max / $bin} {incr x} {
        for {set y [expr {$y_min / $bin}]} {$y <= $y_max / $bin} {incr y} {
            if {![dict exists $bins $x,$y]} continue
            foreach inst [dict get $bins $x,$y] {
                if {[[$inst getMaster] isBlock]} continue
                set box [$inst getBBox]
                if {[$box xMax] < $x_min || [$box xMin] > $x_max || [$box yMax] < $y_min || [$box yMin] > $y_max} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {[signal_net $net]} { dict set found [$net getName] $net }
                }
            }
        }
    }
    return $found
}

# Signal nets with a wire shape that overlaps a box
#
# A routed wire keeps close to its net's pins, so only nets whose pins lie
# within detour of the box have their wire shapes read.
set detour [expr {20 * $dbu}]
proc nets_of_wires {x_min y_min x_max y_max} {
    global block detour
    set found {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {![signal_net $net] || [$net getWire] eq "NULL"} continue
        set pins [$net getTermBBox]
        if {[$pins xMax] + $detour < $x_min || [$pins xMin] - $detour > $x_max} continue
        if {[$pins yMax] + $detour < $y_min || [$pins yMin] - $detour > $y_max} continue
        set shapes [odb::dbWirePathItr]
        $shapes begin [$net getWire]
        set hit 0
        while {!$hit && [$shapes getNextPath $path]} {
            while {[$shapes getNextShape $path_shape]} {
                set box [[$path_shape cget -shape] getBox]
                if {[$box xMax] < $x_min || [$box xMin] > $x_max || [$box yMax] < $y_min || [$box yMin] > $y_max} continue
                set hit 1
                break
            }
        }
        if {$hit} { dict set found [$net getName] $net }
    }
    return $found
}

# The nets to route again around each violation
proc nets_around {markers cell_reach wire_reach} {
    global block dbu
    set found {}
    foreach marker $markers {
        lassign $marker type layer x0 y0 x1 y1 names
        foreach name $names {
            set net [$block findNet $name]
            if {[signal_net $net]} { dict set found [$net getName] $net }
        }
        set cells [lmap value [list [expr {$x0 - $cell_reach}] [expr {$y0 - $cell_reach}] \
            [expr {$x1 + $cell_reach}] [expr {$y1 + $cell_reach}]] { expr {round($value * $dbu)} }]
        set wires [lmap value [list [expr {$x0 - $wire_reach}] [expr {$y0 - $wire_reach}] \
            [expr {$x1 + $wire_reach}] [expr {$y1 + $wire_reach}]] { expr {round($value * $dbu)} }]
        set found [dict merge $found [nets_of_cells {*}$cells] [nets_of_wires {*}$wires]]
    }
    return $found
}

# Take up a net's wires; a net routed again keeps its own non-default rule
set kept_rules {}
proc take_up {net} {
    global kept_rules
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    odb::dbWire_destroy $wire
    if {[dict exists $kept_rules [$net getName]]} {
        $net setNonDefaultRule [dict get $kept_rules [$net getName]]
        dict unset kept_rules [$net getName]
    }
    return 1
}

proc route_block {} {
    global flow_dir
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $flow_dir/5_repair_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    return [list $failed $message $output]
}

# The nets of every cell within clear_distance of a pin without access
proc clear_around {pin_name} {
    global block dbu clear_distance
    set inst_name [file dirname $pin_name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { stage_fail "router named pin $pin_name of no instance" }
    set box [$inst getBBox]
    set reach [expr {round($clear_distance * $dbu)}]
    set cleared 0
    dict for {name net} [nets_of_cells [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]] {
        incr cleared [take_up $net]
    }
    return $cleared
}

# Repair slew and capacitance on the routed wires
#
# In run9 the buffer wire32989 that the ECO put on a scan-enable leaf drove
# 31 fF of routed wire to six clock-gate copies spread over 60 um, and two
# of their SE pins read 339 and 350 ps at SS after the route (limit 320 ps),
# in the flow's timing and in sign-off's. The ECO's extraction after its
# route times every wire of 5_eco.odb; the nets that this repair adds are
# timed on global-route estimates, hence the ECO's 5% slew margin.
set slew_margin 5
# Setup and hold margins of a timing repair, as in the ECO: a hold buffer's
# own wires are timed on estimates until the route
set setup_margin 10
set hold_margin 5
set ::clock_tree_built 1
if {![file exists $flow_dir/5_eco_after.spef]} { stage_fail "$flow_dir/5_eco_after.spef is missing" }
foreach corner {SS FF} { read_spef -corner $corner $flow_dir/5_eco_after.spef }
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "route_repair: $electrical_before slew and capacitance violations on the ECO's routed wires"
# Timing on the routed wires
#
# In run12 the ECO's hold repair met 5 ps on the estimate of a new clock
# buffer's net, and its route left -6.1 ps at FF on a scan input.
set setup_before [expr {min([worst_slack -max -corner SS], [worst_slack -max -corner FF])}]
set hold_before [expr {min([worst_slack -min -corner FF], [worst_slack -min -corner SS])}]
puts "route_repair: on the ECO's routed wires, setup [format %.1f $setup_before] ps and hold [format %.1f $hold_before] ps, worst of SS and FF"
set timing_before [expr {$setup_before < 0 || $hold_before < 0}]
set repaired {}
set changed_insts 0
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}
if {$electrical_before || $timing_before} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        if {[signal_net $net]} { dict set pins_before [$net getName] [net_pins $net] }
    }
    global_route -start_incremental
    if {$electrical_before} { repair_design -slew_margin $slew_margin }
    if {$timing_before} {
        repair_setup $setup_margin 0
        repair_hold $hold_margin
        if {[worst_slack -min] < $hold_margin} { mend_hold $hold_margin $setup_margin 40 }
        repair_setup $setup_margin 0 -skip_buffer_removal
    }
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
    # The nets of the changed and new cells, and nets whose pins changed
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        incr changed_insts
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[signal_net $net]} { dict set repaired [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {![signal_net $net]} continue
        set name [$net getName]
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
        dict set repaired $name $net
    }
    set taken 0
    dict for {name net} $repaired { incr taken [take_up $net] }
    global_route -end_incremental
    puts "route_repair: repair changed $changed_insts instances, wires of $taken of [dict size $repaired] nets taken up"
}

# Route again until the router ends clean or the tries run out
#
# As in the ECO, the clock tree's non-default rules are taken off the nets
# whose wires stay (read back, kept clock wires under the wider spacing
# flood the router with markers that it cannot clear), kept on the nets
# routed again, and put back after the route.
set tries 0
set routed 0
set runs 0
set left [llength $markers]
if {$left || [dict size $repaired]} {
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || $rule eq "" || [$net getWire] eq "NULL"} continue
        dict set kept_rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
    puts "route_repair: non-default rule taken off [dict size $kept_rules] nets whose wires stay"
}
while {($left || ($tries == 0 && [dict size $repaired])) && $tries < [llength $reaches]} {
    lassign [lindex $reaches $tries] cell_reach wire_reach
    incr tries
    set nets [nets_around $markers $cell_reach $wire_reach]
    set taken 0
    dict for {name net} $nets { incr taken [take_up $net] }
    incr routed $taken
    puts "route_repair: try $tries, cells within $cell_reach um, wires within $wire_reach um: wires of $taken of [dict size $nets] nets around [llength $markers] violations taken up"
    # A pin without access point clears the nets around it, at most three
    # times in a try
    for {set stops 0} {1} {incr stops} {
        incr runs
        lassign [route_block] failed message output
        if {!$failed} break
        set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] { set pin }]
        if {![llength $pins] || $stops >= 3} { stage_fail "detailed route stopped with $message" }
        foreach pin $pins {
            set cleared [clear_around $pin]
            incr routed $cleared
            puts "route_repair: no access point on $pin, wires of $cleared nets near it taken up"
        }
    }
    set markers [read_markers $flow_dir/5_repair_drc.rpt]
    set left [llength $markers]
    puts "route_repair: try $tries left $left router violations"
}
dict for {name rule} $kept_rules { [$block findNet $name] setNonDefaultRule $rule }
global_connect
if {!$tries} {
    if {$electrical_before || $timing_before} {
        puts "route_repair: WARNING the repair changed no net, the block is kept as it is"
    } else {
        puts "route_repair: the ECO's route ended clean with no slew, capacitance or timing violation, the block is kept as it is"
    }
    file copy -force $flow_dir/5_eco_drc.rpt $flow_dir/5_repair_drc.rpt
}
write_db $flow_dir/5_repair.odb
puts "route_repair: wrote $flow_dir/5_repair.odb"
set antennas [check_antennas -report_file $flow_dir/5_repair_antenna.rpt]

set report [open $flow_dir/5_repair.rpt w]
foreach line [list \
    "router violations before: [llength [read_markers $flow_dir/5_eco_drc.rpt]]" \
    "slew and capacitance violations before, on the ECO's extraction: $electrical_before" \
    "setup and hold before, on the ECO's extraction: [format %.1f $setup_before] ps and [format %.1f $hold_before] ps" \
    "instances changed by the slew, capacitance and timing repair: $changed_insts" \
    "tries: $tries, router runs: $runs, wires taken up and routed again: $routed" \
    "router violations: $left" \
    "antenna violations: $antennas"] {
    puts "route_repair: $line"
    puts $report $line
}
close $report
if {$left > 0} { puts "route_repair: WARNING $left router violations remain" }
