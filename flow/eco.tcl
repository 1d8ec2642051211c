# Timing ECO on the routed block
#
# Global route estimates the wires, and the extracted block came out worse:
# in run route-4 setup was +20.8 ps at SS at global route and -9.3 ps after
# extraction, on a reset fanout into clock-gate enables whose last wires the
# estimate had undercounted, and hold at FF -9.5 ps on scan inputs and SRAM
# write data. This stage repairs the routed block with extracted parasitics
# and routes again only the nets that the repair touched, and the nets of
# the router's own remaining violations.

source flow/setup.tcl
source flow/report.tcl
source flow/repair.tcl
read_db $flow_dir/5_route.odb
apply_settings
set ::clock_tree_built 1
set block [ord::get_db_block]
set setup_margin 10
set hold_margin 5

# Extract, and read the parasitics into both corners as the final stage does
proc extract_both {name} {
    global tech flow_dir
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $flow_dir/$name.spef
    foreach corner {SS FF} { read_spef -corner $corner $flow_dir/$name.spef }
    read_constraints constraints/flow.sdc
    set_propagated_clock [all_clocks]
}
define_process_corner -ext_model_index 0 X
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
extract_both 5_eco_before
set before_setup [worst_slack -max -corner SS]
set before_hold [worst_slack -min -corner FF]
puts "eco: extracted, setup [format %.1f $before_setup] ps at SS, hold [format %.1f $before_hold] ps at FF"

# Note each instance's master and place, to find what the repair changed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair setup, then hold, then setup again without removing hold buffers
global_route -start_incremental
repair_design
repair_setup $setup_margin 0
repair_hold $hold_margin
repair_setup $setup_margin 0 -skip_buffer_removal
global_connect
detailed_placement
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
# Nets whose pins lost an instance that the repair removed
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} { incr changed_insts }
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

set destroyed 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $changed_insts instances changed, wires of $destroyed nets taken up"
global_route -end_incremental -congestion_report_file $flow_dir/5_eco_congestion.rpt
detailed_route -output_drc $flow_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

# Count router violations from its own report
set violations 0
set stream [open $flow_dir/5_eco_drc.rpt r]
foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $stream
set antennas [check_antennas -report_file $flow_dir/5_eco_antenna.rpt]

# Time the rerouted block
extract_both 5_eco_after
lassign [stage_report eco $flow_dir/5_eco.rpt $setup_margin [list \
    "before the ECO: setup [format %.1f $before_setup] ps at SS, hold [format %.1f $before_hold] ps at FF" \
    "instances changed: $changed_insts" \
    "nets routed again: $destroyed" \
    "router violations: $violations" \
    "antenna violations: $antennas"]] worst slvt_pct

write_db $flow_dir/5_eco.odb
puts "eco: wrote $flow_dir/5_eco.odb"

check_supplies
check_constrained
check_slvt $slvt_pct
if {$violations > 0} { puts "eco: WARNING $violations router violations remain" }
