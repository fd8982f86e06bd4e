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
