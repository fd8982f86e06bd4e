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
# tile 2c+b. The first number in an SRAM's path is its channel and the last its bank.
set sram_width [expr {int(ceil(double([[master_of $::env(SRAM)] getWidth]) / $site)) * $site}]
set sram_x [expr {[$die xMax] - $sram_width}]
set srams {}
foreach inst [instances_of $::env(SRAM)] {
    set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
    if {[llength $numbers] < 2} {
        error "SRAM [$inst getName] names no channel and bank"
    }
    set index [expr {2 * [lindex $numbers 0] + [lindex $numbers end]}]
    set y [expr {[$die yMin] + $index * [dict get $plan pitch]}]
    place_macro -macro_name [$inst getName] -location [list [microns $sram_x] [microns $y]] -orientation R0 -exact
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

set tile_width [[master_of trig_tile] getWidth]
set blockages [block_column [expr {$tile_x - $halo}] [expr {$tile_x + $tile_width + $halo}] $tiles]
incr blockages [block_column [expr {$sram_x - $halo}] [$die xMax] $srams]

# The port column holds the port buffers, which are put beside their pins after global
# placement. A soft blockage keeps the placer's logic out of it and lets the legalizer in.
set port_column [odb::dbBlockage_create $block [$die xMin] [$die yMin] [expr {$tile_x - $halo}] [$die yMax]]
$port_column setSoft

puts [format "top macros: %d tiles at x %.3f um, %d SRAMs at x %.3f um, %d hard blockages" \
    [llength $tiles] [microns $tile_x] [llength $srams] [microns $sram_x] $blockages]
