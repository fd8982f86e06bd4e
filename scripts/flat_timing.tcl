if {![info exists check_name]} {
    set check_name flat_timing
}
source [file join [file dirname [info script]] netlist.tcl]

set design [require_env DESIGN_NAME]
set mode [require_env MODE]
set corner [require_env CORNER]

# libraries of the corner
suppress_msg 1212
foreach lib [require_env LIBERTY_FILES] {
    read_liberty [require_file $lib]
}

# every level's netlist, linked as one hierarchy
foreach netlist [require_env NETLIST_FILES] {
    read_verilog [require_file $netlist]
}
if {[catch {link_design $design} message] || ![llength [get_cells -hier *]]} {
    check_fail "cannot link $design: $message"
}

# The linker makes a black box of every cell it has no Liberty for. Tap and fill cells connect
# nothing, so only a black box with a connected pin is a fault.
set physical 0
set missing {}
foreach instance [get_cells -hier *] {
    if {[get_property $instance liberty_cell] ne "NULL" || [llength [get_cells -quiet [get_full_name $instance]/*]]} continue
    if {[llength [get_nets -quiet -of_objects [get_pins -quiet -of_objects $instance]]]} {
        lappend missing "[get_full_name $instance] ([get_property $instance ref_name])"
    } else {
        incr physical
    }
}
if {[llength $missing]} {
    check_fail "[llength $missing] connected instances have no Liberty cell, such as [lrange $missing 0 2]"
}

# hardened blocks, found by their module name
set parts {}
if {[info exists ::env(PART_CELL)] && $::env(PART_CELL) ne ""} {
    set parts [get_cells -hier -filter "ref_name == $::env(PART_CELL)"]
    if {![llength $parts]} {
        check_fail "no instance of $::env(PART_CELL) in $design"
    }
}
set part_names [lsort [lmap part $parts { get_full_name $part }]]

# parasitics, the level's own and one copy of the block's for each instance
proc read_parasitics {file args} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} [require_file $file]] 1]
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}
set spef_file [require_env SPEF_FILE]
read_parasitics $spef_file
if {[llength $parts]} {
    set part_spef [require_env PART_SPEF_FILE]
    foreach name $part_names {
        read_parasitics $part_spef -path $name
    }
}

# Unread input ports and unused outputs of cells (the half adders' CON) have no load, so no
# extraction either. Every other driver must have parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
    if {[llength $net] && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr loads
    }
    if {$loads} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
}
if {[llength $unannotated]} {
    check_fail "[llength $unannotated] driven nets have no parasitics, such as [lrange $unannotated 0 4]"
}
report "$design $mode $corner: [llength [get_cells -hier *]] instances, [llength $parts] copies of [expr {[llength $parts] ? $::env(PART_CELL) : {no block}}], $physical without Liberty or connection, $unloaded drivers without load left unannotated"
report "  netlists   [join $::env(NETLIST_FILES) {, }]"
report "  parasitics $spef_file[expr {[llength $parts] ? ", $part_spef for each copy" : ""}]"

# constraints as the flow reads them once the tree is built
set ::clock_tree_built 1
read_sdc [require_file [require_env SDC_FILE]]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report "  constraints $::env(SDC_FILE)"

if {[info exists ::flat_read_only]} {
    return
}

proc picoseconds {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return "none"
    }
    format %.1f $value
}

# path end summary line: start, end and slack
proc path_line {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    format "%9s ps  %s -> %s" [picoseconds [get_property $path_end slack]] $start $end
}

# whole design
set faults {}
report [format "  %-6s %14s %14s %10s" check "worst slack" TNS failing]
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    report [format "  %-6s %11s ps %11s ps %10d" $check [picoseconds $worst] [picoseconds $total] $failing]
    if {$worst eq "" || abs($worst) > 1e20} {
        lappend faults "no constrained $check path"
    } elseif {$worst < 0} {
        lappend faults "$check misses by [picoseconds [expr {-$worst}]] ps on $failing endpoints"
    }
}

# paths across the boundary of the hardened block, or of the level itself
if {[llength $parts]} {
    set inward [get_pins -quiet [lmap name $part_names { string cat $name/* }] -filter "direction == input"]
    set outward [get_pins -quiet [lmap name $part_names { string cat $name/* }] -filter "direction == output"]
    set inward [lmap pin $inward { if {[sta::is_clock $pin]} continue; set pin }]
    set crossings [list "into the blocks" [list -through $inward] "out of the blocks" [list -through $outward]]
} else {
    set crossings [list "from the inputs" [list -from [all_inputs]] "to the outputs" [list -to [all_outputs]]]
}
set paths_file [file rootname $::env(REPORT_FILE)].paths
set handle [open $paths_file w]
close $handle
foreach {label selection} $crossings {
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
        report "  worst $check paths $label"
        foreach path_end [lrange $ends 0 2] {
            report "  [path_line $path_end]"
        }
        if {![llength $ends]} {
            report "    none"
        }
        sta::redirect_file_append_begin $paths_file
        report_checks {*}$selection -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
        sta::redirect_file_end
    }
}

foreach fault $faults {
    report "  $fault"
}
if {[llength $faults]} {
    report "FAIL flat_timing $design $mode $corner: [join $faults {, }]"
    exit 1
}
report "PASS flat_timing $design $mode $corner: setup [picoseconds [worst_slack -max]] ps, hold [picoseconds [worst_slack -min]] ps, paths in $paths_file"
