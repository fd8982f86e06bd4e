source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco.sdc
source [file join [file dirname [info script]] eco.tcl]
read_eco_snapshot $::env(ECO_SNAPSHOT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc worst_slacks {label} {
    foreach corner {slow fast} {
        puts [format "eco repair %s: %s setup %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}
worst_slacks before

# Only the changed nets and the new cells are open to the repairs. Everything else of the start
# is held as it was, so that the repairs cannot reach into the signed-off paths.
set touched [dict create]
foreach net [eco_touched_nets] {
    dict set touched [$net getName] 1
}
set held {}
set locked {}
foreach inst [$block getInsts] {
    if {![info exists ::start_cell([$inst getName])]} continue
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    # the repairs make room for their buffers by moving cells, which start cells must not be
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "eco repair: [dict size $touched] changed nets open to repair"

set before [llength [$block getInsts]]
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# The constraints hold scan_en low, so the enables of the new cells are repaired once more with
# it free, as the stock flow's enables were after global routing.
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]
puts "eco repair: [expr {[llength [$block getInsts]] - $before}] cells added by repair"

foreach object $held {
    $object setDoNotTouch 0
}
place_eco_cells
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
worst_slacks after
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_checks -path_delay min -group_path_count 5 -format end -corner slow

global_connect
write_db $::env(ECO_OUTPUT)
