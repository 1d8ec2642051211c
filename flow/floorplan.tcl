# Floorplan

source flow/setup.tcl
set utilization [expr {$utilization_target / 100.0}]
set growth [expr {[info exists env(PLACE_GROWTH)] ? $env(PLACE_GROWTH) : 1.04}]
set report [open $flow_dir/1_floorplan.rpt w]

# Read the netlist
read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) { read_lef $lef }
foreach lef $tech(macro_lefs) { read_lef $lef }
read_verilog $synth_dir/$top.v
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $tech(scan_twin) [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $tech(scan_twin) [$master getName]]]
        set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$twin getHeight] / double($dbu * $dbu)}]
    }
}
set macro_count [tcl::mathop::+ {*}[lmap {group spec} $macro_groups { lindex $spec 2 }]]
if {[llength $macros] != $macro_count} { stage_fail "expected $macro_count macros, found [llength $macros]" }

# Size the core
#
# The core is the outline frozen at RTL freeze. For comparison, the report
# also gives the core that the synthesized cells, after the scan swap and
# grown by the placement allowance for taps, repair buffers and resizing,
# plus the macros, would need at the target utilization.
source flow/outline.tcl
set derived_area [expr {(($cell_area + $scan_growth) * $growth + $macro_area) / $utilization}]
set row $tech(row_height)
set site $tech(site_width)
set core_width $frozen_core_width
set core_height $frozen_core_height
foreach {size step} [list $core_width $site $core_height $row] {
    if {abs($size / $step - round($size / $step)) > 1e-6} { stage_fail "frozen outline $size um is off the $step um grid" }
}

# Keep the margin between die and core a multiple of rows and M4 tracks, so
# that the macro pins on the core edge land on tracks. The side margins are
# twice the top and bottom ones to keep the die at 2:1 too.
set margin_y $frozen_margin_y
set margin_x $frozen_margin_x
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
foreach line [list \
    "synthesized cell area [format %.1f $cell_area] um2" \
    "scan swap growth [format %.1f $scan_growth] um2" \
    "placement allowance $growth" \
    "macro area [format %.1f $macro_area] um2" \
    "utilization target $utilization" \
    "core from the synthesized cells at the target [format %.1f $derived_area] um2" \
    "frozen core [format %.3f $core_width] x [format %.3f $core_height] um" \
    "die [format %.3f $die_width] x [format %.3f $die_height] um"] {
    puts "floorplan: $line"
    puts $report $line
}

initialize_floorplan -site $tech(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $tech(make_tracks)
apply_settings
read_constraints constraints/func.sdc

# Sort the macros into their groups
proc macros_of {master_name {pattern *}} {
    global macros
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set groups {}
dict for {group spec} $macro_groups {
    lassign $spec master pattern count
    set found [macros_of $master $pattern]
    if {[llength $found] != $count} { stage_fail "expected $count macros in group $group, found [llength $found]" }
    dict set groups $group $found
}

# Stack the macros into columns, west to east
set taken {}
set columns {}
foreach names $macro_columns {
    set column {}
    foreach group $names {
        set index [expr {[dict exists $taken $group] ? [dict get $taken $group] : 0}]
        if {$index >= [llength [dict get $groups $group]]} { stage_fail "the columns take more macros of group $group than it holds" }
        lappend column [lindex [dict get $groups $group] $index]
        dict set taken $group [expr {$index + 1}]
    }
    lappend columns $column
}
if {[llength [concat {*}$columns]] != $macro_count} { stage_fail "the columns hold [llength [concat {*}$columns]] of $macro_count macros" }

# Face each macro's pin edge east, into its own channel
#
# The views carry every signal pin on one vertical edge. A macro whose pins
# sit on its west edge is mirrored (MY) so that they face the channel east of it.
proc pin_edge {master} {
    set west 0
    set east 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box xMin] <= 0} { incr west } elseif {[$box xMax] >= [$master getWidth]} { incr east }
            }
        }
    }
    if {$west && !$east} { return west }
    if {$east && !$west} { return east }
    stage_fail "[$master getName] has signal pins on both or neither vertical edge"
}

# Place the columns along the south edge, each with its channel
set x [expr {$margin_x * $dbu}]
set y_floor [expr {round($margin_y * $dbu)}]
set site_dbu [expr {round($site * $dbu)}]
set channels {}
set macro_top 0.0
foreach column $columns {
    set width 0
    set y $y_floor
    foreach inst $column {
        set master [$inst getMaster]
        set orient [expr {[pin_edge $master] eq "west" ? "MY" : "R0"}]
        $inst setOrient $orient
        $inst setLocation [expr {round($x)}] $y
        $inst setPlacementStatus FIRM
        puts "floorplan: [$inst getName] ([$master getName]) at [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / double($dbu)}]] $orient"
        set y [expr {$y + [$master getHeight] + round($macro_stack_gap * $dbu)}]
        set width [expr {max($width, [$master getWidth])}]
    }
    set macro_top [expr {max($macro_top, ($y - round($macro_stack_gap * $dbu)) / double($dbu))}]
    set channel_start [expr {$x + $width}]
    set x [expr {ceil(($channel_start + $macro_channel * $dbu - $margin_x * $dbu) / $site_dbu) * $site_dbu + $margin_x * $dbu}]
    lappend channels [list [expr {$channel_start / $dbu}] [expr {$x / $dbu}]]
}
set row_end [expr {$x / $dbu}]
if {$row_end > $margin_x + $core_width} {
    stage_fail "macro row needs [format %.1f [expr {$row_end - $margin_x}]] um, core is [format %.1f $core_width] um wide"
}
puts $report "macro row with channels ends at [format %.3f $row_end] um"

# Cut rows and add taps
#
# Rows stop one halo short of each macro, which keeps cells off the macro
# edges, and every row segment gets a tap at each end.
tapcell -distance $tech(tap_distance) -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the north pins in two groups
#
# The spread group runs from the west edge of its first macro to the inset
# from the east core edge, and its span sets the pitch, on whole M5 tracks
# (0.012 um offset, 0.048 um pitch). The centred group stands over its macro
# group at the same pitch.
proc on_m5_track {x} { return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}] }
set core_east [expr {$margin_x + $core_width}]
set spread_macros [dict get $groups $north_spread_from]
set spread_west [expr {[[[lindex $spread_macros 0] getBBox] xMin] / double($dbu)}]
set pitch [expr {floor(($core_east - $north_east_inset - $spread_west) / ([llength $north_spread_pins] - 1) / 0.048) * 0.048}]
set spread_start [expr {$core_east - $north_east_inset - ([llength $north_spread_pins] - 1) * $pitch}]

set centred_macros [dict get $groups $north_centred_over]
set centred_west [expr {[[[lindex $centred_macros 0] getBBox] xMin] / double($dbu)}]
set centred_east [expr {[[[lindex $centred_macros end] getBBox] xMax] / double($dbu)}]
set centred_start [expr {($centred_west + $centred_east - ([llength $north_centred_pins] - 1) * $pitch) / 2.0}]
puts "floorplan: north pins at [format %.3f $pitch] um, centred group from [format %.1f $centred_start] um, spread group from [format %.1f $spread_start] um"
puts $report "north pin pitch [format %.3f $pitch] um"

foreach {names start} [list $north_centred_pins $centred_start $north_spread_pins $spread_start] {
    set index 0
    foreach name $names {
        set track [on_m5_track [expr {$start + $index * $pitch}]]
        place_pin -pin_name $name -layer M5 -location [list $track $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
        incr index
    }
}

# Place the clock pins on the south edge, each in the middle or the westmost channel
set middle [expr {$die_width / 2.0}]
set best ""
foreach span $channels {
    set centre [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
    if {$best eq "" || abs($centre - $middle) < abs($best - $middle)} { set best $centre }
}
set west_channel [lindex $channels 0]
set west_centre [expr {([lindex $west_channel 0] + [lindex $west_channel 1]) / 2.0}]
foreach {name place} $clock_pin_channels {
    switch -- $place {
        middle { set centre $best }
        west { set centre $west_centre }
        default { stage_fail "clock pin $name asks for channel $place, not middle or west" }
    }
    place_pin -pin_name $name -layer M5 -location [list [on_m5_track $centre] 0] -pin_size {0.024 0.4} -force_to_die_boundary
}

# Place the west pins above the macro row
set_io_pin_constraint -pin_names [get_ports $west_pins] -region "left:[expr {$macro_top + 2.0}]-[expr {$die_height - 2.0}]"

# Keep the other south pins in the channels
set_io_pin_constraint -pin_names [get_ports $south_pins] -region "bottom:*"
set excluded {}
set start $margin_x
foreach span $channels {
    lappend excluded -exclude "bottom:[format %.3f [expr {$start - 0.5}]]-[format %.3f [expr {[lindex $span 0] + 0.5}]]"
    set start [lindex $span 1]
}
lappend excluded -exclude "left:0-[format %.3f [expr {$macro_top + 2.0}]]" -exclude "top:*" -exclude "right:*"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1.0 {*}$excluded

# Swap every flop for its scan twin
#
# The twins have two more pins, so odb cannot swap the master in place: each
# flop is rebuilt under its own name. The scan enable joins every twin now,
# and SI stays open until the chains are stitched after global placement.
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { stage_fail "no scan_en net" }
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $tech(scan_twin) $name]} continue
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $tech(scan_twin) $name]] "[$inst getName]_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$twin findITerm SE] connect $scan_en
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    $twin rename $inst_name
    incr swapped
}
if {!$swapped} { stage_fail "no flop found to swap" }
puts "floorplan: $swapped flops swapped to scan flops"
puts $report "scan flops $swapped"

check_macros

close $report
write_db $flow_dir/1_floorplan.odb
puts "floorplan: wrote $flow_dir/1_floorplan.odb"
