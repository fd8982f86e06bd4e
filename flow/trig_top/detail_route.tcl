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

# Markers that the seeds leave lie between a few nets at the SRAMs' pin edge. The wires of those
# nets are taken out and routed again from their guides, with their neighbours free to make room.
proc marker_nets {file} {
    set handle [open $file]
    set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $handle]]]
    close $handle
    return [lmap name $names {string range $name 4 end}]
}

# With more than a few hundred markers the taken-out nets crowd each other and the count grows, so
# the step runs only below that and stops once a round gains nothing.
set block [ord::get_db_block]
set last [route_markers $drc]
foreach round {1 2 3} {
    set markers [route_markers $drc]
    if {!$markers || $markers > $::env(ROUTE_REPAIR_MARKERS) || ($round > 1 && $markers >= $last)} break
    set last $markers
    set rerouted 0
    foreach name [marker_nets $drc] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    puts "route repair: $markers markers, wires of $rerouted nets routed again"
    detailed_route -output_drc $drc -verbose 1
}
puts "route repair: [route_markers $drc] markers left"

estimate_parasitics -global_routing
report_stage detail_route
