# Scan chain stitching

set block [ord::get_db_block]
set scan_masters [lsort -unique [dict values $tech(scan_twin)]]
set resets [list [dict get $design reset port]]
foreach entry [dict get $design more_resets] { lappend resets [dict get $entry port] }

# Trace a net back through buffers, inverters and clock gates to its source
#
# Returns {port NAME} or {flop INSTANCE} or {other INSTANCE}.
proc source_of {net} {
    global scan_masters
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list other ""] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $scan_masters} { return [list flop $inst] }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [list other $inst]
        }
        if {$net eq "NULL"} { return [list other $inst] }
    }
}

# Sort flops by clock domain
set domains {}
set domain_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [source_of [[$inst findITerm CLK] getNet]] kind name
    if {$kind ne "port" || $name ni {clk_core clk_cfg}} { stage_fail "[$inst getName] is clocked from neither clk_core nor clk_cfg" }
    dict lappend domains $name $inst
    dict set domain_of $inst $name
}

# Find the first stages of synchronizers
#
# A flop whose data comes straight from a flop of the other domain or from a
# reset input is a first stage, and no chain may end on one.
set first_stages {}
foreach inst [dict keys $domain_of] {
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    if {($kind eq "flop" && [dict get $domain_of $source] ne [dict get $domain_of $inst]) || ($kind eq "port" && $source in $resets)} {
        dict set first_stages $inst 1
    }
}
puts "scan: [dict size $first_stages] synchronizer first stages"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one chain's flops in bands, serpentine from south to north
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $entry 2] }
    return $ordered
}

# Split the clk_core flops into seven strips, west to east
#
# Each strip takes the chain whose scan_in pin is in the same place from the
# west, and chain 7 takes every clk_cfg flop.
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]
set core_flops {}
foreach inst [dict get $domains clk_core] { lappend core_flops [list [lindex [centre $inst] 0] $inst] }
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] { lindex $entry 1 }]

set core_chains {}
for {set chain 0} {$chain < 7} {incr chain} {
    set pin [$block findBTerm "scan_in\[$chain\]"]
    if {$pin eq "NULL"} { stage_fail "no port scan_in\[$chain\]" }
    set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
    lappend core_chains [list [$box xMin] $chain]
}
set core_chains [lmap entry [lsort -integer -index 0 $core_chains] { lindex $entry 1 }]

set chains {}
set count [llength $core_flops]
for {set strip 0} {$strip < 7} {incr strip} {
    set first [expr {$strip * $count / 7}]
    set last [expr {($strip + 1) * $count / 7 - 1}]
    dict set chains [lindex $core_chains $strip] [serpentine [lrange $core_flops $first $last] $band]
}
if {![dict exists $domains clk_cfg]} { stage_fail "no clk_cfg flops for chain 7" }
dict set chains 7 [serpentine [dict get $domains clk_cfg] $band]

# Stitch
#
# Each flop's QN feeds the next SI, so every stage inverts and scan_out
# carries the inverted value of the last flop.
set report [open $flow_dir/scan_chains.rpt w]
puts $report "chain\tclock\tflops\tfirst\tlast"
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [dict get $chains $chain]

    # Move a first stage off the end of the chain
    if {[dict exists $first_stages [lindex $flops end]]} {
        set index [llength $flops]
        while {[incr index -1] >= 0 && [dict exists $first_stages [lindex $flops $index]]} {}
        if {$index < 0} { stage_fail "chain $chain holds only synchronizer first stages" }
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $net
        }
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }

    set clock [dict get $domain_of [lindex $flops 0]]
    puts $report "$chain\t$clock\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
    puts "scan: chain $chain on $clock, [llength $flops] flops"
}
close $report
