# Clock pin helpers of the clock-tree stage

# Latest arrival at a pin, in ps
proc late_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { return "" }
    return [expr {[$path arrival] * 1e12}]
}

# STA pin of an odb instance terminal
proc sta_pin {iterm} {
    return [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
}

# Clock pins of the registers at the ports
proc port_clock_iterms {} {
    global block port_inputs port_outputs
    set found {}
    set pins [get_fanout -from [get_ports $port_inputs] -endpoints_only -flat]
    lappend pins {*}[get_fanin -to [get_ports $port_outputs] -startpoints_only -flat]
    foreach pin $pins {
        set inst [$pin instance]
        if {$inst eq "" || $inst eq "NULL"} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "" || $db_inst eq "NULL"} continue
        set clock_pin [$db_inst findITerm CLK]
        if {$clock_pin ne "NULL" && [[$db_inst getMaster] isSequential]} { dict set found [$db_inst getName] $clock_pin }
    }
    return [dict values $found]
}
