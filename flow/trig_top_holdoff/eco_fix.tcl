source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco.sdc
source [file join [file dirname [info script]] eco.tcl]
read_eco_snapshot $::env(ECO_SNAPSHOT)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# timing of the routed wires, from the extraction rules that the final report uses
proc extract_and_report {label} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_REPORT).$label.spef
    read_spef $::env(ECO_REPORT).$label.spef
    foreach corner {slow fast} {
        puts [format "eco fix %s: %s setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
            [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    }
}
proc route_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [regexp -all {violation type:} [read $handle]]
    close $handle
    return $count
}

proc misses {} {
    expr {[worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < 0
          || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}
}

# nets with a pin over its slew or capacitance limit
proc violating_nets {} {
    set block [ord::get_db_block]
    set file $::env(ECO_REPORT).violators
    report_check_types -max_slew -max_capacitance -violators > $file
    set handle [open $file]
    set nets [dict create]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
        if {[regexp {^(.*)/([^/]+)$} $pin -> name terminal]} {
            set net [[[$block findInst $name] findITerm $terminal] getNet]
        } else {
            set net [[$block findBTerm $pin] getNet]
        }
        dict set nets [$net getName] 1
    }
    close $handle
    return $nets
}

# Start cells are held as they are. The changed nets are open to the repairs, and so is a net of
# the start that the route lengthened past its limits, which is then routed again with the rest.
proc fix_round {round} {
    set block [ord::get_db_block]
    set repairable [violating_nets]
    foreach net [eco_touched_nets] {
        dict set repairable [$net getName] 1
    }
    set held {}
    set locked {}
    foreach net [$block getNets] {
        if {![dict exists $repairable [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    foreach inst [$block getInsts] {
        if {![info exists ::start_cell([$inst getName])]} continue
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # the routed layout as it stands, to tell afterwards what the repairs changed
    set routed $::env(ECO_REPORT).round$round
    write_eco_snapshot $routed
    set start [array get ::start_cell]

    set before [llength [$block getInsts]]
    repair_design_helper
    repair_timing_helper -setup
    repair_timing_helper -hold
    puts "eco fix round $round: [expr {[llength [$block getInsts]] - $before}] cells added by repair"
    foreach object $held {
        $object setDoNotTouch 0
    }
    place_eco_cells
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The nets that the repairs changed lose their wires and are routed as in the route step,
    # since on the global routes of the rest they stalled at the same channel.
    read_eco_snapshot $routed
    set changed [eco_touched_nets]
    array unset ::start_cell
    array set ::start_cell $start
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_fix_congestion.rpt
    puts "eco fix round $round: [llength $changed] nets routed again"
    lappend ::fixed {*}[lmap net $changed {$net getName}]

    set drc $::env(REPORTS_DIR)/eco_fix_drc.rpt
    detailed_route -output_drc $drc -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    foreach seed {11 3 7} {
        set left [route_markers $drc]
        if {!$left} break
        puts "eco fix round $round: $left markers, pass with seed $seed"
        detailed_route -output_drc $drc -or_seed $seed -verbose 1
    }
    if {[check_antennas]} {
        repair_antennas
        detailed_route -output_drc $drc -verbose 1
    }
    set left [route_markers $drc]
    if {$left} {
        error "eco fix round $round: $left markers left"
    }
}

set ::fixed {}
extract_and_report before
for {set round 1} {[misses]} {incr round} {
    if {$round > 3} {
        error "eco fix: misses left after three rounds"
    }
    fix_round $round
    extract_and_report round$round
}
write_eco_list $::env(ECO_REPORT) [lsort -unique $::fixed]

global_connect
write_db $::env(ECO_OUTPUT)
