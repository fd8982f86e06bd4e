# logic cells one size down where setup and hold slack stay above the margins
proc downsize_cells {setup_margin hold_margin {keep_register_drivers 0} {passes 2}} {
    set changed {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set candidates {}
        foreach inst [get_cells *] {
            if {[get_property $inst is_sequential] || [get_property $inst is_clock_gate]} continue
            if {[is_clock_cell $inst]} continue
            if {$keep_register_drivers && [drives_register $inst]} continue
            set smaller [smaller_cell $inst]
            if {$smaller eq ""} continue
            if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
            set slack [pin_slack $inst slack_max]
            if {$slack eq "" || $slack <= $setup_margin} continue
            lappend candidates [list $inst $smaller $slack]
        }
        set count 0
        foreach candidate [lsort -real -decreasing -index 2 $candidates] {
            lassign $candidate inst smaller
            set before [get_property $inst ref_name]
            replace_cell $inst $smaller
            set setup [pin_slack $inst slack_max]
            set hold [pin_slack $inst slack_min]
            if {$setup eq "" || $setup < $setup_margin || ($hold ne "" && $hold < $hold_margin)} {
                replace_cell $inst $before
                continue
            }
            incr count
            dict set changed [get_full_name $inst] 1
        }
        puts "downsize pass [expr {$pass + 1}]: [llength $candidates] cells with slack, $count resized"
        if {$count == 0} break
    }
    dict keys $changed
}

# worst slack over the pins of an instance, empty where no path is timed
proc pin_slack {inst property} {
    set worst ""
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin $property]
        if {$slack eq "" || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# next smaller cell of the same family and threshold, cached by library cell
proc smaller_cell {inst} {
    set cell [get_property $inst liberty_cell]
    if {$cell in {"" NULL}} {
        return ""
    }
    set name [get_name $cell]
    if {[info exists ::downsize_choice($name)]} {
        return $::downsize_choice($name)
    }
    set ::downsize_choice($name) ""
    if {![regexp {^(.*)x[0-9p]+f?(_.*)$} $name -> family suffix]} {
        return ""
    }
    # A smaller cell must not have more input capacitance, because some larger cells of the kit
    # (XOR2x2) have less.
    set area [get_property $cell area]
    set capacitance [input_capacitance $cell]
    set best ""
    set best_area 0
    foreach other [get_lib_cells -quiet [get_name [get_property $cell library]]/${family}x*$suffix] {
        if {[get_property $other dont_use] || [is_dont_use [get_name $other]]} continue
        if {![sta::equiv_cells $cell $other]} continue
        set other_area [get_property $other area]
        if {$other_area >= $area || [input_capacitance $other] > $capacitance} continue
        if {$best eq "" || $other_area > $best_area} {
            set best [get_name $other]
            set best_area $other_area
        }
    }
    set ::downsize_choice($name) $best
    return $best
}

# The timer does not always mark the flow's DONT_USE_CELLS, so the patterns are matched here too.
proc is_dont_use {name} {
    if {![info exists ::env(DONT_USE_CELLS)]} {
        return 0
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc input_capacitance {cell} {
    set largest 0
    foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
        if {[get_property $pin direction] ne "input"} continue
        set largest [expr {max($largest, [get_property $pin capacitance])}]
    }
    return $largest
}

proc drives_register {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property [get_cells -of_objects $load] is_sequential]} {
                return 1
            }
        }
    }
    return 0
}

# Clock tree cells stay as the tree builder sized them.
proc is_clock_cell {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}
