# Hand-off views

package require json

source build/tech/tech.tcl
set stream [open [expr {[info exists env(DESIGN_JSON)] ? $env(DESIGN_JSON) : "design.json"}] r]
set design [json::json2dict [read $stream]]
close $stream
set top [dict get $design top]
set flow_dir [expr {[info exists env(FLOW_DIR)] ? $env(FLOW_DIR) : "build/flow"}]
set views_dir [expr {[info exists env(VIEWS_DIR)] ? $env(VIEWS_DIR) : "build/views"}]
set view $env(VIEW)
set_thread_count [expr {[info exists env(NUM_CORES)] ? $env(NUM_CORES) : 6}]
file mkdir $views_dir

proc view_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# Read one corner alone
#
# With both corners in one session, the fast model would take the slow
# clock-to-output.
set corner [expr {$view eq "physical" ? "SS" : $view}]
if {$corner ni {SS FF}} { view_fail "VIEW must be SS, FF or physical" }
foreach flavor $tech(flavors) {
    foreach lib $tech(libs,$corner,$flavor) { read_liberty $lib }
}
foreach lib $tech(macro_libs,$corner) { read_liberty $lib }
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]

if {$view eq "physical"} {
    # Write the abstract, the netlist and the functional constraints
    #
    # The tree is left out of the constraints, so that the port delays count
    # from the clocks and name no pin inside the block.
    read_sdc constraints/func.sdc
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} { lappend physical [$master getName] }
    }
    write_verilog -remove_cells [lsort -unique $physical] $views_dir/$top.v
    write_sdc -no_timestamp $views_dir/$top.sdc
    puts "views: wrote $views_dir/$top.lef, $top.v and $top.sdc"
} else {
    # Write the timing model from the functional constraints without port
    # drivers or output loads
    #
    # The model would otherwise count the driving cell into every arc, and
    # the constraints' 3 fF output load twice into clock-to-output: its
    # load table adds the load on top of delays that already held it (eco-6:
    # 9.5 to 11.7 ps late at SS, 4.5 to 5.1 ps at FF, by the view check).
    set ::clock_tree_built 1
    set ::timing_views 1
    read_sdc constraints/func.sdc
    set_load 0 [all_outputs]
    read_spef $flow_dir/6_final.spef
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
    file copy -force $flow_dir/6_final.spef $views_dir/${top}_$corner.spef
    puts "views: wrote $views_dir/${top}_$corner.lib and ${top}_$corner.spef"
}
