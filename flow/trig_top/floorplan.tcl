source [file join [file dirname [info script]] ../common/scan.tcl]
source [file join [file dirname [info script]] plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cell area of the top's own logic as it will be once the flops carry scan
set area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
        incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Hold at the fast corner needs about two buffers on every SRAM data, address and control
# input, so their area is reserved in the strip from the start.
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM)"] \
    -filter "direction == input && is_clock == false"]
set hold_buffer [master_of $::env(HOLD_BUF_CELL)]
set hold_area [expr {2 * [llength $sram_inputs] * double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $dbu / $dbu}]

# height from the macro columns
set plan [column_plan]
set height [dict get $plan height]

# The strip's width sets the utilization over the free area, which is the port column and
# the strip: the tiles, the SRAMs and their channels and gaps are hard blockages.
set site [[place_site] getWidth]
set tile [master_of trig_tile]
set sram [master_of $::env(SRAM)]
set free [expr {($area + $hold_area) / ($::env(TOP_UTILIZATION) / 100.0) * $dbu * $dbu}]
set column [expr {int(round($::env(PORT_COLUMN_WIDTH) * $dbu / $site)) * $site}]
set halo [expr {int(round($::env(MACRO_ROWS_HALO_X) * $dbu / $site)) * $site}]
set strip [expr {int(ceil(($free / $height - $column) / $site)) * $site}]
set sram_width [expr {int(ceil(double([$sram getWidth]) / $site)) * $site}]
set width [expr {$column + $halo + [$tile getWidth] + $halo + $strip + $halo + $sram_width}]

set corners [format "0 0 %.3f %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
set ::env(DIE_AREA) $corners
set ::env(CORE_AREA) $corners

puts [format "top floorplan: %.1f um2 of cells (%d flops with scan) and %.1f um2 of hold buffers for %d SRAM inputs" \
    $area $flops $hold_area [llength $sram_inputs]]
puts [format "top floorplan: strip %.3f um and port column %.3f um over %.3f um at %s%%, die %.3f x %.3f um" \
    [expr {double($strip) / $dbu}] [expr {double($column) / $dbu}] [expr {double($height) / $dbu}] \
    $::env(TOP_UTILIZATION) [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
puts [format "top floorplan: macro pitch %.3f um, tile channel %.3f um, SRAM gap %.3f um" \
    [expr {double([dict get $plan pitch]) / $dbu}] [expr {double([dict get $plan channel]) / $dbu}] \
    [expr {double([dict get $plan pitch] - [$sram getHeight]) / $dbu}]]
