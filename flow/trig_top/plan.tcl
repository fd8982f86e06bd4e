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

# The routing layers next to a layer: the one below and the one above, where they exist.
proc neighbour_layers {layer} {
    set found {}
    foreach step {getLowerLayer getUpperLayer} {
        set next [$layer $step]
        while {$next ne "NULL" && [$next getType] ne "ROUTING"} {
            set next [$next $step]
        }
        if {$next ne "NULL"} {
            lappend found $next
        }
    }
    return $found
}

# Origin and pitch of a vertical layer's tracks: the block's own once it has them, before that
# the ones that the track script of the floorplan will make.
proc vertical_tracks {layer} {
    set block [ord::get_db_block]
    if {$block ne "NULL"} {
        set grid [$block findTrackGrid $layer]
        if {$grid ne "NULL" && [$grid getNumGridPatternsX] == 1} {
            lassign [$grid getGridPatternX 0] origin count step
            return [list [expr {$origin - [[$block getDieArea] xMin]}] $step]
        }
    }
    set script [expr {[info exists ::env(MAKE_TRACKS)] && $::env(MAKE_TRACKS) ne "" ?
        $::env(MAKE_TRACKS) : "$::env(PLATFORM_DIR)/make_tracks.tcl"}]
    set handle [open $script]
    set text [read $handle]
    close $handle
    set name [$layer getName]
    if {![regexp -line "^\\s*make_tracks\\s+$name\\s.*-x_offset\\s+(\[0-9.\]+)\\s+-x_pitch\\s+(\[0-9.\]+)" $text -> offset pitch]} {
        error "no tracks of $name in $script"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {round($offset * $dbu)}] [expr {round($pitch * $dbu)}]]
}

# The signal pins of a macro as boxes in its own frame, and the layer that they are on.
proc signal_pin_boxes {master} {
    set boxes {}
    set layer ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL"} continue
                set layer [$shape getTechLayer]
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return [list $layer $boxes]
}

# How far inside its pins, at the least, the tracks of the layers below and above the pin layer
# cross when the macro's origin is at x (from the die's west edge), less half the pin layer's
# width: a wire or via that ends on such a track then ends half a width inside the pin. A pin
# that no track of a layer crosses counts as minus its own length.
proc pin_track_margin {master x} {
    lassign [signal_pin_boxes $master] layer boxes
    set half [expr {[$layer getWidth] / 2}]
    set spans [lsort -unique [lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]
    set least ""
    foreach neighbour [neighbour_layers $layer] {
        if {[$neighbour getDirection] ne "VERTICAL"} continue
        lassign [vertical_tracks $neighbour] offset pitch
        foreach span $spans {
            lassign $span low high
            set left [expr {$x + $low}]
            set right [expr {$x + $high}]
            set track [expr {$offset + int(ceil(double($left - $offset) / $pitch)) * $pitch}]
            set margin [expr {$low - $high}]
            if {$track <= $right} {
                set margin [expr {min($track - $left, $right - $track) - $half}]
                for {incr track $pitch} {$track <= $right} {incr track $pitch} {
                    set margin [expr {min($margin, min($track - $left, $right - $track) - $half)}]
                }
            }
            set least [expr {$least eq "" ? $margin : min($least, $margin)}]
        }
    }
    return $least
}

# The SRAM origin at or west of x with the widest track margin in its pins, the nearest of
# equals; the margins repeat with the least common multiple of the track pitches.
proc pin_access_x {master x} {
    set tech [ord::get_db_tech]
    set step [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    lassign [signal_pin_boxes $master] layer boxes
    set period 1
    foreach neighbour [neighbour_layers $layer] {
        set pitch [lindex [vertical_tracks $neighbour] 1]
        set a $period
        set b $pitch
        while {$b} {
            set t [expr {$a % $b}]
            set a $b
            set b $t
        }
        set period [expr {$period / $a * $pitch}]
    }
    set x [expr {$x / $step * $step}]
    set best $x
    set best_margin [pin_track_margin $master $x]
    for {set next [expr {$x - $step}]} {$next > $x - $period} {incr next -$step} {
        set margin [pin_track_margin $master $next]
        if {$margin > $best_margin} {
            set best $next
            set best_margin $margin
        }
    }
    if {$best_margin < 0} {
        error "no origin of [$master getName] puts its pins half a width around the tracks"
    }
    return $best
}

# The columns across the block, west to east, in database units from the die's west edge, for
# a die width on the site grid: the port column, the tile column with a halo each side, the
# strip, and the SRAM column at the east edge. An SRAM stands as far east as it fits with its
# pins' tracks half a width inside the pins, and the strip ends on the site grid west of its
# halo and pin keep-out.
proc column_layout {width} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set site [[place_site] getWidth]
    set sram [master_of $::env(SRAM)]
    set column [expr {int(round($::env(PORT_COLUMN_WIDTH) * $dbu / $site)) * $site}]
    set halo [expr {int(round($::env(MACRO_ROWS_HALO_X) * $dbu / $site)) * $site}]
    set keepout [expr {int(round($::env(SRAM_PIN_KEEPOUT) * $dbu / $site)) * $site}]
    set tile_x [expr {$column + $halo}]
    set strip_x [expr {$tile_x + [[master_of trig_tile] getWidth] + $halo}]
    set sram_x [pin_access_x $sram [expr {$width - [$sram getWidth]}]]
    set strip_end [expr {$strip_x + ($sram_x - $halo - $keepout - $strip_x) / $site * $site}]
    return [dict create column $column halo $halo keepout $keepout tile_x $tile_x strip_x $strip_x \
        strip_end $strip_end sram_x $sram_x width $width]
}

# The narrowest die on the site grid whose strip is at least the given width.
proc die_width_for {strip} {
    set site [[place_site] getWidth]
    set sram [master_of $::env(SRAM)]
    set layout [column_layout 0]
    set width [expr {int(ceil(double([dict get $layout strip_x] + $strip + [dict get $layout keepout] +
        [dict get $layout halo] + [$sram getWidth]) / $site)) * $site}]
    while {1} {
        set layout [column_layout $width]
        if {[dict get $layout strip_end] - [dict get $layout strip_x] >= $strip} {
            return $width
        }
        incr width $site
    }
}
