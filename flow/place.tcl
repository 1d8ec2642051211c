# Placement

source flow/setup.tcl
read_db $flow_dir/3_gpl.odb
apply_settings
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set margin 70

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect

# Buffer the scan enable
#
# The functional constraints hold scan_en at 0, so repair_design took it for a
# constant and left all 21,800 loads on the port. Its case analysis is lifted
# for one more repair_design, which then buffers the net for shift mode.
# Buffers above x6 are barred meanwhile, because the repair otherwise built the
# tree from 950 BUFx16f (324 um2) for a net that switches at the shift clock.
set strong_buffers [get_lib_cells {*/BUFx8* */BUFx10* */BUFx12* */BUFx16* */BUFx24*}]
set_dont_use $strong_buffers
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
unset_dont_use $strong_buffers
set_dont_use $tech(dont_use)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
global_connect

# Legalize before timing repair
detailed_placement
estimate_parasitics -placement

# Repair setup at SS with the FF views loaded too
#
# SLVT is released for the whole repair, so that a critical cell can change
# threshold before it grows or gets buffered, and its share is held to the cap
# afterwards. A repair_timing call stops once the total negative slack improves
# too slowly, which left 4,339 endpoints under the margin after the first call
# in place-2, so the call is repeated while the worst slack gains 2 ps or the
# total 10%.
#
# The repair aims 5 ps beyond the stage margin, to cover the final
# legalization, which took 0.4 to 1.5 ps in place-2 to place-4.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $tech(dont_use)
set repair_margin [expr {$margin + 5}]
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
for {set round 1} {$round <= 3 && $worst < $repair_margin} {incr round} {
    repair_timing -setup -setup_margin $repair_margin -repair_tns 100
    set previous_worst $worst
    set previous_total $total
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    puts "place: repair round $round, worst setup slack [format %.1f $worst] ps, total [format %.1f $total] ps"
    if {$worst - $previous_worst < 2.0 && $total <= 0.9 * $previous_total} break
}
global_connect

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Count cells and flavors
set cells 0
set slvt 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        incr taps
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_pct [expr {100.0 * $slvt / $cells}]

# Report
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set report [open $flow_dir/3_place.rpt w]
foreach line [list \
    "worst setup slack at SS: [format %.1f $worst] ps" \
    "total negative setup slack at SS: [format %.1f $total] ps" \
    "stage margin: $margin ps, [expr {$worst >= $margin ? "met" : "missed by [format %.1f [expr {$margin - $worst}]] ps"}]" \
    "placed cells: $cells, plus $taps taps" \
    "SLVT cells: $slvt ([format %.1f $slvt_pct]%, cap $tech(slvt_max_pct)%)" \
    "cell area with taps: [format %.1f $cell_area] um2" \
    "macro area: [format %.1f $macro_area] um2" \
    "core area: [format %.1f $core_area] um2" \
    "utilization: [format %.2f $utilization]%"] {
    puts "place: $line"
    puts $report $line
}
puts $report ""
puts $report "Worst paths at SS"
close $report
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $flow_dir/3_place.rpt

# Check the stage
check_macros
check_supplies
check_constrained
check_slvt $slvt_pct
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { stage_fail "grid check of $net: $message" }
}

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
puts "place: wrote $flow_dir/3_place.odb"

# Hold the stage margin last, so that an exploratory run keeps its database
check_margin place $worst $margin
