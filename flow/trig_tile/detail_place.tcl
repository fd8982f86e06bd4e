set reports $::env(REPORTS_DIR)

# placed timing at the slow corner
report_worst_slack -max -digits 1 > $reports/place_timing.rpt
report_tns -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay min -digits 1 >> $reports/place_timing.rpt
report_design_area > $reports/place_area.rpt

# threshold mix
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set handle [open $reports/place_cells.rpt w]
puts $handle [format "placed cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
close $handle
