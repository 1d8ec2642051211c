# Fill, extraction and final timing

source flow/setup.tcl
source flow/report.tcl
read_db $flow_dir/5_repair.odb
apply_settings
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin 0

# Fill every empty site
#
# Each threshold flavor needs fillers of its own implant. Only the plain
# fillers are used, because decap cells placed after routing can break
# spacing to the wires.
set fillers {}
foreach tag {L R SL} { lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }
filler_placement $fillers
check_placement -verbose
global_connect

# Write the final database, DEF and netlist before extraction, which drops
# the router's patches
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} { lappend physical [$master getName] }
}
set physical [lsort -unique $physical]
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells $physical $flow_dir/6_final.v
puts "finish: wrote $flow_dir/6_final.odb"

# Extract and time the routed block at both corners
#
# The kit has one set of extraction rules, so both corners read the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner {SS FF} { read_spef -corner $corner $flow_dir/6_final.spef }

# Take the port budgets' reference pin again from the extracted arrivals
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]

# Count fill cells
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} { incr fillers }
}
# Slew and capacitance over Liberty's limits, at SS and FF
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
lassign [stage_report finish $flow_dir/6_final.rpt $margin [list "fill cells: $fillers" "parasitics: extracted" \
    "slew and capacitance violations: $electrical"]] worst slvt_pct
if {$electrical > 0} { puts "finish: WARNING $electrical slew and capacitance violations" }

# Check the stage
check_supplies
check_constrained
check_slvt $slvt_pct
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { stage_fail "grid check of $net: $message" }
}
check_margin finish $worst $margin
