set design $::env(DESIGN_NAME)
set mode $::env(MODE)
set corner $::env(CORNER)
set faults {}

proc fault {message} {
    lappend ::faults $message
    puts "FAULT $message"
}

proc finish {} {
    set handle [open $::env(REPORT_FILE) w]
    if {[llength $::faults]} {
        puts $handle "FAIL handoff-check netlist $::mode: [llength $::faults] faults, first: [lindex $::faults 0]"
    } else {
        puts $handle "PASS handoff-check netlist $::mode: $::summary"
    }
    close $handle
    exit [expr {[llength $::faults] > 0}]
}

proc require_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fault "$path is missing or empty"
        finish
    }
    return $path
}

# Run a command on a hand-off view and print what the tool said. An error stops the check, and
# every warning is a fault unless its number is in allowed.
proc read_view {label command {allowed {}}} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} result]
    set said [sta::redirect_string_end]
    puts -nonewline $said
    set warnings {}
    foreach line [split $said \n] {
        if {[regexp {^(Warning|Error)\s*(\d*)} $line -> kind number] && $number ni $allowed} {
            lappend warnings $line
        }
    }
    if {[llength $warnings]} {
        fault "$label: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
    if {$failed} {
        puts $result
        fault "$label: $result"
        finish
    }
    return $result
}

# libraries, from the kit
suppress_msg 1212
foreach file $::env(LIBERTY_FILES) {
    read_liberty [require_file $file]
}

# both levels from the one netlist
set netlist [require_file $::env(NETLIST_FILE)]
read_view "read_verilog $netlist" [list read_verilog $netlist]
read_view "link_design $design" [list link_design $design]

set unlinked {}
set instances [get_cells -hier *]
foreach instance $instances {
    if {[get_property $instance liberty_cell] ne "NULL" || [llength [get_cells -quiet [get_full_name $instance]/*]]} continue
    if {[llength [get_nets -quiet -of_objects [get_pins -quiet -of_objects $instance]]]} {
        lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    }
}
if {[llength $unlinked]} {
    fault "[llength $unlinked] connected instances are linked to no cell, such as [lrange $unlinked 0 2]"
}
set tiles [lsort [lmap tile [get_cells -hier -filter "ref_name == $::env(PART_CELL)"] { get_full_name $tile }]]
if {![llength $tiles]} {
    fault "no instance of $::env(PART_CELL)"
}
set empty [lmap tile $tiles { if {[llength [get_cells -quiet $tile/*]]} continue; set tile }]
if {[llength $empty]} {
    fault "[llength $empty] copies of $::env(PART_CELL) hold no cells, so the netlist lacks its module"
}
puts "$design: [llength $instances] instances, [llength $tiles] of $::env(PART_CELL), [llength $unlinked] unlinked"

set handle [open $::env(PORTS_FILE) w]
puts $handle [join [lsort [lmap port [get_ports *] { get_full_name $port }]] \n]
close $handle

# parasitics of the top, then one copy of the tile's for each instance
set spef [require_file $::env(SPEF_FILE)]
read_view "read_spef $spef" [list read_spef $spef]
set part_spef [require_file $::env(PART_SPEF_FILE)]
foreach tile $tiles {
    read_view "read_spef -path $tile $part_spef" [list read_spef -path $tile $part_spef]
}

# Drivers without a load (unread ports, a half adder's unused output) have no extraction. Every
# other driver must be annotated.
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
    fault "[llength $unannotated] driven nets have no parasitics, such as [lrange $unannotated 0 4]"
}
puts "parasitics: [llength $unannotated] driven nets unannotated, $unloaded drivers without load"

# constraints, read as they stand
set sdc [require_file $::env(SDC_FILE)]
read_view "read_sdc $sdc" [list read_sdc $sdc]
sta::set_analysis_type_cmd on_chip_variation

# An input without an input delay passes only where the timer finds a bounded path from it, which
# for an unclocked input takes an exception, as on the asynchronous resets.
# Warning 1010 says that the asynchronous clocks share no period, which their crossings' exceptions answer.
sta::redirect_string_begin
check_setup -verbose
set said [sta::redirect_string_end]
puts -nonewline $said
set listing ""
set bounded_inputs 0
foreach line [split $said \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ input ports? missing set_input_delay} $line]} {
        set listing inputs
        continue
    }
    if {$listing eq "inputs" && [regexp {^\s+(\S+)$} $line -> name]} {
        set bounded 0
        foreach path_end [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 10] {
            set slack [get_property $path_end slack]
            if {$slack ne "" && abs($slack) < 1e20} {
                set bounded 1
            }
        }
        if {$bounded} {
            incr bounded_inputs
            puts "input $name: no input delay, its paths bounded by an exception"
        } else {
            fault "input $name has neither an input delay nor a bounded path"
        }
        continue
    }
    set listing ""
    if {[string trim $line] ne "" && ![string match "Warning 1010:*" $line]} {
        fault "check_setup: $line"
    }
}
read_view "report_checks" {report_checks -path_delay min_max -group_path_count 1 -digits 1} {1010}

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set summary [format "%d instances, %d tile copies, parasitics on every driven net, check_setup clean but for %d bounded inputs, setup %.1f ps and hold %.1f ps at %s" \
                 [llength $instances] [llength $tiles] $bounded_inputs $setup_slack $hold_slack $corner]
finish
