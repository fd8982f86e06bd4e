# the start's cells and nets, one line each
proc write_eco_snapshot {file} {
    set handle [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        puts $handle [list cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        puts $handle [list net [$net getName] [net_pins $net]]
    }
    close $handle
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc read_eco_snapshot {file} {
    array unset ::start_cell
    array unset ::start_net
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set rest [lassign $line kind name]
        if {$kind eq "cell"} {
            set ::start_cell($name) $rest
        } else {
            set ::start_net($name) [lindex $rest 0]
        }
    }
    close $handle
}

# cells that the start lacks
proc eco_added_insts {} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![info exists ::start_cell([$inst getName])]} {
            lappend added $inst
        }
    }
    return $added
}

# start cells as they stand, against the start: moved, resized or kept
proc start_cell_change {inst} {
    lassign $::start_cell([$inst getName]) master x y
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
        return moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        return resized
    }
    return kept
}

# nets whose pins differ from the start's, or whose cells moved or changed size
proc eco_touched_nets {} {
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![info exists ::start_net($name)] || $::start_net($name) ne [net_pins $net]} {
            lappend touched $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![info exists ::start_cell([$inst getName])] || [start_cell_change $inst] ne "kept"} {
                lappend touched $net
                break
            }
        }
    }
    return $touched
}

# Start cells are locked while the legalizer places the new ones, so that only those move.
proc place_eco_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists ::start_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement -max_displacement {200 40}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# channel of a new cell, from its name
proc eco_channel {name} {
    if {[regexp {^u_refine([0-9])\.} $name -> channel] || [regexp {g_channel\\?\[([0-9])\\?\]} $name -> channel]} {
        return $channel
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc write_eco_list {file names} {
    set handle [open $file w]
    foreach name $names {
        puts $handle $name
    }
    close $handle
}
