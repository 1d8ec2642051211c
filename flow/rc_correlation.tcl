# RC correlation

source flow/setup.tcl
set phase $env(RC_PHASE)
set out_dir $flow_dir/rc
file mkdir $out_dir
set scene [sta::cmd_scene]

# Record each net's capacitance at SS, in fF
proc net_caps {} {
    global scene
    set caps {}
    foreach net [get_nets *] {
        set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
        set pins [expr {[$net pin_capacitance $scene max] * 1e15}]
        dict set caps [get_full_name $net] [list $wire [expr {$wire + $pins}]]
    }
    return $caps
}

if {$phase eq "estimate"} {
    read_db $flow_dir/5_grt.odb
    apply_settings
    set_wire_rc -clock -layer M5
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing

    # Find each net's main layer from its route guides
    set stream [open $out_dir/estimate.tsv w]
    set caps [net_caps]
    set layers {}
    set route_lengths {}
    set db_tech [[ord::get_db] getTech]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach net [[ord::get_db_block] getNets] {
        set lengths {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
        }
        set main none
        set longest 0
        dict for {layer length} $lengths {
            if {$length > $longest} { set main $layer; set longest $length }
        }
        dict set layers [$net getName] $main

        # Record the global route's length on each layer and its via count
        # on each cut layer for the RC fit, both listed in the tech's layer order
        set routed [grt::route_layer_lengths $net]
        set fields {}
        set index 0
        foreach layer [$db_tech getLayers] {
            set value [lindex $routed $index]
            incr index
            if {$value eq "" || $value == 0} continue
            if {[$layer getRoutingLevel] > 0} {
                lappend fields "[$layer getName]=[format %.3f [expr {$value / double($dbu)}]]"
            } elseif {[$layer getType] eq "CUT"} {
                lappend fields "[$layer getName]=$value"
            }
        }
        if {[llength $fields]} { lappend route_lengths [join [list lengths [$net getName] {*}$fields] \t] }
    }
    foreach line $route_lengths { puts $stream $line }
    dict for {name pair} $caps {
        set layer [expr {[dict exists $layers $name] ? [dict get $layers $name] : "none"}]
        puts $stream [join [list net $name $layer {*}$pair] \t]
    }

    # Record the 200 worst setup endpoints over every path group, in ps, the
    # unit of the SDC in which get_property gives times
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set endpoints [lrange [lsort -real -index 1 $endpoints] 0 199]
    foreach endpoint $endpoints {
        puts $stream [join [list endpoint {*}$endpoint] \t]
    }
    set count [llength $endpoints]
    close $stream
    puts "rc_correlation: recorded [dict size $caps] nets and $count endpoints at global route"
    exit 0
}

if {$phase ne "extract"} { stage_fail "RC_PHASE must be estimate or extract" }

# Read the estimates
set stream [open $out_dir/estimate.tsv r]
set estimates {}
set worst_paths {}
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "net"} {
        lassign $fields kind name layer wire total
        dict set estimates $name [list $layer $wire $total]
    } elseif {[lindex $fields 0] eq "endpoint"} {
        lappend worst_paths [lrange $fields 1 2]
    } elseif {[lindex $fields 0] ne "lengths"} {
        stage_fail "unparsed line in $out_dir/estimate.tsv: $line"
    }
}
close $stream
if {![dict size $estimates] || [llength $worst_paths] != 200} {
    stage_fail "[dict size $estimates] nets and [llength $worst_paths] endpoints in $out_dir/estimate.tsv"
}

# Extract the routed block
read_db $flow_dir/5_route.odb
apply_settings
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
# Extract as the final stage does: without a process corner and a SPEF read
# into each timing corner, the nets kept no wire capacitance and the slacks
# were unconstrained (run route-4)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $out_dir/extracted.spef
foreach corner {SS FF} { read_spef -corner $corner $out_dir/extracted.spef }
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set caps [net_caps]

# Record each net's extracted capacitance and the routed wires for the
# breakdown of misses by cause (flow/rc_causes.py)
set stream [open $out_dir/extracted.tsv w]
dict for {name pair} $caps { puts $stream [join [list net $name {*}$pair] \t] }
close $stream
write_def $out_dir/routed.def

# Compare net by net
set compared {}
dict for {name estimate} $estimates {
    if {![dict exists $caps $name]} continue
    lassign $estimate layer wire total
    lassign [dict get $caps $name] extracted_wire extracted_total
    if {$extracted_total <= 2.0} continue
    lappend compared [list $layer [expr {$total / $extracted_total - 1.0}] [expr {$extracted_wire > 0 ? $wire / $extracted_wire - 1.0 : 0.0}]]
}
if {![llength $compared]} { stage_fail "no net over 2 fF to compare" }
set unwired [llength [lmap item $compared { expr {[lindex $item 2] == 0.0 ? 1 : [continue]} }]]
if {$unwired > [llength $compared] / 10} { stage_fail "$unwired of [llength $compared] compared nets have no extracted wire capacitance" }

# Summarize by main layer
set report [open $flow_dir/rc_correlation.rpt w]
puts $report [format "%-6s %7s %12s %12s %12s" layer nets "within 10%" "mean error" "wire error"]
set within_all 0
foreach layer [lsort -unique [lmap item $compared { lindex $item 0 }]] {
    set count 0
    set within 0
    set sum 0.0
    set wire_sum 0.0
    foreach item $compared {
        lassign $item item_layer error wire_error
        if {$item_layer ne $layer} continue
        incr count
        if {abs($error) <= 0.10} { incr within }
        set sum [expr {$sum + $error}]
        set wire_sum [expr {$wire_sum + $wire_error}]
    }
    incr within_all $within
    puts $report [format "%-6s %7d %11.1f%% %11.1f%% %11.1f%%" $layer $count [expr {100.0 * $within / $count}] [expr {100.0 * $sum / $count}] [expr {100.0 * $wire_sum / $count}]]
}
set net_share [expr {100.0 * $within_all / [llength $compared]}]
puts $report [format "all    %7d %11.1f%%" [llength $compared] $net_share]

# Compare the worst setup slacks
set agree 0
set largest 0.0
set slack_stream [open $out_dir/slacks.tsv w]
puts $slack_stream "endpoint\testimated\textracted"
foreach pair $worst_paths {
    lassign $pair name estimated
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    if {![llength $pins]} { stage_fail "endpoint $name is not in the routed block" }
    set extracted [get_property $pins slack_max]
    if {abs($extracted) > 1e5 || abs($estimated) > 1e5} { stage_fail "slack of $name out of range: $estimated ps estimated, $extracted ps extracted" }
    puts $slack_stream [format "%s\t%.1f\t%.1f" $name $estimated $extracted]
    set difference [expr {abs($extracted - $estimated)}]
    if {$difference <= 20.0} { incr agree }
    set largest [expr {max($largest, $difference)}]
}
close $slack_stream
puts $report [format "worst 200 setup slacks: %d within 20 ps, largest difference %.1f ps" $agree $largest]
close $report
puts "rc_correlation: [format %.1f $net_share]% of [llength $compared] nets over 2 fF within 10%, $agree of 200 slacks within 20 ps"

# Hold the block to the correlation targets
if {$net_share < 95.0 || $agree < 200} { stage_fail "RC correlation misses its targets, see $flow_dir/rc_correlation.rpt" }
