# Timing repair after the clock tree

# Repair setup at SS, releasing SLVT only when LVT and RVT fall short
#
# Each pass works on the worst 10% of the failing endpoints, which keeps a
# pass under about 10 minutes on this block.
proc repair_setup {margin {release_slvt 1} args} {
    global tech
    repair_timing -setup -setup_margin $margin -repair_tns 10 -skip_last_gasp {*}$args
    set worst [worst_slack -max -corner SS]
    puts "repair: worst setup slack [format %.1f $worst] ps without new SLVT"
    if {$worst < $margin && $release_slvt} {
        unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
        set_dont_use $tech(dont_use)
        repair_timing -setup -setup_margin $margin -repair_tns 10 -skip_last_gasp {*}$args
        set_dont_use [get_lib_cells *_ASAP7_75t_SL]
        puts "repair: worst setup slack [format %.1f [worst_slack -max -corner SS]] ps with SLVT"
    }
}

# Repair hold at SS and FF with the hold-fix buffers alone
#
# Every other buffer is barred for the pass and released after it.
proc repair_hold {margin} {
    global tech
    set barred {}
    foreach cell [get_lib_cells *] {
        if {[$cell is_buffer] && [get_name $cell] ni $tech(hold_buffers) && [get_name $cell] ni $tech(dont_use)} {
            lappend barred $cell
        }
    }
    set_dont_use $barred
    repair_timing -hold -hold_margin $margin -allow_setup_violations
    unset_dont_use $barred
    puts "repair: worst hold slack [format %.1f [worst_slack -min -corner FF]] ps at FF, [format %.1f [worst_slack -min -corner SS]] ps at SS"
}

# Register and clock-gate inputs under a hold margin
#
# Returns the inputs, each as its pin and net name, whose hold slack lies
# under margin and whose setup slack at SS reaches setup_limit, and the count
# of those under margin without that setup slack.
proc hold_inputs {margin setup_limit} {
    set block [ord::get_db_block]
    set pins {}
    set skipped 0
    foreach inst [$block getInsts] {
        set cell [$inst getMaster]
        if {![$cell isSequential] && ![string match ICG* [$cell getName]]} continue
        set sta_inst [sta::find_instance [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set pin [$sta_inst find_pin [[$iterm getMTerm] getName]]
            if {$pin eq "NULL" || $pin eq ""} continue
            set hold [get_property $pin slack_min]
            if {$hold eq "" || $hold eq "INF" || $hold >= $margin} continue
            set setup [get_property $pin slack_max]
            if {$setup ne "" && $setup ne "INF" && $setup < $setup_limit} { incr skipped; continue }
            lappend pins [list $pin [$net getName]]
        }
    }
    return [list $pins $skipped]
}

# Mend the hold endpoints that repair_timing leaves
#
# repair_timing -hold stops (RSZ-0064) once its worst endpoint improves no
# further, and leaves the other endpoints under the margin as they were: at
# run7's global route 1,188 endpoints started under 5 ps, and after 33
# buffers the worst stood at 0.9 ps at FF; extraction then left 396 hold
# buffers to the ECO. After the clock tree, aimed at 10 ps, it stopped at
# -47.8 ps on a scan input of the table writer (run8's second clock tree).
# Each register or clock-gate input still under the
# margin, whose setup slack at SS keeps setup_room beyond the setup margin,
# takes a hold buffer in front of it, for up to six passes.
proc mend_hold {margin setup_margin setup_room} {
    global tech
    set master [lindex $tech(hold_buffers) 0]
    set total 0
    for {set pass 1} {$pass <= 6} {incr pass} {
        lassign [hold_inputs $margin [expr {$setup_margin + $setup_room}]] pins skipped
        puts "repair: mend pass $pass, [llength $pins] inputs under the hold margin of $margin ps, $skipped without setup room"
        if {![llength $pins]} break
        foreach entry $pins {
            lassign $entry pin net_name
            insert_buffer -buffer_cell [lindex [get_lib_cells $master] 0] -net [sta::find_net $net_name] -load_pins [list $pin] \
                -buffer_name hold_mend -net_name hold_mend_net
            incr total
        }
    }
    puts "repair: $total hold buffers put in front of inputs; worst hold slack [format %.1f [worst_slack -min -corner FF]] ps at FF"
    return $total
}

# Make hold room at global route
#
# With global-route parasitics every hold buffer, placed by repair_timing or
# by insert_buffer, runs an incremental global route: a trial on run8's tree
# had not ended its first pass over 4,812 inputs after 13 minutes. So the
# inputs under the room, with setup_limit of setup slack at SS to spare, are
# picked with global-route parasitics, and their buffers, one in front of
# each, are placed with placement parasitics inside an incremental global
# route that the caller ends. Returns the number of buffers placed.
proc hold_room {room setup_limit} {
    global tech
    set pins [lindex [hold_inputs $room $setup_limit] 0]
    puts "repair: [llength $pins] inputs under the hold room of $room ps, worst hold slack [format %.1f [worst_slack -min -corner FF]] ps at FF"
    if {![llength $pins]} { return 0 }
    global_route -start_incremental
    estimate_parasitics -placement
    set master [lindex [get_lib_cells [lindex $tech(hold_buffers) 0]] 0]
    foreach entry $pins {
        lassign $entry pin net_name
        insert_buffer -buffer_cell $master -net [sta::find_net $net_name] -load_pins [list $pin] \
            -buffer_name hold_room -net_name hold_room_net
    }
    return [llength $pins]
}

# Split pins into groups of at most size, halving the longer side each time
proc split_groups {points size} {
    if {[llength $points] <= $size} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]]
}

# Buffer a high-fanout net as a balanced tree
#
# repair_design strings such a net into a chain of buffers along its Steiner
# tree (50 deep and 2.8 ns on scan_en), so each level here groups nearby
# loads under one buffer at their centre until the source drives one group.
proc buffer_tree {net_name master size} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
    }
    set level 0
    set buffers 0
    while {[llength $loads] > $size} {
        incr level
        set next {}
        set index 0
        foreach group [split_groups $loads $size] {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${net_name}_buffer_${level}_$index]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${net_name}_${level}_$index]
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm Y] connect $output
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list $x $y $input]
            incr index
            incr buffers
        }
        set loads $next
    }
    puts "repair: $net_name buffered by $buffers $master in $level levels"
}
