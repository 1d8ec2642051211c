# Hand-off view check

set script [file normalize [info script]]
set top rebuild_engine
set corners {SS FF}

proc fail {message} {
    puts "view_check: FAIL $message"
    exit 1
}

proc setting {name default} {
    global env
    if {[info exists env($name)] && $env($name) ne ""} { return $env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

set views_dir [setting VIEWS_DIR build/views]
set flow_dir [setting FLOW_DIR build/flow]
set tech_dir [setting TECH_DIR build/tech]
set out_dir [setting OUT build/checks/view_check]
set phase [setting PHASE compare]

# Ports compared, with their clocks
set input_ports {upd_valid clk_core upd_data[0] clk_core swap_ack clk_core tw_ready clk_core cfg_addr[0] clk_cfg}
set output_ports {tw_valid clk_core tw_data[0] clk_core cfg_ack clk_cfg cfg_rdata[0] clk_cfg}

# Largest difference between model and block, in ps
#
# A setup or hold arc is one number and agrees to rounding. A clock-to-output
# is interpolated in the model's load table (points at 2.88 and 5.76 fF
# around the SDC's 3 fF), which came within 0.3 ps of the block's own delay
# on a model written without the SDC's load.
set tolerance 2.0

# Liberty paths in tech.tcl name build/tech, which TECH_DIR may move
proc tech_path {path} {
    global tech_dir
    return [string map [list build/tech/ $tech_dir/] $path]
}

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

# Find the one worst path end, which the next search frees
proc worst_path {args} {
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] != 1} { fail "no path for find_timing_paths $args" }
    return [lindex $ends 0]
}

# Read periods, load and figures that a session wrote
proc read_results {path} {
    if {![file isfile $path]} { fail "missing $path" }
    set stream [open $path r]
    set results {}
    foreach line [split [read $stream] \n] {
        if {$line eq ""} continue
        if {[catch {llength $line}]} { fail "unparsed line in $path: $line" }
        switch -- [lindex $line 0] {
            period { dict set results period [lindex $line 1] [lindex $line 2] }
            load { dict set results load [lindex $line 1] }
            figure {
                if {![string is double -strict [lindex $line 4]]} { fail "unparsed line in $path: $line" }
                dict set results figure [lrange $line 1 3] [lrange $line 4 end]
            }
            default { fail "unparsed line in $path: $line" }
        }
    }
    close $stream
    foreach key {period load figure} {
        if {![dict exists $results $key]} { fail "no $key in $path" }
    }
    return $results
}

# Time the block at one corner, as the views were written
if {$phase eq "block"} {
    set corner [setting CORNER ""]
    source $tech_dir/tech.tcl
    foreach flavor $tech(flavors) {
        foreach lib $tech(libs,$corner,$flavor) { read_liberty [tech_path $lib] }
    }
    foreach lib $tech(macro_libs,$corner) { read_liberty [tech_path $lib] }
    read_db $flow_dir/6_final.odb
    set ::clock_tree_built 1
    set ::timing_views 1
    read_spef $flow_dir/6_final.spef
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    puts "view_check: block read at $corner"

    # Take out derates and uncertainty
    #
    # write_timing_model sets the derates aside, and its arcs carry no
    # uncertainty, so both are left to the chip level.
    unset_timing_derate
    set_clock_uncertainty 0 [all_clocks]

    set stream [open $out_dir/block_$corner.txt w]
    foreach clock [all_clocks] {
        puts $stream [list period [get_name $clock] [get_property $clock period]]
    }
    set load [expr {[sta::port_ext_pin_cap [get_ports [lindex $output_ports 0]] max] * 1e15}]
    puts $stream [list load [format %.3f $load]]

    # Count input paths from the port at time 0, without the reference pin
    foreach {port clock} $input_ports {
        unset_input_delay [get_ports $port]
        set_input_delay 0 -clock $clock [get_ports $port]
    }

    # Setup and hold windows at the port registers
    foreach {port clock} $input_ports {
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            set path [worst_path -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]
            set arrival [ps [$path data_arrival_time]]
            set required [ps [$path data_required_time]]
            set register [get_full_name [[$path vertex] pin]]
            puts $stream [list figure $port setup $edge [expr {$arrival - $required + $period}] $register]
            puts "view_check: $corner $port $edge setup, arrival $arrival ps, required $required ps at $register"

            set path [worst_path -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]
            set arrival [ps [$path data_arrival_time]]
            set required [ps [$path data_required_time]]
            set register [get_full_name [[$path vertex] pin]]
            puts $stream [list figure $port hold $edge [expr {$required - $arrival}] $register]
            puts "view_check: $corner $port $edge hold, arrival $arrival ps, required $required ps at $register"
        }
    }

    # Clock-to-output, late as in the model and early for reference
    foreach {port clock} $output_ports {
        foreach edge {rise fall} {
            set path [worst_path -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max]
            set late [ps [$path data_arrival_time]]
            set register [get_full_name [get_property $path startpoint]]
            set path [worst_path -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay min]
            set early [ps [$path data_arrival_time]]
            puts $stream [list figure $port output $edge $late $register]
            puts $stream [list figure $port early $edge $early $register]
            puts "view_check: $corner $port $edge clock-to-output $late ps, early $early ps, from $register"
        }
    }
    close $stream
    exit 0
}

# Time the model in a wrapper at the block's periods and load
if {$phase eq "model"} {
    set corner [setting CORNER ""]
    set block [read_results $out_dir/block_$corner.txt]
    read_liberty [setting MODEL_LIB ""]
    read_verilog $out_dir/wrapper.v
    link_design view_wrapper
    dict for {clock period} [dict get $block period] {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_load [dict get $block load] [all_outputs]
    puts "view_check: model read at $corner, output load [dict get $block load] fF"

    set stream [open $out_dir/model_$corner.txt w]
    puts $stream [list load [dict get $block load]]
    dict for {clock period} [dict get $block period] { puts $stream [list period $clock $period] }
    foreach {port clock} $input_ports {
        set_input_delay 0 -clock $clock [get_ports $port]
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            set path [worst_path -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]
            puts $stream [list figure $port setup $edge [expr {[ps [$path data_arrival_time]] - [ps [$path data_required_time]] + $period}]]
            set path [worst_path -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]
            puts $stream [list figure $port hold $edge [expr {[ps [$path data_required_time]] - [ps [$path data_arrival_time]]}]]
        }
    }
    foreach {port clock} $output_ports {
        set_output_delay 0 -clock $clock [get_ports $port]
        foreach edge {rise fall} {
            set path [worst_path -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max]
            puts $stream [list figure $port output $edge [ps [$path data_arrival_time]]]
        }
    }
    close $stream
    exit 0
}

# Compare the abstract's pins with the routed database
if {$phase eq "pins"} {
    set lef [setting LEF ""]
    read_db $flow_dir/6_final.odb
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {([$die xMax] - [$die xMin]) / double($micron)}]
    set height [expr {([$die yMax] - [$die yMin]) / double($micron)}]

    proc side {x y} {
        global width height
        set distances [list north [expr {$height - $y}] south $y west $x east [expr {$width - $x}]]
        return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    }

    # Take each signal pin's direction, layer and centre from the database
    set database {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $micron}]
        set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $micron}]
        dict set database [$bterm getName] [list [$bterm getIoType] [[$box getTechLayer] getName] $x $y]
    }

    # Take the same from the abstract
    set stream [open $lef r]
    set abstract {}
    set pin ""
    set size {}
    foreach line [split [read $stream] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
            PIN { set pin [lindex $words 1]; set entry [dict create use SIGNAL] }
            DIRECTION { if {$pin ne ""} { dict set entry direction [lindex $words 1] } }
            USE { if {$pin ne ""} { dict set entry use [lindex $words 1] } }
            LAYER { if {$pin ne "" && ![dict exists $entry layer]} { dict set entry layer [lindex $words 1] } }
            RECT {
                if {$pin ne "" && ![dict exists $entry x]} {
                    lassign [lrange $words 1 4] x1 y1 x2 y2
                    dict set entry x [expr {($x1 + $x2) / 2.0}]
                    dict set entry y [expr {($y1 + $y2) / 2.0}]
                }
            }
            END {
                if {$pin ne "" && [lindex $words 1] eq $pin} {
                    if {[dict get $entry use] ni {POWER GROUND}} {
                        foreach key {direction layer x} {
                            if {![dict exists $entry $key]} { fail "pin $pin has no $key in $lef" }
                        }
                        dict set abstract $pin [list [dict get $entry direction] [dict get $entry layer] [dict get $entry x] [dict get $entry y]]
                    }
                    set pin ""
                }
            }
        }
    }
    close $stream
    if {[llength $size] != 2 || ![dict size $abstract]} { fail "no macro size or signal pins in $lef" }

    set stream [open $out_dir/pins.txt w]
    proc result {item passed detail} {
        global stream
        puts $stream [list $item [expr {$passed ? "PASS" : "FAIL"}] $detail]
    }

    # Size against the die
    lassign $size lef_width lef_height
    result size [expr {abs($lef_width - $width) < 0.001 && abs($lef_height - $height) < 0.001}] \
        "abstract $lef_width x $lef_height um, die [format %.3f $width] x [format %.3f $height] um"

    # Names, directions, layers and sides
    set missing {}
    foreach name [dict keys $database] {
        if {![dict exists $abstract $name]} { lappend missing $name }
    }
    set extra {}
    foreach name [dict keys $abstract] {
        if {![dict exists $database $name]} { lappend extra $name }
    }
    result names [expr {![llength $missing] && ![llength $extra]}] \
        "[dict size $abstract] signal pins in the abstract, [dict size $database] in the database, missing {[lrange [lsort $missing] 0 4]}, extra {[lrange [lsort $extra] 0 4]}"
    set wrong {direction {} layer {} side {}}
    set counts {}
    dict for {name pin} $abstract {
        if {![dict exists $database $name]} continue
        lassign $pin direction layer x y
        lassign [dict get $database $name] db_direction db_layer db_x db_y
        set edge [side $x $y]
        dict incr counts "$edge $layer"
        if {$direction ne $db_direction} { dict lappend wrong direction $name }
        if {$layer ne $db_layer} { dict lappend wrong layer $name }
        if {$edge ne [side $db_x $db_y]} { dict lappend wrong side $name }
    }
    dict for {item names} $wrong {
        result $item [expr {![llength $names]}] "[llength $names] pins differ {[lrange [lsort $names] 0 4]}"
    }
    puts $stream [list note [join [lmap {key count} [lsort -stride 2 $counts] { string cat "$count on $key" }] ", "]]

    # North order, west to east
    foreach source {abstract database} {
        set north {}
        dict for {name pin} [set $source] {
            lassign $pin direction layer x y
            if {[side $x $y] eq "north"} { lappend north [list $name $x] }
        }
        set order($source) [lmap entry [lsort -real -index 1 $north] { lindex $entry 0 }]
    }
    set first -1
    foreach name $order(abstract) other $order(database) {
        incr first
        if {$name ne $other} break
    }
    if {$order(abstract) eq $order(database)} {
        result north_order 1 "[llength $order(abstract)] pins from [lindex $order(abstract) 0] to [lindex $order(abstract) end]"
    } else {
        result north_order 0 "position $first holds [lindex $order(abstract) $first] in the abstract, [lindex $order(database) $first] in the database"
    }
    close $stream
    exit 0
}

if {$phase ne "compare"} { fail "PHASE=$phase is not compare, block, model or pins" }

# Run a tool under a time limit, with its output in a log
proc run_tool {log limit args} {
    set code [catch {exec timeout $limit {*}$args >& $log} message options]
    if {!$code} { return }
    lassign [dict get $options -errorcode] kind pid status
    if {$kind ne "CHILDSTATUS"} { fail "[lindex $args 0] did not run: $message" }
    if {$status == 124} { fail "[lindex $args 0] timed out after $limit s, log in $log" }
    fail "[lindex $args 0] stopped with status $status, log in $log"
}

# Pass on a session's own progress lines
proc relay {log} {
    set stream [open $log r]
    foreach line [split [read $stream] \n] {
        if {[string match "view_check: *" $line]} { puts $line }
    }
    close $stream
}

set limit [setting TIMEOUT 1800]
set threads [setting THREADS 4]
set damage [setting DAMAGE 0]

# Check the inputs and tools
set lef $views_dir/$top.lef
foreach corner $corners { set libs($corner) $views_dir/${top}_$corner.lib }
foreach path [list $lef $libs(SS) $libs(FF) $flow_dir/6_final.odb $flow_dir/6_final.spef $tech_dir/tech.tcl constraints/func.sdc] {
    if {![file isfile $path]} { fail "missing $path" }
}
foreach tool {openroad sta timeout} {
    if {[auto_execok $tool] eq ""} { fail "no $tool on PATH" }
}
file mkdir $out_dir
puts "view_check: views in $views_dir, routed block in $flow_dir"

# Damage copies of the SS model and the abstract
#
# The SS setup of upd_valid moves 10 ps later, and upd_data[0] and
# upd_data[1] trade places on the north edge. Both must be caught.
set planted {}
if {$damage} {
    set stream [open $libs(SS) r]
    set text [read $stream]
    close $stream
    set start [string first {pin("upd_valid")} $text]
    set setup [string first {timing_type : setup_rising;} $text $start]
    if {$start < 0 || $setup < 0} { fail "no setup arc of upd_valid in $libs(SS)" }
    foreach table {rise_constraint fall_constraint} {
        set at [string first $table $text $setup]
        if {![regexp -start $at -indices {values\("([-0-9.]+)"\)} $text -> range]} { fail "no $table of upd_valid in $libs(SS)" }
        set value [string range $text {*}$range]
        set text [string replace $text {*}$range [format %.5f [expr {$value + 10.0}]]]
    }
    set libs(SS) $out_dir/${top}_SS_damaged.lib
    set stream [open $libs(SS) w]
    puts -nonewline $stream $text
    close $stream

    set stream [open $lef r]
    set text [read $stream]
    close $stream
    set ranges {}
    foreach name {upd_data[0] upd_data[1]} {
        set start [string first "PIN $name\n" $text]
        if {$start < 0 || ![regexp -start $start -indices {\mRECT\s[^;]*;} $text range]} { fail "no pin $name in $lef" }
        lappend ranges $range
    }
    lassign [lsort -integer -decreasing -index 0 $ranges] later earlier
    set swapped [string replace $text {*}$later [string range $text {*}$earlier]]
    set text [string replace $swapped {*}$earlier [string range $text {*}$later]]
    set lef $out_dir/${top}_damaged.lef
    set stream [open $lef w]
    puts -nonewline $stream $text
    close $stream
    set planted {{SS upd_valid setup rise} {SS upd_valid setup fall} {pins north_order}}
    puts "view_check: damaged copies $libs(SS) and $lef"
}

# Write the wrapper that instantiates the model
set stream [open $libs(SS) r]
set text [read $stream]
close $stream
set widths {}
foreach {match name width} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*?bit_width : (\d+);} $text] {
    dict set widths $name $width
}
set clocks [lsort -unique [concat [lmap {port clock} $input_ports { set clock }] [lmap {port clock} $output_ports { set clock }]]]
set declarations {}
set connections {}
foreach {direction ports} [list input $clocks input [dict keys $input_ports] output [dict keys $output_ports]] {
    foreach port $ports {
        set name [regsub {\[\d+\]$} $port ""]
        if {$name in $connections} continue
        if {$name ne $port && ![dict exists $widths $name]} { fail "no bus width of $name in $libs(SS)" }
        set range [expr {$name ne $port ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
        lappend declarations "$direction $range$name;"
        lappend connections $name
    }
}
set stream [open $out_dir/wrapper.v w]
puts $stream "module view_wrapper ([join $connections {, }]);"
puts $stream [join $declarations \n]
puts $stream "$top block ([join [lmap name $connections { string cat .$name ( $name ) }] {, }]);"
puts $stream "endmodule"
close $stream

set failed {}
set compared 0

# Check the abstract's pins
puts "view_check: reading $lef against the routed database, log in $out_dir/pins.log"
run_tool $out_dir/pins.log $limit env PHASE=pins LEF=$lef FLOW_DIR=$flow_dir OUT=$out_dir \
    openroad -no_init -no_splash -threads $threads -exit $script
set stream [open $out_dir/pins.txt r]
foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    if {[lindex $line 0] eq "note"} {
        puts "view_check: note pins [lindex $line 1]"
        continue
    }
    lassign $line item status detail
    if {$status ni {PASS FAIL}} { fail "unparsed line in $out_dir/pins.txt: $line" }
    puts "view_check: $status pins $item, $detail"
    if {$status eq "FAIL"} { lappend failed "pins $item" }
    incr compared
}
close $stream
if {$compared != 6} { fail "$out_dir/pins.txt holds $compared of 6 pin items" }

# Time the block and its model at each corner
foreach corner $corners {
    puts "view_check: timing the routed block at $corner, log in $out_dir/block_$corner.log"
    run_tool $out_dir/block_$corner.log $limit env PHASE=block CORNER=$corner FLOW_DIR=$flow_dir TECH_DIR=$tech_dir OUT=$out_dir \
        openroad -no_init -no_splash -threads $threads -exit $script
    relay $out_dir/block_$corner.log
    puts "view_check: timing $libs($corner) in a wrapper, log in $out_dir/model_$corner.log"
    run_tool $out_dir/model_$corner.log $limit env PHASE=model CORNER=$corner MODEL_LIB=$libs($corner) OUT=$out_dir \
        sta -no_init -no_splash -exit $script
    relay $out_dir/model_$corner.log

    set block [dict get [read_results $out_dir/block_$corner.txt] figure]
    set model [dict get [read_results $out_dir/model_$corner.txt] figure]
    set figures {}
    foreach {port clock} $input_ports {
        foreach kind {setup hold} { foreach edge {rise fall} { lappend figures [list $port $kind $edge] } }
    }
    foreach {port clock} $output_ports {
        foreach edge {rise fall} { lappend figures [list $port output $edge] }
    }
    foreach key $figures {
        if {![dict exists $block $key] || ![dict exists $model $key]} { fail "no $corner figure for $key" }
        lassign [dict get $block $key] measured register
        set modelled [lindex [dict get $model $key] 0]
        set difference [expr {$modelled - $measured}]
        set status [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
        lassign $key port kind edge
        set label [dict get {setup setup hold hold output clock-to-output} $kind]
        puts [format "view_check: %s %s %s %s %s: model %.2f ps, block %.2f ps (%s), difference %+.2f ps" \
            $status $corner $port $label $edge $modelled $measured $register $difference]
        if {$status eq "FAIL"} { lappend failed "$corner $port $label $edge" }
        incr compared
        if {$kind eq "output"} {
            set early [lindex [dict get $block [list $port early $edge]] 0]
            puts [format "view_check: note %s %s early clock-to-output %.2f ps, not in the model" $corner $port $early]
        }
    }
}

# Judge the damaged copies by the planted faults alone
if {$damage} {
    set missed {}
    foreach item $planted {
        if {$item ni $failed} { lappend missed $item }
    }
    if {[llength $missed]} { fail "the check missed the damage: $missed" }
    puts "view_check: PASS the check caught every planted fault: [join $planted {, }]"
    exit 0
}

if {[llength $failed]} {
    fail "[llength $failed] of $compared items disagree, tolerance $tolerance ps: [join $failed {, }]"
}
puts "view_check: PASS $compared items agree, tolerance $tolerance ps"
