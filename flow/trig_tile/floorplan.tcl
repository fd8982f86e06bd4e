source [file join [file dirname [info script]] ../common/scan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cell area as it will be once the flops carry scan
set area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
        incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# fixed row count, width from the utilization
set height [expr {$::env(TILE_ROWS) * $row_height}]
set width [expr {$area / ($::env(TILE_UTILIZATION) / 100.0) / $height}]
set width [expr {ceil($width / $site_width - 1e-9) * $site_width}]

# A drop-in replacement keeps the released outline, so a width given in TILE_DIE_WIDTH stands and
# the utilization follows from it.
if {[info exists ::env(TILE_DIE_WIDTH)] && $::env(TILE_DIE_WIDTH) ne ""} {
    set width $::env(TILE_DIE_WIDTH)
}
set corners [format "0 0 %.3f %.3f" $width $height]
set ::env(DIE_AREA) $corners
set ::env(CORE_AREA) $corners

puts [format "tile floorplan: %.1f um2 of cells (%d flops with scan) at %s%% over %d rows: %.3f x %.3f um" \
    $area $flops $::env(TILE_UTILIZATION) $::env(TILE_ROWS) $width $height]
