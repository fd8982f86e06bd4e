source [file join [file dirname [info script]] ../common/report.tcl]

proc route_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [regexp -all {violation type:} [read $handle]]
    close $handle
    return $count
}

# The router can end on a marker or two beside the SRAMs' data pins, which take every M4 track.
# Another pass over the routed design, with a new seed, reroutes only the nets at fault; seed 11
# cleared such a marker in two minutes where the stock seed kept it.
set drc $::env(REPORTS_DIR)/5_route_drc.rpt
foreach seed {11 3 7} {
    set markers [route_markers $drc]
    if {!$markers} break
    puts "route repair: $markers markers, pass with seed $seed"
    detailed_route -output_drc $drc -or_seed $seed -verbose 1
}
puts "route repair: [route_markers $drc] markers left"

estimate_parasitics -global_routing
report_stage detail_route
