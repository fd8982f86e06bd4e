source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco.sdc
source [file join [file dirname [info script]] eco.tcl]
read_eco_snapshot $::env(ECO_SNAPSHOT)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Routing only the changed nets on the global routes of the rest left markers at the channel
# between tiles 4 and 5 that fell too slowly for the route to close: the changed nets need
# tracks up the strip there that release 1.0's global routes had given away. The global routes
# of every net are therefore planned anew, while only the changed nets lose their wires. The
# detailed router keeps every other wire, and moves some of them to make way.
set touched [eco_touched_nets]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
puts "eco route: [llength $touched] changed nets routed again"
write_eco_list $::env(ECO_REPORT) [lsort [lmap net $touched {$net getName}]]

set drc $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

proc route_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [regexp -all {violation type:} [read $handle]]
    close $handle
    return $count
}

foreach seed {11 3 7} {
    set left [route_markers $drc]
    if {!$left} break
    puts "eco route: $left markers, pass with seed $seed"
    detailed_route -output_drc $drc -or_seed $seed -verbose 1
}
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $drc -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
set left [route_markers $drc]
if {$left} {
    error "eco route: $left markers left"
}

write_db $::env(ECO_OUTPUT)
