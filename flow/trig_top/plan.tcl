proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc master_of {type} {
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getName] eq $type} {
                return $master
            }
        }
    }
    error "no master $type"
}

proc place_site {} {
    set rows [[ord::get_db_block] getRows]
    if {[llength $rows]} {
        return [[lindex $rows 0] getSite]
    }
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no site $::env(PLACE_SITE)"
}

# Macro origins step in rows and in tracks of the SRAM's pin layer, so that both columns sit
# on the placement grid and every macro pin lies on a routing track.
proc macro_grid {} {
    set row [[place_site] getHeight]
    set sram [master_of $::env(SRAM)]
    foreach mterm [$sram getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        break
    }
    set pitch [$layer getPitchY]
    set common $row
    set rest $pitch
    while {$rest} {
        set next [expr {$common % $rest}]
        set common $rest
        set rest $next
    }
    return [expr {$row / $common * $pitch}]
}

proc instances_of {type} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $type} {
            lappend found $inst
        }
    }
    return $found
}

# Both columns share one pitch: an SRAM and the gap to the next, rounded up to the grid.
# The tile column is centred on the SRAM column, and the rest of the pitch is its channel.
proc column_plan {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set grid [macro_grid]
    set sram [master_of $::env(SRAM)]
    set tile [master_of trig_tile]
    set gap [expr {round($::env(SRAM_GAP) * $dbu)}]
    set pitch [expr {int(ceil(double([$sram getHeight] + $gap) / $grid)) * $grid}]
    set channel [expr {$pitch - [$tile getHeight]}]
    if {$channel < 0 || $channel > 10 * $dbu} {
        error "a tile channel of [microns $channel] um is outside 0 to 10 um"
    }
    set offset [expr {int(round(([$sram getHeight] - [$tile getHeight]) / 2.0 / $grid)) * $grid}]
    set count [llength [instances_of $::env(SRAM)]]
    set height [expr {($count - 1) * $pitch + max([$sram getHeight], $offset + [$tile getHeight])}]
    set row [[place_site] getHeight]
    set height [expr {int(ceil(double($height) / $row)) * $row}]
    return [dict create pitch $pitch channel $channel offset $offset height $height]
}

# The platform's tap rule: the distance and the cell that its tapcell script gives.
proc tap_rule {} {
    set handle [open $::env(TAPCELL_TCL)]
    set script [read $handle]
    close $handle
    if {![regexp -- {-distance\s+([0-9.]+)} $script -> distance]} {
        error "no tap distance in $::env(TAPCELL_TCL)"
    }
    return [dict create distance $distance master [master_of $::env(TAP_CELL_NAME)]]
}

# Taps that the tapcell command puts in a column of rows free from one edge to the other:
# an endcap at each end of every row, and taps from the west end at the rule's distance, at
# twice that distance in every other row and at the distance itself in the first and last row.
# The first row is R0 and takes its taps from one distance in, the mirrored rows from two.
proc column_taps {width rows} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set rule [tap_rule]
    set distance [expr {round([dict get $rule distance] * $dbu)}]
    set tap [[dict get $rule master] getWidth]
    set count 0
    for {set row 0} {$row < $rows} {incr row} {
        incr count 2
        if {$row == 0 || $row == $rows - 1} {
            set pitch [expr {$tap * int(floor(double($distance) / $tap))}]
            set offset $pitch
        } else {
            set pitch [expr {$tap * int(floor(2.0 * $distance / $tap))}]
            set offset [expr {$row % 2 ? $pitch : $pitch / 2}]
        }
        for {set x $offset} {$x + $tap <= $width - $tap} {incr x $pitch} {
            incr count
        }
    }
    return $count
}

proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
