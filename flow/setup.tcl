# Session set-up

package require json

source build/tech/tech.tcl
set design_file [expr {[info exists env(DESIGN_JSON)] ? $env(DESIGN_JSON) : "design.json"}]
set stream [open $design_file r]
set design [json::json2dict [read $stream]]
close $stream
set top [dict get $design top]
set flow_dir [expr {[info exists env(FLOW_DIR)] ? $env(FLOW_DIR) : "build/flow"}]
set synth_dir [expr {[info exists env(SYNTH_DIR)] ? $env(SYNTH_DIR) : "build/synth"}]

# Read the block settings
source flow/block.tcl

# Pin the thread count so that runs repeat
set threads [expr {[info exists env(NUM_CORES)] ? $env(NUM_CORES) : 6}]
set_thread_count $threads

# Read the SS and FF views
define_corners SS FF
foreach corner {SS FF} {
    foreach flavor $tech(flavors) {
        foreach lib $tech(libs,$corner,$flavor) { read_liberty -corner $corner $lib }
    }
    foreach lib $tech(macro_libs,$corner) { read_liberty -corner $corner $lib }
}

# Settings that need the database
#
# SLVT stays barred until timing repair needs it, because it must stay under
# the share in tech(slvt_max_pct).
proc apply_settings {} {
    global tech
    set_dont_use $tech(dont_use)
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    source $tech(set_rc)
    source flow/layer_rc.tcl
    dict for {layer ohms} $tech(power_rc) { set_layer_rc -layer $layer -resistance $ohms -capacitance 0 }
    set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]
}

# Stop on a step that fails
proc stage_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# Read constraints, failing on any object query that matches nothing
proc read_constraints {path} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found]} { error "QUERY $args matches nothing" }
            return $found
        }]
    }
    set code [catch {read_sdc $path} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$code} { stage_fail "$path: $message" }
}

# Check the macros
#
# Each is fixed in place, upright, inside the core, overlaps nothing and
# stands on the south edge or within a small gap above the macro below it.
proc check_macros {} {
    global macro_groups macro_stack_gap_max
    set block [ord::get_db_block]
    set stack_gap_max [expr {round($macro_stack_gap_max * [$block getDbUnitsPerMicron])}]
    set count [tcl::mathop::+ {*}[lmap {group spec} $macro_groups { lindex $spec 2 }]]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    if {[llength $macros] != $count} { stage_fail "expected $count macros, found [llength $macros]" }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { stage_fail "$name is not fixed" }
        if {[$inst getOrient] ni {R0 MY}} { stage_fail "$name is not upright ([$inst getOrient])" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stage_fail "$name lies outside the core"
        }
        set supported [expr {[$box yMin] == [$core yMin]}]
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                stage_fail "$name overlaps [$other getName]"
            }
            set gap [expr {[$box yMin] - [$other_box yMax]}]
            if {$gap >= 0 && $gap <= $stack_gap_max && [$other_box xMin] == [$box xMin]} { set supported 1 }
        }
        if {!$supported} { stage_fail "$name stands neither on the south edge nor on another macro" }
    }
    puts "check: $count macros legal"
}

# Check that every supply pin is on its supply net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                incr open
            }
        }
    }
    if {$open} { stage_fail "$open supply pins are not connected" }
    puts "check: every supply pin connected"
}

# Check that every timing endpoint is constrained
proc check_constrained {} {
    if {![check_setup -verbose]} { stage_fail "check_setup found unconstrained or unclocked paths" }
    puts "check: constraints complete"
}

# Check the SLVT share against the cap
proc check_slvt {percent} {
    global tech
    if {$percent > $tech(slvt_max_pct)} { stage_fail "SLVT share [format %.1f $percent]% is over the $tech(slvt_max_pct)% cap" }
    puts "check: SLVT share [format %.1f $percent]% within the cap"
}

# Record a stage's setup slack against its margin
#
# The stage always keeps its database. The make target STAGE_margin then
# fails on a missed margin, so that an exploratory run can go on from the
# same checkpoint with MARGIN_CHECK=warn instead of repeating the stage.
proc check_margin {stage worst margin} {
    global flow_dir
    set stream [open $flow_dir/$stage.margin w]
    puts $stream "[format %.1f $worst] $margin"
    close $stream
    puts "check: $stage setup slack [format %.1f $worst] ps against the $margin ps margin, recorded in $flow_dir/$stage.margin"
}
