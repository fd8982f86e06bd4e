set check_name utilization
source [file join [file dirname [info script]] netlist.tcl]

set design [require_env DESIGN_NAME]
set stage [require_env STAGE]
set target [require_env UTILIZATION]
set tolerance [require_env UTILIZATION_TOLERANCE]
read_kit
set block [read_design [require_env DESIGN_FILE]]
set core [$block getCoreArea]
if {[$core dx] == 0 || [$core dy] == 0} {
    check_fail "$design has no core area"
}

# macros and hard placement blockages are taken out of the core
set boxes {}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend boxes [box_list [$inst getBBox]]
        incr macros
    }
}
set hard 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    lappend boxes [box_list [$blockage getBBox]]
    incr hard
}
set taken [covered_area [box_list $core] $boxes]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free [expr {$core_area - $taken / $dbu / $dbu}]

# standard cells, taps and ties, without fill and decap
set cells 0
set area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $size}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $size}]
    }
    incr cells
}
set utilization [expr {100.0 * $area / $free}]

report [format "%s at %s: core %.1f um2, %d macros and %d hard blockages take %.1f um2, free %.1f um2" \
    $design $stage $core_area $macros $hard [expr {$core_area - $free}] $free]
report [format "%s at %s: %d cells of %.1f um2, taps %.1f um2 of it, utilization %.1f%%" \
    $design $stage $cells $area $tap_area $utilization]

# The target is a starting value, so it is judged on the floorplan only.
if {$stage ne "floorplan"} {
    report [format "REPORT utilization %s at %s: %.1f%% (target %s%% +/- %s at the floorplan)" \
        $design $stage $utilization $target $tolerance]
} elseif {abs($utilization - $target) > $tolerance} {
    report [format "FAIL utilization %s: %.1f%% at the floorplan, target %s%% +/- %s" $design $utilization $target $tolerance]
    exit 1
} else {
    report [format "PASS utilization %s: %.1f%% at the floorplan, target %s%% +/- %s" $design $utilization $target $tolerance]
}
