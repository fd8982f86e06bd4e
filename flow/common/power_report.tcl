set stage $::env(POWER_STAGE)
set report_file $::env(POWER_REPORT)
file delete $report_file

# libraries, layout and constraints
foreach file $::env($::env(POWER_LIBRARIES)_NLDM_LIB_FILES) {
    read_liberty $file
}
read_db $::env(POWER_DATABASE)
if {![llength [get_cells *]]} {
    error "$::env(POWER_DATABASE) holds no cells"
}
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# parasitics
# Placement estimates price clock wires as the tree was built, by the level's own clock setting.
set parasitics $::env(POWER_PARASITICS)
switch -- $parasitics {
    placement - global_routing {
        source $::env(SET_RC_TCL)
        if {[info exists ::env(PRE_CTS_TCL)] && $::env(PRE_CTS_TCL) ne ""} {
            source $::env(PRE_CTS_TCL)
        }
        estimate_parasitics -$parasitics
    }
    default {
        read_spef $parasitics
    }
}

# switching activity of the workload
# The activity file applies its values through the timer's internal setters. Where the timer lacks
# them, set_power_activity takes their place, with the density converted from transitions a second.
if {![llength [info commands ::sta::set_power_pin_activity]]} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * [sta::time_ui_sta 1]}] -duty $duty
    }
}
if {![llength [info commands ::sta::set_power_input_port_activity]]} {
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * [sta::time_ui_sta 1]}] -duty $duty
    }
}
namespace eval ::so {}
uplevel #0 [list source $::env(POWER_ACTIVITY)]

# pins of library cells by the source of their activity
# Clock pins take the clock's own rate in place of the file's, which differs from it only by the
# rounding of the period.
set pins 0
set from_clock 0
set missing 0
foreach instance [get_cells *] {
    if {[get_property $instance liberty_cell] in {"" NULL}} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        switch -- [lindex [get_property $pin activity] 2] {
            user {}
            clock { incr from_clock }
            default { incr missing }
        }
    }
}
if {$missing + $from_clock == $pins} {
    error "no pin took an activity from $::env(POWER_ACTIVITY)"
}

# power by group
set json [file rootname $report_file].json
report_power -format json -digits 6 > $json
set handle [open $json]
set text [read $handle]
close $handle
foreach group {Sequential Combinational Clock Total} {
    if {![regexp "\"$group\": *\{(\[^\}\]*)\}" $text -> body]} {
        error "report_power gave no $group group"
    }
    foreach kind {internal switching leakage total} {
        regexp "\"$kind\": *(\[-+.eE0-9\]+)" $body -> value
        set power($group,$kind) [expr {$value * 1e3}]
    }
}
set total $power(Total,total)
if {!($total > 0)} {
    error "no power was computed"
}

set lines {}
lappend lines [format "REPORT power %s %s at TT" $::env(DESIGN_NAME) $stage]
lappend lines [format "  parasitics     %s" $parasitics]
lappend lines [format "  workload       %s" $::env(POWER_ACTIVITY)]
lappend lines [format "  total          %8.4f mW" $total]
lappend lines [format "  internal       %8.4f mW" $power(Total,internal)]
lappend lines [format "  switching      %8.4f mW" $power(Total,switching)]
lappend lines [format "  leakage        %8.4f mW" $power(Total,leakage)]
foreach {label group} {clock Clock sequential Sequential combinational Combinational} {
    set share [expr {100.0 * $power($group,total) / $total}]
    lappend lines [format "  %-14s %8.4f mW  %5.1f%%  (internal %.4f, switching %.4f)" $label \
                       $power($group,total) $share $power($group,internal) $power($group,switching)]
}
lappend lines [format "  activity       %d pins from the file, %d from the clock, %d with none of their own" \
                   [expr {$pins - $from_clock - $missing}] $from_clock $missing]

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
