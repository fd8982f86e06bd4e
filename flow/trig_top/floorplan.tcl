source [file join [file dirname [info script]] ../common/scan.tcl]
source [file join [file dirname [info script]] plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The strip is sized for the top's own cells as the utilization check reads them at the end of
# the floorplan: dead logic gone, flops at the area of their scan twins (scan_swap.tcl), each
# tie cell repeated once a load (the stock flow's tie fanout repair) and the taps in.
eliminate_dead_logic
set tie_cells {}
foreach name [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lappend tie_cells [lindex $name 0]
}
set area 0.0
set flops 0
set ties 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set copies 1
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
        incr flops
    } elseif {[$master getName] in $tie_cells} {
        set copies 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            incr copies [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        incr ties $copies
    }
    set area [expr {$area + $copies * [master_area $master]}]
}

# height from the macro columns
set plan [column_plan]
set height [dict get $plan height]
set rows [expr {$height / [[place_site] getHeight]}]

# The free area is the port column and the strip, over the whole height: the tiles, the SRAMs
# and their halos, the SRAM pin keep-out, the channels and gaps are hard blockages, and the
# rows that tapcell keeps are these two columns (column_layout in plan.tcl). The strip is the least width, in sites, that holds the cells and the
# taps at the target; the taps grow with the strip, so the width is found again until the
# tap count no longer changes.
set site [[place_site] getWidth]
set sram [master_of $::env(SRAM)]
set tap_master [dict get [tap_rule] master]
set taps 0
for {set pass 0} {$pass < 10} {incr pass} {
    set needed [expr {($area + $taps * [master_area $tap_master]) / ($::env(TOP_UTILIZATION) / 100.0) * $dbu * $dbu}]
    set column [expr {int(round($::env(PORT_COLUMN_WIDTH) * $dbu / $site)) * $site}]
    set layout [column_layout [die_width_for [expr {int(ceil(($needed / $height - $column) / $site)) * $site}]]]
    set strip [expr {[dict get $layout strip_end] - [dict get $layout strip_x]}]
    set next [expr {[column_taps $column $rows] + [column_taps $strip $rows]}]
    if {$next == $taps} break
    set taps $next
}

# A drop-in replacement keeps the released die, so a width given in TOP_DIE_WIDTH stands, and the
# utilization at the floorplan follows from it.
if {$::env(TOP_DIE_WIDTH) ne ""} {
    set layout [column_layout [expr {int(round($::env(TOP_DIE_WIDTH) * $dbu / $site)) * $site}]]
    set strip [expr {[dict get $layout strip_end] - [dict get $layout strip_x]}]
    set taps [expr {[column_taps $column $rows] + [column_taps $strip $rows]}]
}
set tap_area [expr {$taps * [master_area $tap_master]}]
set width [dict get $layout width]
set free [expr {double($column + $strip) * $height / $dbu / $dbu}]

set corners [format "0 0 %.3f %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
set ::env(DIE_AREA) $corners
set ::env(CORE_AREA) $corners

puts [format "top floorplan: %.1f um2 of cells (%d flops with scan, %d tie cells) and %.1f um2 of %d taps" \
    $area $flops $ties $tap_area $taps]
puts [format "top floorplan: %.1f um2 free, utilization %.1f%% with taps" \
    $free [expr {100.0 * ($area + $tap_area) / $free}]]
puts [format "top floorplan: strip %.3f um and port column %.3f um over %.3f um at %s%%, die %.3f x %.3f um" \
    [expr {double($strip) / $dbu}] [expr {double($column) / $dbu}] [expr {double($height) / $dbu}] \
    $::env(TOP_UTILIZATION) [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
puts [format "top floorplan: SRAMs at x %.3f um, %.3f um east of the strip, their pins' tracks %.3f um or more inside by half a width" \
    [expr {double([dict get $layout sram_x]) / $dbu}] \
    [expr {double([dict get $layout sram_x] - [dict get $layout strip_end]) / $dbu}] \
    [expr {double([pin_track_margin $sram [dict get $layout sram_x]]) / $dbu}]]
puts [format "top floorplan: macro pitch %.3f um, tile channel %.3f um, SRAM gap %.3f um" \
    [expr {double([dict get $plan pitch]) / $dbu}] [expr {double([dict get $plan channel]) / $dbu}] \
    [expr {double([dict get $plan pitch] - [$sram getHeight]) / $dbu}]]
