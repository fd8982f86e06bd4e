source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set plan [column_plan]
set site [[place_site] getWidth]
set column [expr {int(round($::env(PORT_COLUMN_WIDTH) * $dbu / $site)) * $site}]
set halo [expr {int(round($::env(MACRO_ROWS_HALO_X) * $dbu / $site)) * $site}]

# tiles west of the strip, tile 0 at the south
set tile_x [expr {[$die xMin] + $column + $halo}]
set tiles {}
foreach inst [instances_of trig_tile] {
    if {![regexp {([0-9]+)$} [$inst getName] -> index]} {
        error "tile [$inst getName] has no index"
    }
    set y [expr {[$die yMin] + [dict get $plan offset] + $index * [dict get $plan pitch]}]
    place_macro -macro_name [$inst getName] -location [list [microns $tile_x] [microns $y]] -orientation R0 -exact
    lappend tiles $inst
}

# The SRAMs stand at the east edge with their pins facing west, bank b of channel c beside
# tile 2c+b. The first number in an SRAM's path is its channel and the last its bank. The
# read data of a channel's two banks meet in one multiplexer and its write data leave one
# register for both, so the banks turn their signal pins towards each other: the bank whose
# pins lie in the half of the SRAM away from its partner is mirrored. A mirrored SRAM moves up
# by what puts its pins back on the tracks of their layer.
set sram_master [master_of $::env(SRAM)]
set layout [column_layout [expr {[$die xMax] - [$die xMin]}]]
set sram_x [expr {[$die xMin] + [dict get $layout sram_x]}]
lassign [signal_pin_boxes $sram_master] pin_layer pin_boxes
set pin_y 0.0
foreach box $pin_boxes {
    set pin_y [expr {$pin_y + ([lindex $box 1] + [lindex $box 3]) / 2.0 / [llength $pin_boxes]}]
}
set sram_height [$sram_master getHeight]
set pins_low [expr {$pin_y < $sram_height / 2.0}]
set track_grid [[ord::get_db_block] findTrackGrid $pin_layer]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set first_pin [lindex $pin_boxes 0]
set first_pin_y [expr {([lindex $first_pin 1] + [lindex $first_pin 3]) / 2}]
set srams {}
foreach inst [instances_of $::env(SRAM)] {
    set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
    if {[llength $numbers] < 2} {
        error "SRAM [$inst getName] names no channel and bank"
    }
    set bank [lindex $numbers end]
    set index [expr {2 * [lindex $numbers 0] + $bank}]
    set y [expr {[$die yMin] + $index * [dict get $plan pitch]}]
    set orient R0
    if {($bank == 0) == $pins_low} {
        set orient MX
        set pin [expr {$y + $sram_height - $first_pin_y}]
        incr y [expr {(($track_origin - $pin) % $track_step + $track_step) % $track_step}]
    }
    place_macro -macro_name [$inst getName] -location [list [microns $sram_x] [microns $y]] -orientation $orient -exact
    lappend srams $inst
}

# Everything in a column that is not a macro becomes a hard placement blockage: the halos
# beside the macros, the channels between tiles and the gaps between SRAMs.
proc block_column {x_low x_high macros} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set y [$die yMin]
    set count 0
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros] {
        set box [$inst getBBox]
        set boxes [list \
            [list $x_low $y $x_high [$box yMin]] \
            [list $x_low [$box yMin] [$box xMin] [$box yMax]] \
            [list [$box xMax] [$box yMin] $x_high [$box yMax]]]
        foreach area $boxes {
            lassign $area x1 y1 x2 y2
            if {$x2 > $x1 && $y2 > $y1} {
                odb::dbBlockage_create $block $x1 $y1 $x2 $y2
                incr count
            }
        }
        set y [$box yMax]
    }
    if {$y < [$die yMax]} {
        odb::dbBlockage_create $block $x_low $y $x_high [$die yMax]
        incr count
    }
    return $count
}

# The strip ends on the site grid west of the SRAMs' halo and pin keep-out (plan.tcl), and the
# SRAM column with its blockage starts there. The rows end there too, so that the endcaps
# stand at the strip's edge and not under the keep-out.
set tile_width [[master_of trig_tile] getWidth]
set strip_end [expr {[$die xMin] + [dict get $layout strip_end]}]
set blockages [block_column [expr {$tile_x - $halo}] [expr {$tile_x + $tile_width + $halo}] $tiles]
incr blockages [block_column $strip_end [$die xMax] $srams]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $strip_end} continue
    set props [list [$row getName] [$row getSite] [$box xMin] [$box yMin] [$row getOrient] [$row getDirection] \
        [expr {($strip_end - [$box xMin]) / [$row getSpacing]}] [$row getSpacing]]
    odb::dbRow_destroy $row
    odb::dbRow_create $block {*}$props
}

# Every SRAM signal pin must have the tracks of the layers below and above it at least half the
# pin layer's width inside it, so that a wire that ends on such a track ends inside the pin.
set margin [pin_track_margin $sram_master [expr {$sram_x - [$die xMin]}]]
if {$margin < 0} {
    error "SRAM pins at x [microns $sram_x] um have a track [microns [expr {-$margin}]] um short of half a width inside"
}
# and each one lies on a track of its own layer
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        if {(([[$iterm getBBox] yCenter] - $track_origin) % $track_step) != 0} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is off the [$pin_layer getName] tracks"
        }
    }
}

# The port column holds the port buffers, which are put beside their pins after global
# placement. A soft blockage keeps the placer's logic out of it and lets the legalizer in.
set port_column [odb::dbBlockage_create $block [$die xMin] [$die yMin] [expr {$tile_x - $halo}] [$die yMax]]
$port_column setSoft

puts [format "top macros: %d tiles at x %.3f um, %d SRAMs at x %.3f um, %d hard blockages, strip to x %.3f um" \
    [llength $tiles] [microns $tile_x] [llength $srams] [microns $sram_x] $blockages [microns $strip_end]]
puts [format "top macros: SRAM pin tracks %.3f um or more beyond half a width inside the pins" [microns $margin]]
