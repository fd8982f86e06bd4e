set check_name slvt
source [file join [file dirname [info script]] netlist.tcl]

set design [require_env DESIGN_NAME]
set limit [require_env SLVT_LIMIT]
read_kit
set block [read_design [require_env DESIGN_FILE]]

# Cells with a logic function are counted: taps, fill, decap and antenna cells are not, nor macros.
set counts [dict create]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {![regexp {_([A-Z]+)$} [$master getName] -> flavour]} {
        check_fail "cannot tell the threshold of [$master getName]"
    }
    dict incr counts $flavour
    incr cells
    if {$flavour eq "SL"} {
        incr slvt
    }
}
if {$cells == 0} {
    check_fail "$design holds no standard cells"
}

set share [expr {100.0 * $slvt / $cells}]
set mix {}
foreach flavour [lsort [dict keys $counts]] {
    lappend mix "$flavour [dict get $counts $flavour]"
}
report "$design: $cells logic cells by threshold: [join $mix {, }]"
if {$share > $limit} {
    report [format "FAIL slvt %s: %d of %d cells are SLVT (%.1f%%), limit %s%%" $design $slvt $cells $share $limit]
    exit 1
}
report [format "PASS slvt %s: %d of %d cells are SLVT (%.1f%%), limit %s%%" $design $slvt $cells $share $limit]
