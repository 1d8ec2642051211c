# Clock tree

source flow/setup.tcl
source flow/report.tcl
source flow/repair.tcl
source flow/clock_pins.tcl
read_db $flow_dir/3_place.odb
apply_settings
read_constraints constraints/flow.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires with the RC of M5, because the tree is routed on M4 to
# M7 and the kit's default clock RC (51 ohm/um) is far above theirs
set_wire_rc -clock -layer M5

# Buffer the scan enable as a tree
#
# Placement buffered scan_en for slew only, as a chain 3.9 ns deep. Its
# buffers are removed and the net is built again as a balanced tree.
set scan_en_buffers {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        if {![llength $cell] || ![get_property [lindex $cell 0] is_buffer]} continue
        lappend scan_en_buffers [$inst getName]
        lappend queue [[$inst findITerm Y] getNet]
    }
}
if {[llength $scan_en_buffers]} { remove_buffers {*}$scan_en_buffers }
puts "cts: [llength $scan_en_buffers] placement buffers taken off scan_en"
buffer_tree scan_en BUFx6f_ASAP7_75t_L 24
global_connect

# Split the large clock gates
#
# A gate is clocked one subtree ahead of its registers, and its enable loses
# that time. Below a gate of 512 registers the subtree was 170 ps deep, and
# after repair the enables of such gates were among the worst paths (run cts-5).
# Each gate with more than clock_gate_limit registers is cloned, and each
# copy takes one cluster of registers by location, so that its subtree is one
# or two buffers deep.
set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
    }
    if {[llength $points] <= $clock_gate_limit} continue
    set clusters [split_groups $points $clock_gate_limit]
    set xs [lmap point [lindex $clusters 0] { lindex $point 0 }]
    set ys [lmap point [lindex $clusters 0] { lindex $point 1 }]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$index"]
        foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        set xs {}
        set ys {}
        foreach point $cluster {
            lassign $point x y iterm
            lappend xs $x
            lappend ys $y
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
global_connect
puts "cts: $clones clock-gate copies for gates of more than $clock_gate_limit registers"

# Take the SRAM clock pins off the tree
#
# The tree builder would put the macros on a tree of their own and clock them
# well ahead of their registers. Each macro is hung on the register tree
# afterwards, so the registers that share its clock net are kept as
# candidates.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { stage_fail "[$inst getName]/clk is not connected" }
    set registers {}
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[dict exists $tech(scan_twin) [[$other getMaster] getName]] || [[$other getMaster] getName] in [dict values $tech(scan_twin)]} {
            lappend registers $other
        }
    }
    if {![llength $registers]} { stage_fail "no register shares the clock net [$net getName] of [$inst getName]" }
    dict set sram_clocks [$inst getName] $registers
    $pin disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off the tree"

# Build the trees
#
# The clock gates are clustered within 60 um, because at the default of
# 168 um a leaf buffer of the gates took 91 to 110 ps to reach them (run cts-3).
clock_tree_synthesis -buf_list $tech(cts_buffers) -root_buf $tech(cts_root) \
    -sink_clustering_enable -repair_clock_nets -macro_clustering_max_diameter 60
global_connect

# Measure clock arrivals
proc distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
worst_slack -max -corner SS

set scan_masters [lsort -unique [dict values $tech(scan_twin)]]

# Balance the gated groups
#
# The tree builder clocks the groups below the clock gates up to 155 ps apart
# (run cts-3, 450 to 607 ps at SS). Each group is a clock gate with its
# registers, or the ungated register tree. A chain of tree buffers in front
# of each early group's gate, or of the register tree's top buffer, brings
# its mean arrival up to the latest group of its clock. Two passes take the
# delay of one buffer from the first.
proc register_groups {clock} {
    global scan_masters block
    set groups {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        set pin [$inst findITerm CLK]
        set net [$pin getNet]
        set key ""
        for {set step 0} {$step < 40 && $key eq ""} {incr step} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} { set key [list port [[lindex $bterms 0] getName]]; break }
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq ""} { stage_fail "no driver on clock net [$net getName]" }
            if {[string match ICG* [[$driver getMaster] getName]]} { set key [list gate [$driver getName]]; break }
            set net [[$driver findITerm A] getNet]
        }
        if {$key eq ""} { stage_fail "no clock source found above [$inst getName]" }
        dict lappend groups $key $pin
    }
    # Keep the groups of this clock, naming each gate's source
    set found {}
    dict for {key pins} $groups {
        lassign $key kind name
        if {$kind eq "gate"} {
            set gate [$block findInst $name]
            set upper [[$gate findITerm CLK] getNet]
            lassign [register_groups_source $upper] source_kind source
            if {$source ne $clock} continue
            dict set found $key $pins
        } elseif {$name eq $clock} {
            dict set found $key $pins
        }
    }
    return $found
}
proc register_groups_source {net} {
    for {set step 0} {$step < 40} {incr step} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list port [[lindex $bterms 0] getName]] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return [list none ""] }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} { return [list none ""] }
        set net [$input getNet]
    }
    return [list none ""]
}
proc group_mean {pins} {
    set times {}
    foreach pin $pins {
        set time [late_arrival [sta_pin $pin]]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { return "" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Find the pin in front of which a group's delay goes
proc group_entry {clock key} {
    global block
    lassign $key kind name
    if {$kind eq "gate"} { return [[$block findInst $name] findITerm CLK] }
    set net [$block findNet ${clock}_regs]
    if {$net eq "NULL"} { stage_fail "no register tree net ${clock}_regs" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] findITerm A] }
    }
    stage_fail "no driver on ${clock}_regs"
}

# Place a clock buffer driven from a net, and return its output net
proc clock_buffer {master name net_name x y input} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return $net
}

# Put a chain of buffers in front of a pin
set delay_index 0
proc insert_delay {pin count master} {
    global delay_index
    set upper [$pin getNet]
    lassign [$pin getAvgXY] found x y
    for {set stage 0} {$stage < $count} {incr stage} {
        set upper [clock_buffer $master clkdelay_$delay_index clkdelay_net_$delay_index $x $y $upper]
        incr delay_index
    }
    $pin disconnect
    $pin connect $upper
}

set delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set design_clocks [lmap entry [dict get $design clocks] { dict get $entry port }]
foreach clock $design_clocks {
    set groups [register_groups $clock]
    set step $clock_delay_step
    for {set pass 1} {$pass <= 2} {incr pass} {
        set means {}
        dict for {key pins} $groups { dict set means $key [group_mean $pins] }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set lowest [tcl::mathfunc::min {*}[dict values $means]]
        if {$pass == 1} { set target $latest }
        puts "cts: $clock pass $pass, [dict size $groups] groups, mean arrivals [format %.1f $lowest] to [format %.1f $latest] ps, target [format %.1f $target] ps"
        set added 0
        set entries {}
        dict for {key mean} $means {
            set count [expr {int(floor(($target - $mean) / $step + 0.5))}]
            if {$count < 1} continue
            set pin [group_entry $clock $key]
            insert_delay $pin $count $delay_master
            dict set entries $key [list $mean $count]
            incr added $count
        }
        puts "cts: $clock pass $pass, $added delay buffers in front of [dict size $entries] groups"
        if {!$added} break
        estimate_parasitics -placement
        worst_slack -max -corner SS
        if {$pass == 1} {
            # Take the delay of one buffer from the groups that moved most
            set gains {}
            dict for {key entry} $entries {
                lassign $entry before count
                if {$count >= 2} { lappend gains [expr {([group_mean [dict get $groups $key]] - $before) / $count}] }
            }
            if {[llength $gains]} { set step [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}] }
            puts "cts: $clock delay of one buffer [format %.1f $step] ps"
        }
    }
    set means {}
    dict for {key pins} $groups { lappend means [group_mean $pins] }
    puts "cts: $clock balanced, mean arrivals [format %.1f [tcl::mathfunc::min {*}$means]] to [format %.1f [tcl::mathfunc::max {*}$means]] ps"
}
global_connect

# Give each SRAM a buffer of its own on the tree
#
# The buffer hangs on the ungated tree net, with a sink within
# sram_clock_reach of the macro pin, whose arrival plus one buffer comes
# nearest sram_clock_lead ahead of the mean arrival of the registers that
# drive the macro. Hung beside its ungated wrapper registers instead, a run
# bank was clocked up to 170 ps after its write-data registers and missed its
# 50 ps hold time.

# Collect the ungated nets of the core clock tree with their arrivals
set tree_nets {}
set queue [list [[$block findBTerm $core_clock] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set arrival [expr {$driver eq "" ? 0.0 : [late_arrival [sta_pin $driver]]}]
    lappend tree_nets [list $net $arrival]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $tech(cts_buffers)} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} { lappend queue $output }
        }
    }
}

# Find the register behind a net, through inverters and buffers
proc source_register {net} {
    global scan_masters
    for {set step 0} {$step < 6 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[[$driver getMaster] getName] in $scan_masters} { return $driver }
        set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}
dict for {name registers} $sram_clocks {
    set macro [$block findInst $name]
    set pin [$macro findITerm clk]
    set times {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $pin || [$iterm getNet] eq "NULL"} continue
        set register [source_register [$iterm getNet]]
        if {$register ne ""} { lappend times [late_arrival [sta_pin [$register findITerm CLK]]] }
    }
    # Aim ahead of the registers that drive the macro
    if {![llength $times]} { stage_fail "no register drives $name" }
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_clock_lead}]

    # Take the delay of one leaf buffer from the nearest register on the tree
    set best ""
    foreach register $registers {
        set clock_pin [$register findITerm CLK]
        if {$best eq "" || [distance $pin $clock_pin] < [distance $pin $best]} { set best $clock_pin }
    }
    set leaf_driver ""
    foreach iterm [[$best getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    if {$leaf_driver eq "" || [[$leaf_driver getMaster] getName] ni $tech(cts_buffers)} {
        stage_fail "the leaf net of [[$best getInst] getName] is not driven by a tree buffer"
    }
    set step [expr {[late_arrival [sta_pin $best]] - [late_arrival [sta_pin [$leaf_driver findITerm A]]]}]

    # Pick the nearby tree net whose arrival fits best
    set chosen ""
    foreach entry $tree_nets {
        lassign $entry net arrival
        set near 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [distance $pin $iterm] <= $sram_clock_reach * $dbu} { set near 1; break }
        }
        if {!$near} continue
        set error [expr {abs($arrival + $step - $target)}]
        if {$chosen eq "" || $error < [lindex $chosen 1]} { set chosen [list $net $error] }
    }
    if {$chosen eq ""} { stage_fail "no tree net comes within $sram_clock_reach um of $name/clk" }
    set parent [lindex $chosen 0]

    # Insert the buffer
    set suffix [string map {. _} $name]
    lassign [$pin getAvgXY] found x y
    $pin connect [clock_buffer [$leaf_driver getMaster] clkbuf_sram_$suffix clknet_sram_$suffix $x $y $parent]
    puts "cts: $name/clk from [$parent getName], aimed at [format %.1f $target] ps, [format %.1f [lindex $chosen 1]] ps off"
}
global_connect

# Bring outlying port registers to the mean
#
# The tree builder can hang a port register on a leaf at the end of a long
# branch. In run6 it clocked three copies of the writer's read pointer, which
# take tw_ready, up to 89 ps after the port registers' mean, on a leaf
# 190 um of wire from its parent. Sign-off holds every port register within
# 45.5 ps of that mean. Each port register more than port_window from it
# moves to the leaf net of its own clock group, whose driver lies within
# port_reach, whose registers come nearest the mean, or on the ungated tree
# takes a leaf buffer of its own. On run6's placed block this took the 640
# port registers from 507.0 to 604.0 ps to 507.0 to 540.3 ps (mean 519.2).
#
# A leaf buffer of a register's own stands half way between its tree tap
# and the centre of its registers, set again after each pass, so that each
# of its two wires carries half the distance, and a register joins a leaf
# only near the leaf's driver: in run7 one stood at its tree tap, 70 um from
# the 14 registers that had joined it through a chain of nearby sinks, and
# their clocks saw a slew of 81.4 ps at TT after routing, against
# sign-off's limit of 60 ps.
set port_reach_dbu [expr {$port_reach * $dbu}]
estimate_parasitics -placement
worst_slack -max -corner SS
set port_pins [port_clock_iterms]
set group_of {}
dict for {key pins} [register_groups $core_clock] {
    foreach pin $pins { dict set group_of [[$pin getInst] getName] $key }
}
set moved 0
set port_taps {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set arrivals {}
    foreach pin $port_pins { dict set arrivals [[$pin getInst] getName] [late_arrival [sta_pin $pin]] }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    puts "cts: pass $pass, [llength $port_pins] port registers, mean [format %.1f $mean] ps,\
        [format %.1f [tcl::mathfunc::min {*}[dict values $arrivals]]] to [format %.1f [tcl::mathfunc::max {*}[dict values $arrivals]]] ps"
    set leaves {}
    dict for {key pins} [register_groups $core_clock] {
        foreach pin $pins { dict lappend leaves [list $key [[$pin getNet] getName]] $pin }
    }
    set pass_moves 0
    foreach pin $port_pins {
        set name [[$pin getInst] getName]
        set offset [expr {[dict get $arrivals $name] - $mean}]
        if {abs($offset) <= $port_window || ![dict exists $group_of $name]} continue
        set key [dict get $group_of $name]

        set best ""
        dict for {leaf sinks} $leaves {
            lassign $leaf leaf_key net_name
            if {$leaf_key ne $key || $net_name eq [[$pin getNet] getName]} continue
            set leaf_driver ""
            foreach iterm [[$block findNet $net_name] getITerms] { if {[$iterm isOutputSignal]} { set leaf_driver $iterm } }
            if {$leaf_driver eq "" || [distance $pin $leaf_driver] > $port_reach_dbu} continue
            set error [expr {abs([group_mean $sinks] - $mean)}]
            if {$best eq "" || $error < [lindex $best 1]} { set best [list $net_name $error] }
        }

        # Find the tree net for a leaf buffer of the register's own
        #
        # On the ungated tree a register can also take a buffer of its own,
        # placed at the sink of a tree net within port_reach whose arrival
        # there plus the buffer's delay comes nearest the mean. The arrival
        # is read at that sink, since a tree net's far end can be tens of ps
        # after its driver. The delay is that of the register's present leaf
        # buffer, and once it has a buffer of its own, the delay measured
        # through that buffer.
        set chosen ""
        set driver ""
        foreach iterm [[$pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$key eq [list port $core_clock] && $driver ne "" && [[$driver getMaster] getName] in $tech(cts_buffers)} {
            set delay [expr {[dict get $arrivals $name] - [late_arrival [sta_pin [$driver findITerm A]]]}]
            foreach entry $tree_nets {
                set net [lindex $entry 0]
                set tap ""
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal] || [$iterm getInst] eq $driver} continue
                    if {[distance $pin $iterm] > $port_reach_dbu} continue
                    if {$tap eq "" || [distance $pin $iterm] < [distance $pin $tap]} { set tap $iterm }
                }
                if {$tap eq ""} continue
                set arrival [late_arrival [sta_pin $tap]]
                if {$arrival eq ""} continue
                set error [expr {abs($arrival + $delay - $mean)}]
                if {$chosen eq "" || $error < [lindex $chosen 1]} { set chosen [list $net $error $tap] }
            }
        }

        # Take the leaf or the buffer, whichever comes nearer
        set limit [expr {abs($offset) - 5.0}]
        set leaf_error [expr {$best eq "" ? 1e9 : [lindex $best 1]}]
        set buffer_error [expr {$chosen eq "" ? 1e9 : [lindex $chosen 1]}]
        if {min($leaf_error, $buffer_error) >= $limit} {
            # Hold back an early register behind its own buffer
            if {$offset < 0 && $driver ne "" && [string match clkbuf_port_* [$driver getName]]} {
                set count [expr {max(1, int(round(-$offset / $clock_delay_step)))}]
                insert_delay $pin $count $delay_master
                puts "cts: $name at [format %+.1f $offset] ps held back by $count delay buffers"
                incr pass_moves
                continue
            }
            puts "cts: WARNING $name stays [format %+.1f $offset] ps from the mean, no leaf or tree net nearby comes closer"
            continue
        }
        if {$leaf_error <= $buffer_error} {
            $pin disconnect
            $pin connect [$block findNet [lindex $best 0]]
            puts "cts: $name moved from [format %+.1f $offset] ps to leaf [lindex $best 0], [format %.1f $leaf_error] ps from the mean"
        } elseif {[string match clkbuf_port_* [$driver getName]]} {
            set input [$driver findITerm A]
            $input disconnect
            $input connect [lindex $chosen 0]
            dict set port_taps [$driver getName] [lrange [[lindex $chosen 2] getAvgXY] 1 2]
            puts "cts: $name at [format %+.1f $offset] ps, its buffer moved to [[lindex $chosen 0] getName], aimed [format %.1f $buffer_error] ps from the mean"
        } else {
            set suffix [string map {. _ \\ {} [ _ ] _ $ _} $name]
            lassign [[lindex $chosen 2] getAvgXY] found x y
            dict set port_taps clkbuf_port_$suffix [list $x $y]
            set port_net [clock_buffer [$driver getMaster] clkbuf_port_$suffix clknet_port_$suffix $x $y [lindex $chosen 0]]
            $pin disconnect
            $pin connect $port_net
            puts "cts: $name at [format %+.1f $offset] ps given a leaf buffer on [[lindex $chosen 0] getName], aimed [format %.1f $buffer_error] ps from the mean"
        }
        incr pass_moves
    }
    incr moved $pass_moves
    if {!$pass_moves} break
    # Set each port leaf buffer half way from its tree tap to its registers
    dict for {name tap} $port_taps {
        set inst [$block findInst $name]
        set points {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend points [lrange [$iterm getAvgXY] 1 2] }
        }
        if {![llength $points]} continue
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
        $inst setLocation [expr {round(($x + [lindex $tap 0]) / 2.0)}] [expr {round(($y + [lindex $tap 1]) / 2.0)}]
    }
    estimate_parasitics -placement
    worst_slack -max -corner SS
}
puts "cts: $moved port registers moved to other leaves"

# Remove the port leaf buffers that their registers left for another leaf
set removed 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_port_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "cts: $removed port leaf buffers without registers removed"

# Order each scan chain by clock leaf
#
# Chains were stitched by location before the tree existed, so neighbours in
# a chain often sit on different leaves, and 14,400 scan inputs missed hold
# at FF by up to 60 ps (run cts-4). Each chain keeps its flops and its last
# flop, and takes the flops of one leaf net in a row, leaves in the order in
# which the chain first reached them.
proc scan_source {net} {
    global scan_masters
    for {set step 0} {$step < 20} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port $net] }
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return [list none ""] }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $scan_masters} { return [list flop $inst] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return [list none ""] }
        set net [$input getNet]
    }
    return [list none ""]
}
set reordered 0
set chain_report [open $flow_dir/4_cts_scan_chains.rpt w]
puts $chain_report "chain\tflops\tleaf runs\tfirst\tlast"
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    # Walk the chain back from scan_out
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lassign [scan_source [$scan_out getNet]] kind flop
    if {$kind ne "flop"} { stage_fail "scan_out\[$chain\] is not driven by a scan flop" }
    set flops {}
    while {1} {
        lappend flops $flop
        lassign [scan_source [[$flop findITerm SI] getNet]] kind source
        if {$kind eq "port"} { set head $source; break }
        if {$kind ne "flop" || [llength $flops] > 30000} { stage_fail "chain $chain is broken at [$flop getName]/SI" }
        set flop $source
    }
    set flops [lreverse $flops]
    if {[[lindex [$head getBTerms] 0] getName] ne "scan_in\[$chain\]"} { stage_fail "chain $chain does not start at scan_in\[$chain\]" }

    # Group by leaf, keeping the last flop last
    set last [lindex $flops end]
    set leaves {}
    foreach flop [lrange $flops 0 end-1] { dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop }
    set order [concat {*}[dict values $leaves] [list $last]]
    if {[llength $order] != [llength $flops]} { stage_fail "chain $chain lost flops in reordering" }

    # Stitch again
    set net $head
    foreach flop $order {
        set input [$flop findITerm SI]
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
            incr reordered
        }
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} { stage_fail "[$flop getName]/QN is not connected" }
    }
    puts "cts: chain $chain, [llength $order] flops on [expr {[dict size $leaves] + 1}] leaf runs"
    puts $chain_report [join [list $chain [llength $order] [expr {[dict size $leaves] + 1}] [[lindex $order 0] getName] [$last getName]] \t]
}
close $chain_report

# Remove buffers that the new stitching left without loads
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$inst findITerm A] eq "NULL" || [llength [$inst getITerms]] > 4} continue
        set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        if {![llength $cell] || ![get_property [lindex $cell 0] is_buffer]} continue
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
    }
}
puts "cts: $reordered scan inputs stitched again, $removed unloaded buffers removed"

# Legalize the tree buffers
detailed_placement

# Hand the tree to the repair session
#
# repair_design crashed (signal 11, in dbNetwork::net) when it ran in this
# session after the edits above on run12's tree, and ran through on the same
# database read in a fresh session, so the repairs run in a session of their
# own (flow/cts_repair.tcl).
write_db $flow_dir/4_cts_tree.odb
puts "cts: wrote $flow_dir/4_cts_tree.odb"
