source $::env(SCRIPTS_DIR)/load.tcl
load_design power_input.odb power_input.sdc
source [file join [file dirname [info script]] downsize.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# timing on the routed wires, read back for each corner
set spef $::env(RESULTS_DIR)/power_input.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc worst_slacks {label} {
    foreach corner $::env(CORNERS) {
        puts [format "power eco %s: %s setup %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}
worst_slacks before

# start cells and where they stand
foreach inst [$block getInsts] {
    set start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repairs may only touch the open cells and their nets. Every other cell is held in place and
# size, because the repairs otherwise move neighbours to make room.
proc hold_all_but {open} {
    set block [ord::get_db_block]
    set open_nets [dict create]
    foreach name [dict keys $open] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set open_nets [$net getName] 1
            }
        }
    }
    set held {}
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $open [$inst getName]]} continue
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    list $held $locked
}

proc release {held locked} {
    foreach object $held {
        $object setDoNotTouch 0
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc open_cell {cells pin} {
    upvar $cells open
    if {[get_property $pin is_port]} {
        return 0
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [dict exists $open [$inst getName]]} {
        return 0
    }
    dict set open [$inst getName] 1
    return 1
}

# Nets over their slew or capacitance limit on the routed wires are repaired first, with their
# drivers and loads open and nothing else.
global_route -start_incremental
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set limits [sta::redirect_string_end]
set over [dict create]
foreach line [split $limits \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "power eco: no pin or port $name"
    }
    foreach net_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        open_cell over $net_pin
    }
}
if {[dict size $over]} {
    puts "power eco: [dict size $over] cells on nets over their limits"
    lassign [hold_all_but $over] held locked
    repair_design_helper
    release $held $locked
}

# downsizing on paths with slack at both corners
# Drivers of registers keep their size. On the routed tile their downsizing raised the registers'
# internal power at TT by about as much as it saved in the drivers.
set resized [dict create]
foreach name [downsize_cells $::env(POWER_ECO_SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN) 1] {
    dict set resized $name 1
}
puts "power eco: [dict size $resized] cells resized"

# Cells on paths that miss setup on the routed wires join the resized ones, so that the repair
# below may size and buffer them too.
set failing 0
foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay max -corner $corner -slack_max 0 \
                          -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            incr failing [open_cell resized [get_property $point pin]]
        }
    }
}
puts "power eco: $failing cells on failing paths"
lassign [hold_all_but $resized] held locked

# The repairs run only on a miss, because they pad hold on ends that meet it narrowly.
set missed 0
foreach corner $::env(CORNERS) {
    if {[worst_slack -max -corner $corner] < 0} {
        set missed 1
    }
    if {[worst_slack -min -corner $corner] < $::env(HOLD_SLACK_MARGIN)} {
        set missed 1
    }
}
if {$missed} {
    repair_timing_helper -setup
    repair_timing_helper -hold
}

# legalize the changed cells alone
release $held $locked
check_placement

# Nets of every cell whose size or place changed lose their wires, and only they are routed again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[info exists start($name)] && $start($name) eq $now} continue
    lappend changed $inst
}
set rerouted [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
        dict set rerouted [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "power eco: [llength $changed] cells changed, [dict size $rerouted] nets routed again"
global_route -end_incremental

set drc $::env(REPORTS_DIR)/power_route_drc.rpt
detailed_route -output_drc $drc -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $drc -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/power_antennas.log

proc drc_markers {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set names [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
    list [regexp -all {violation type:} $text] [lmap name $names {string range $name 4 end}]
}

# Markers that the incremental route leaves lie between a few nets, as after the main route. Their
# wires are taken out and routed again, in rounds while the count falls.
lassign [drc_markers $drc] markers marker_nets
foreach round {1 2 3} {
    if {!$markers} break
    set last $markers
    foreach name $marker_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    puts "power eco: $markers markers, wires of their nets routed again"
    detailed_route -output_drc $drc -verbose 1
    lassign [drc_markers $drc] markers marker_nets
    if {$markers >= $last} break
}
if {$markers} {
    error "power eco: $markers routing markers left"
}
if {![design_is_routed]} {
    error "power eco: nets left unrouted"
}

# slack on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
worst_slacks after
foreach corner $::env(CORNERS) {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
        error "power eco: timing missed at $corner"
    }
}

write_db $::env(POWER_ECO_OUTPUT)
