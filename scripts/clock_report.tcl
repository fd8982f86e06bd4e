set check_name clock_report
set flat_read_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set clock_name [require_env CLOCK_NAME]
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
    check_fail "no clock $clock_name in $::env(SDC_FILE)"
}

# Arrival of the active edge at a clock pin, midway between the early and late arrival, as sign-off
# measures it, so that the derates of both sides cancel.
proc arrival {pin} {
    set edge [expr {$pin in $::falling ? "fall" : "rise"}]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {$early eq "" || $late eq "" || abs($late) > 1e20} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Sinks are the register and macro clock pins that the clock reaches. Clock gates pass the clock
# on and are no sinks.
set falling [all_registers -fall_clock $clock_name -clock_pins]
set sinks {}
set macro_pins 0
set macros [concat [get_cells -hier -quiet -filter "is_macro == 1"] [get_cells -hier -quiet -filter "is_memory == 1"]]
set macro_clock_pins [expr {[llength $macros] ? [get_pins -quiet -of_objects $macros -filter "is_register_clock == 1"] : {}}]
foreach pin [concat [all_registers -clock $clock_name -clock_pins] $macro_clock_pins] {
    if {[dict exists $sinks [get_full_name $pin]]} continue
    set instance [get_cells -of_objects $pin]
    set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
    if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
    set time [arrival $pin]
    if {$time ne ""} {
        dict set sinks [get_full_name $pin] $time
        if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
            incr macro_pins
        }
    }
}
if {![dict size $sinks]} {
    check_fail "$clock_name reaches no register"
}

proc summary {times} {
    set sum [tcl::mathop::+ {*}$times]
    list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

set faults {}
proc judge {label value limit} {
    if {$value > $limit} {
        lappend ::faults [format "%s %.1f ps over %s ps" $label $value $limit]
        return "over"
    }
    return "met"
}

report "$clock_name at $::env(CORNER), $::env(MODE) constraints: [dict size $sinks] clock pins, $macro_pins on SRAMs and macros"
report [format "  %-28s %6s %8s %8s %8s %8s %8s %8s  %s" scope pins min mean max skew limit "skew lim" result]

# whole level, from its own clock port
set insertion_limit [require_env INSERTION_LIMIT]
set skew_limit [require_env SKEW_LIMIT]
lassign [summary [dict values $sinks]] low mean high
set skew [expr {$high - $low}]
set result "[judge "insertion of $design" $high $insertion_limit] [judge "skew of $design" $skew $skew_limit]"
report [format "  %-28s %6d %8.1f %8.1f %8.1f %8.1f %8s %8s  %s" "$design from $clock_name" [dict size $sinks] \
            $low $mean $high $skew $insertion_limit $skew_limit $result]

# each copy of the hardened block, from its own clock pin
# The block's clock pin is a hierarchical pin with no arrival of its own, so insertion counts from
# the output that drives it, which charges the last wire of the level above to the block.
if {[llength $part_names]} {
    set part_insertion_limit [require_env PART_INSERTION_LIMIT]
    set part_skew_limit [require_env PART_SKEW_LIMIT]
    set part_pin [require_env PART_CLOCK_PIN]
    foreach name $part_names {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name/$part_pin]]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            set driver [lmap port [get_ports -quiet -of_objects $net -filter "direction == input"] { sta::find_pin [get_full_name $port] }]
        }
        if {[llength $driver] != 1} {
            check_fail "$name/$part_pin has [llength $driver] drivers"
        }
        set start [arrival $driver]
        set times [dict values [dict filter $sinks key $name/*]]
        if {![llength $times] || $start eq ""} {
            check_fail "$clock_name reaches no register of $name"
        }
        lassign [summary $times] low mean high
        set skew [expr {$high - $low}]
        set result "[judge "insertion of $name" [expr {$high - $start}] $part_insertion_limit] [judge "skew of $name" $skew $part_skew_limit]"
        report [format "  %-28s %6d %8.1f %8.1f %8.1f %8.1f %8s %8s  %s" "$name from $part_pin" [llength $times] \
                    [expr {$low - $start}] [expr {$mean - $start}] [expr {$high - $start}] $skew \
                    $part_insertion_limit $part_skew_limit $result]
        report [format "  %-28s %6s %8.1f" "  $part_pin driver [get_full_name $driver]" "" $start]
    }
}

# Port registers are the endpoints of paths from an input port and the startpoints of paths to an
# output port, so no instance names are assumed.
proc port_registers {side ports clocked} {
    if {$side eq "from"} {
        set ends [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
        set pins [lmap path_end $ends { get_full_name [get_property $path_end endpoint] }]
    } else {
        set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 100 \
                      -unique_paths_to_endpoint]
        set pins [lmap path_end $ends { get_full_name [get_property $path_end startpoint] }]
    }
    set registers {}
    foreach pin $pins {
        set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[dict exists $clocked $instance]} {
            dict set registers $instance [dict get $clocked $instance]
        }
    }
    return $registers
}

set problems {}
if {[llength $part_names]} {
    set reference_file [require_env PORT_ARRIVAL_REFERENCE]
    # with no allowance the arrival is shown beside the reference and not judged
    set allowance [expr {[info exists ::env(PORT_ARRIVAL_ALLOWANCE)] ? $::env(PORT_ARRIVAL_ALLOWANCE) : ""}]
    set port_groups {
        band       from {band_valid[*] band_data[*]}
        recon      from {recon_valid[*] recon_data[*]}
        trigger    to   {trig_valid[*] trig_time[*]}
        time_clear from {time_clear}
    }

    # reference lines: corner, group, registers, min, mean and max
    set reference {}
    if {[file readable $reference_file]} {
        set handle [open $reference_file]
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*(#|$)} $line]} continue
            lassign $line corner group count low mean high
            if {[llength $line] != 6 || ![string is double -strict $low] || ![string is double -strict $high]} {
                lappend problems "unreadable line in $reference_file: $line"
                continue
            }
            dict set reference $corner $group [list $low $high]
        }
        close $handle
    } else {
        lappend problems "no reference file $reference_file"
    }

    set clocked {}
    dict for {pin time} $sinks {
        dict set clocked [string range $pin 0 [expr {[string last / $pin] - 1}]] $time
    }

    if {$allowance eq ""} {
        report "  port registers beside $reference_file at $::env(CORNER), not judged"
    } else {
        report "  port registers against $reference_file, allowance $allowance ps at $::env(CORNER)"
    }
    report [format "  %-28s %6s %8s %8s %8s %8s %8s %8s %8s  %s" group registers min mean max "ref min" "ref max" "min diff" "max diff" result]
    foreach {group side patterns} $port_groups {
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} {
            lappend problems "no port $patterns"
            report [format "  %-28s %6s" $group -]
            continue
        }
        set registers [port_registers $side $ports $clocked]
        if {![dict size $registers]} {
            lappend problems "no register $side the $group ports"
            report [format "  %-28s %6d" $group 0]
            continue
        }
        lassign [summary [dict values $registers]] low mean high
        set scopes [lsort -unique [lmap name [dict keys $registers] { lindex [split $name /.] 0 }]]
        if {![dict exists $reference $::env(CORNER) $group]} {
            lappend problems "no reference line for $group at $::env(CORNER)"
            report [format "  %-28s %6d %8.1f %8.1f %8.1f %8s %8s %8s %8s  %s" $group [dict size $registers] \
                        $low $mean $high - - - - "not compared"]
        } else {
            lassign [dict get $reference $::env(CORNER) $group] reference_low reference_high
            set low_difference [expr {$low - $reference_low}]
            set high_difference [expr {$high - $reference_high}]
            if {$allowance eq ""} {
                set result shown
            } else {
                set result "[judge "shift of $group min arrival" [expr {abs($low_difference)}] $allowance]"
                append result " [judge "shift of $group max arrival" [expr {abs($high_difference)}] $allowance]"
            }
            report [format "  %-28s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %+8.1f %+8.1f  %s" $group [dict size $registers] \
                        $low $mean $high $reference_low $reference_high $low_difference $high_difference $result]
        }
        report "    in [join $scopes]"
        set order [lsort -real -stride 2 -index 1 [concat {*}[dict get $registers]]]
        report [format "    earliest %s %.1f ps, latest %s %.1f ps" [lindex $order 0] [lindex $order 1] \
                    [lindex $order end-1] [lindex $order end]]
    }
}

# extremes
set ranked [lsort -real -stride 2 -index 1 $sinks]
report "  earliest [lindex $ranked 0] [format %.1f [lindex $ranked 1]] ps, latest [lindex $ranked end-1] [format %.1f [lindex $ranked end]] ps"

foreach fault [concat $faults $problems] {
    report "  $fault"
}
if {[llength $faults] || [llength $problems]} {
    set verdict {}
    if {[llength $faults]} {
        lappend verdict "[llength $faults] [expr {[llength $faults] == 1 ? "limit" : "limits"}] missed"
    }
    if {[llength $problems]} {
        lappend verdict "port registers not compared ([llength $problems])"
    }
    report "FAIL clock_report $design: [join $verdict {, }]"
    exit 1
}
set port_note ""
if {[llength $part_names]} {
    set port_note [expr {$allowance eq "" ? ", port registers shown beside the reference" : ", port registers within $allowance ps of the reference"}]
}
report "PASS clock_report $design: insertion and skew within their limits (max arrival against insertion, max - min against skew)$port_note"
