set check_name stage
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] ranks.tcl]

set design [require_env DESIGN_NAME]
set stage [require_env STAGE]
set fraction [require_env STAGE_FRACTION]
read_kit
set block [read_design [require_env DESIGN_FILE]]
class_masters $block

# ranks of the coarse path, as the latency check finds them
lassign [coarse_path $block] starts ends feedback distances
set ranks [dict create]
dict for {node range} $distances {
    lassign $range shortest longest
    if {$shortest != $longest} {
        check_fail "[plain_name [string range $node 2 end]] lies $shortest to $longest registers from the inputs, so its stage is not defined"
    }
    if {[string match r:* $node]} {
        dict lappend ranks $longest [string range $node 2 end]
    }
}
set last [tcl::mathfunc::max {*}[dict keys $ranks]]

# The flow reads the mode's constraints again once the tree is built, so that port budgets
# count from the mean register clock.
if {$stage in {cts groute route final}} {
    set ::clock_tree_built 1
}
read_sdc [require_file [require_env STAGE_SDC]]
if {$stage in {cts groute route final}} {
    set_propagated_clock [all_clocks]
}

# parasitics by stage
switch $stage {
    synth - floorplan {
        set parasitics "none"
    }
    gplace - place - cts - groute {
        source [require_file $::env(PLATFORM_DIR)/setRC.tcl]
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
    route - final {
        if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
            read_spef [require_file $::env(SPEF_FILE)]
            set parasitics "extracted, $::env(SPEF_FILE)"
        } else {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file [require_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
            set parasitics "extracted from the routed wires"
        }
    }
    default {
        check_fail "no stage $stage"
    }
}

# Clock arrival in seconds at the register that launches a path, read from the path's own report,
# because with an ideal clock the arrival kept at a pin behind a clock gate is not the one reported.
proc launch_arrival {start_pin end_pin} {
    set clock_pin [lindex [get_pins -of_objects [$start_pin instance] -filter "is_clock == 1"] 0]
    if {$clock_pin eq ""} {
        check_fail "no clock pin on the register of [get_full_name $start_pin]"
    }
    set name [get_full_name $clock_pin]
    sta::redirect_string_begin
    report_checks -from $clock_pin -to $end_pin -path_delay max -format full -digits 4
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> time pin] && $pin eq $name} {
            return [sta::time_ui_sta $time]
        }
    }
    check_fail "the report of the path from $name has no line for that pin"
}

set launch [all_registers -clock_pins]
set period ""
set rows {}
set faults 0
for {set rank 2} {$rank <= $last} {incr rank} {
    if {![dict exists $ranks $rank]} {
        check_fail "rank $rank holds no register"
    }
    set registers [dict get $ranks $rank]
    set pins {}
    foreach name $registers {
        foreach iterm [input_pins [$block findInst $name]] {
            if {[pin_role $iterm] eq "data"} {
                lappend pins {*}[get_pins [iterm_name $iterm]]
            }
        }
    }
    set path_end [lindex [find_timing_paths -from $launch -to $pins -path_delay max \
        -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
        check_fail "rank $rank: no constrained path ends at its registers"
    }
    set path [$path_end path]
    set start_pin [[$path start_path] pin]
    set end_pin [$path pin]
    set arrival [$path_end data_arrival_time]
    set slack [expr {[$path_end slack] * 1e12}]
    set clock_period [expr {[[$path_end target_clk] period] * 1e12}]
    set delay [expr {($arrival - [launch_arrival $start_pin $end_pin]) * 1e12}]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    if {$period eq ""} {
        set period $clock_period
        set floor [expr {$fraction * $period}]
    } elseif {$period != $clock_period} {
        check_fail "rank $rank is timed against a period of $clock_period ps, not $period"
    }
    set verdict pass
    if {$delay < $floor || $slack < 0} {
        set verdict fail
        incr faults
    }
    lappend rows [list $rank [llength $registers] $start $end $delay $slack $verdict]
}

report "$design at $stage: clock period [format %.1f $period] ps, stage floor [format %.1f $floor] ps, parasitics $parasitics"
report [format "%4s %9s %8s %8s %7s  %s" rank registers "delay" "slack" verdict "start -> end"]
foreach row $rows {
    lassign $row rank count start end delay slack verdict
    report [format "%4d %9d %8.1f %8.1f %7s  %s -> %s" $rank $count $delay $slack $verdict $start $end]
}
if {$faults} {
    report "FAIL stage $design: $faults of [llength $rows] stages fall short of [format %.1f $floor] ps or have negative slack"
    exit 1
}
report "PASS stage $design: every stage into ranks 2 to $last reaches [format %.1f $floor] ps with no negative slack"
