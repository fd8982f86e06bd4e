source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco.sdc
source [file join [file dirname [info script]] eco.tcl]
read_eco_snapshot $::env(ECO_SNAPSHOT)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Routing only the changed nets, on the global routes of the rest, left markers at the channel
# between tiles 4 and 5 that fell too slowly for the route to close. The changed nets
# need tracks up the strip there that release 1.0's wiring already takes, so the global routes
# are planned anew for every signal net and the signal wiring is routed again. The clock nets
# that the ECO left alone keep their wires, so the tree's arrivals stay as they were.
set touched [eco_touched_nets]
set changed [dict create]
foreach net $touched {
    dict set changed [$net getName] 1
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK" && ![dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
puts "eco route: [llength $touched] nets changed, $rerouted signal nets routed again"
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
