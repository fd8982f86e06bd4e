set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# placed timing at the slow corner
report_worst_slack -max -digits 1 > $reports/place_timing.rpt
report_tns -digits 1 >> $reports/place_timing.rpt
report_worst_slack -min -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay min -digits 1 >> $reports/place_timing.rpt
report_design_area > $reports/place_area.rpt

# The free area is the core less the macros and the hard blockages, which do not overlap.
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set free [expr {$free - double([$box dx]) * [$box dy]}]
        incr macros
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set free [expr {$free - double([$box dx]) * [$box dy]}]
}

# cells of the top's own logic, taps apart
set cells 0
set taps 0
set flops 0
set slvt 0
set area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] ne "CORE"} {
        incr taps
        set tap_area [expr {$tap_area + $size}]
        continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[$master isSequential]} {
        incr flops
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

set summary [list \
    [format "placed cells %d (%d flops), SLVT %d (%.1f%%), taps %d, macros %d" \
        $cells $flops $slvt [expr {100.0 * $slvt / max($cells, 1)}] $taps $macros] \
    [format "cell area %.1f um2, taps %.1f um2, free area %.1f um2" \
        [expr {$area / $dbu / $dbu}] [expr {$tap_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]] \
    [format "utilization over the free area %.1f%% (%.1f%% with taps)" \
        [expr {100.0 * $area / $free}] [expr {100.0 * ($area + $tap_area) / $free}]]]
set handle [open $reports/place_cells.rpt w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]
