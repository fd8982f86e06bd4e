set check_name eco_slack
source [file join [file dirname [info script]] netlist.tcl]

set design [require_env DESIGN_NAME]
set corner [require_env CORNER]

suppress_msg 1212
foreach lib [require_env LIBERTY_FILES] {
    read_liberty [require_file $lib]
}
read_verilog [require_file [require_env NETLIST_FILE]]
link_design $design
set ::clock_tree_built 1
read_sdc [require_file [require_env SDC_FILE]]
set_propagated_clock [all_clocks]
read_spef [require_file [require_env SPEF_FILE]]

# instances of the change: new registers and those whose inputs the patch rewired
set changed [dict create]
set handle [open [require_file [require_env CHANGE_FILE]]]
while {[gets $handle line] >= 0} {
    if {[regexp {^(changed|added) (\S+)} $line -> kind name] && $name ne "port"} {
        dict set changed $name 1
    }
}
close $handle
if {![dict size $changed]} {
    check_fail "no changed instance in [require_env CHANGE_FILE]"
}

# every endpoint once, with its slack, split into those of the change and the rest
proc worst_split {path_delay} {
    set file [file rootname $::env(REPORT_FILE)]_$path_delay.end
    report_checks -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 2 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set inside ""
    set outside ""
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> endpoint slack]} continue
        incr count
        set instance [regsub {/[^/]+$} $endpoint {}]
        if {[dict exists $::changed $instance]} {
            if {$inside eq "" || $slack < $inside} { set inside $slack }
        } else {
            if {$outside eq "" || $slack < $outside} { set outside $slack }
        }
    }
    if {!$count} {
        check_fail "no endpoint read from report_checks -path_delay $path_delay"
    }
    return [list $outside $inside $count]
}

foreach {kind path_delay} {setup max hold min} {
    lassign [worst_split $path_delay] outside inside count
    report [format "REPORT eco_slack %s %s %s: outside the change %s ps, in the change %s ps, %d endpoints" \
        $design $corner $kind $outside $inside $count]
}
