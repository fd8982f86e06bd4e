# Every pattern of a get_* query in the file must match something, unless the query has -quiet.
proc strict_query {query args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-of_objects -filter -hsc}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    set found [::strict_$query {*}$args]
    if {"-quiet" in $options} {
        return $found
    }
    if {![llength $patterns] && ![llength $found]} {
        error "$query $args matches nothing"
    }
    foreach pattern $patterns {
        if {![llength [::strict_$query {*}$options $pattern]]} {
            error "$query $pattern matches nothing"
        }
    }
    return $found
}

proc check_sdc_matches {sdc_file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
    foreach query $queries {
        rename $query ::strict_$query
        interp alias {} $query {} strict_query $query
    }
    set failed [catch {source $sdc_file} message]
    foreach query $queries {
        interp alias {} $query {}
        rename ::strict_$query $query
    }
    if {$failed} {
        return [list "$sdc_file: $message"]
    }
    return {}
}

# Asynchronous inputs carry a set_max_delay and no input delay, so they are no gap.
proc check_endpoints {{asynchronous {}}} {
    with_output_to_variable text { check_setup -verbose }
    set kept {}
    set missing_inputs 0
    foreach line [split $text \n] {
        if {[string match "*input ports missing set_input_delay*" $line]} {
            set missing_inputs 1
            continue
        }
        if {$missing_inputs && [regexp {^\s+(\S+)\s*$} $line -> name]} {
            if {$name ni $asynchronous} {
                lappend kept "input $name has no set_input_delay"
            }
            continue
        }
        set missing_inputs 0
        if {[string trim $line] ne ""} {
            lappend kept $line
        }
    }
    if {[llength $kept]} {
        puts [join $kept \n]
        return [list "check_setup found gaps in the constraints"]
    }
    return {}
}

# placed, inside the core, on the grid, in a kit orientation and clear of each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "macro $name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend faults "macro $name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 R180 MX MY}} {
            lappend faults "macro $name is turned [$inst getOrient]"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $faults
}

proc check_supplies {nets} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    foreach net $nets {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            lappend faults "grid of $net: $message"
        }
    }
    return $faults
}

# The flow stops here on any gap in the setup, before the time of the later stages is spent.
proc check_flow_setup {sdc_file supply_nets {asynchronous_inputs {}}} {
    set faults [concat \
        [check_sdc_matches $sdc_file] \
        [check_endpoints $asynchronous_inputs] \
        [check_macros] \
        [check_supplies $supply_nets]]
    foreach fault [lrange $faults 0 19] {
        puts "setup check: $fault"
    }
    if {[llength $faults] > 20} {
        puts "setup check: [expr {[llength $faults] - 20}] more"
    }
    if {[llength $faults]} {
        error "setup check failed with [llength $faults] faults"
    }
    puts "setup check: constraints, endpoints, macros and supplies clean"
}
