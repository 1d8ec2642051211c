# Floorplan

source flow/setup.tcl
set utilization 0.46
set growth [expr {[info exists env(PLACE_GROWTH)] ? $env(PLACE_GROWTH) : 1.04}]
set channel 12.0
set halo 1.0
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
if {[llength $macros] != 10} { stage_fail "expected 10 macros, found [llength $macros]" }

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

# Order the macros west to east
#
# The pointer RAM stands over the link RAM in the first column, then come the
# bitmap banks and the run banks, each group in instance-name order.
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
set pointer [macros_of fakeram_256x64 *pointer_ram*]
set link [macros_of fakeram_256x64 *link_ram*]
set bitmaps [macros_of fakeram7_256x256]
set runs [macros_of fakeram_256x128]
if {[llength $pointer] != 1 || [llength $link] != 1 || [llength $bitmaps] != 4 || [llength $runs] != 4} {
    stage_fail "macro set differs from one pointer RAM, one link RAM, four bitmap and four run banks"
}
set columns [list [list $link $pointer] {*}[lmap bank $bitmaps { list $bank }] {*}[lmap bank $runs { list $bank }]]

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

# Keep ten M4 tracks between stacked macros
#
# The pointer RAM's lowest pin (rd_out[0]) lies 48 nm above its bottom edge,
# and stacked flush on the link RAM it faced that macro's M4 obstruction at
# the same distance. The router found no clean access there and ended
# route-4 and eco-6 on one M4 spacing violation after 64 passes. The gap is
# a whole number of M4 pitches (48 nm), which keeps the pins on their
# tracks: at two rows (0.54 um) every pin of the pointer RAM lay a quarter
# pitch off, and the router found no path to them (run6, DRT-0255).
set stack_gap 0.48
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
        set y [expr {$y + [$master getHeight] + round($stack_gap * $dbu)}]
        set width [expr {max($width, [$master getWidth])}]
    }
    set macro_top [expr {max($macro_top, ($y - round($stack_gap * $dbu)) / double($dbu))}]
    set channel_start [expr {$x + $width}]
    set x [expr {ceil(($channel_start + $channel * $dbu - $margin_x * $dbu) / $site_dbu) * $site_dbu + $margin_x * $dbu}]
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
    -halo_width_x $halo -halo_width_y $halo

# Place the north pins in the lookup pipeline's order, in two groups
#
# The update stream enters over the bitmap banks, where the intake reads the
# pointer and bitmap, and the swap acknowledge, status and table-write bus
# leave over the run banks, where the datapath and the writer stand. Spread
# evenly over the whole edge, the bus put the writer's control 150 um west of
# its lane buffers, and its worst path crossed that gap three times.
set updates {upd_valid upd_ready}
for {set bit 0} {$bit < 64} {incr bit} { lappend updates "upd_data\[$bit\]" }
set writes {swap_ack}
for {set bit 0} {$bit < 10} {incr bit} { lappend writes "swap_ack_chunk\[$bit\]" }
lappend writes status_busy status_error tw_valid tw_ready tw_kind\[0\] tw_kind\[1\] tw_mask\[0\] tw_mask\[1\]
for {set bit 0} {$bit < 16} {incr bit} { lappend writes "tw_addr\[$bit\]" }
for {set entry 0} {$entry < 8} {incr entry} {
    foreach word {0 128} {
        for {set bit 0} {$bit < 16} {incr bit} { lappend writes "tw_data\[[expr {$word + 16 * $entry + $bit}]\]" }
    }
}

# Size the pitch so that the write group reaches from the first run bank to
# the east core edge, on whole M5 tracks (0.012 um offset, 0.048 um pitch)
proc on_m5_track {x} { return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}] }
set core_east [expr {$margin_x + $core_width}]
set writes_west [expr {[[[lindex $runs 0] getBBox] xMin] / double($dbu)}]
set pitch [expr {floor(($core_east - 1.0 - $writes_west) / ([llength $writes] - 1) / 0.048) * 0.048}]
set writes_start [expr {$core_east - 1.0 - ([llength $writes] - 1) * $pitch}]

set bitmap_west [expr {[[[lindex $bitmaps 0] getBBox] xMin] / double($dbu)}]
set bitmap_east [expr {[[[lindex $bitmaps end] getBBox] xMax] / double($dbu)}]
set updates_start [expr {($bitmap_west + $bitmap_east - ([llength $updates] - 1) * $pitch) / 2.0}]
puts "floorplan: north pins at [format %.3f $pitch] um, updates from [format %.1f $updates_start] um, writes from [format %.1f $writes_start] um"
puts $report "north pin pitch [format %.3f $pitch] um"

foreach {names start} [list $updates $updates_start $writes $writes_start] {
    set index 0
    foreach name $names {
        set track [on_m5_track [expr {$start + $index * $pitch}]]
        place_pin -pin_name $name -layer M5 -location [list $track $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
        incr index
    }
}

# Place the clock pins on the south edge
#
# clk_core enters in the channel nearest the middle of the edge and clk_cfg in
# the westmost channel, beside the control port.
set middle [expr {$die_width / 2.0}]
set best ""
foreach span $channels {
    set centre [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
    if {$best eq "" || abs($centre - $middle) < abs($best - $middle)} { set best $centre }
}
set west_channel [lindex $channels 0]
set west_centre [expr {([lindex $west_channel 0] + [lindex $west_channel 1]) / 2.0}]
place_pin -pin_name clk_core -layer M5 -location [list [on_m5_track $best] 0] -pin_size {0.024 0.4} -force_to_die_boundary
place_pin -pin_name clk_cfg -layer M5 -location [list [on_m5_track $west_centre] 0] -pin_size {0.024 0.4} -force_to_die_boundary

# Place the control port on the west edge, above the macro row
set_io_pin_constraint -pin_names [get_ports cfg_*] -region "left:[expr {$macro_top + 2.0}]-[expr {$die_height - 2.0}]"

# Keep the resets and scan ports on the south edge, in the channels
set_io_pin_constraint -pin_names [get_ports {rst_* scan_*}] -region "bottom:*"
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
