set design $::env(DESIGN_NAME)
set view_dir $::env(HANDOFF_DIR)
set faults {}

proc fault {message} {
    lappend ::faults $message
    puts "FAULT $message"
}

proc finish {} {
    set handle [open $::env(REPORT_FILE) w]
    if {[llength $::faults]} {
        puts $handle "FAIL handoff-check views: [llength $::faults] faults, first: [lindex $::faults 0]"
    } else {
        puts $handle "PASS handoff-check views: $::summary"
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

proc compare {label names reference} {
    set extra [lmap name $names { if {$name in $reference} continue; set name }]
    set absent [lmap name $reference { if {$name in $names} continue; set name }]
    if {[llength $extra] || [llength $absent]} {
        fault "$label: [llength $absent] ports missing, such as [lrange $absent 0 2], [llength $extra] unknown, such as [lrange $extra 0 2]"
    }
}

set ports [split [string trim [read [open [require_file $::env(PORTS_FILE)]]]] \n]
puts "netlist: [llength $ports] ports"

# abstract
read_lef [require_file $::env(TECH_LEF)]
read_lef [require_file $view_dir/$design.lef]
set master NULL
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findMaster $design]] ne "NULL"} {
        set master $found
    }
}
if {$master eq "NULL"} {
    fault "$design.lef has no macro $design"
    finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers [lsort -unique [lmap box [lindex [lmap mpin [$mterm getMPins] { $mpin getGeometry }] 0] { [$box getTechLayer] getName }]]
        lappend supplies "[$mterm getName] ([$mterm getSigType] on [join $layers {, }])"
    } else {
        lappend signals [$mterm getName]
    }
}
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "lef: %s, class %s, %.3f x %.3f um, %d signal pins, supplies %s" $design [$master getType] $width $height \
          [llength $signals] [join $supplies {, }]]
if {![$master isBlock]} {
    fault "$design.lef: $design is not a block"
}
if {![llength $supplies]} {
    fault "$design.lef: no supply pins"
}
compare "$design.lef against the netlist" $signals $ports

# timing models, each a library of its own corner
foreach corner $::env(CORNERS) {
    set file [require_file $view_dir/${design}_$corner.lib]
    read_liberty $file
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {![llength $cell]} {
        fault "${design}_$corner.lib has no cell $design"
        continue
    }
    set pins [lmap pin [get_lib_pins -of_objects $cell] { if {[$pin is_bus]} continue; get_name $pin }]
    puts "lib: ${design}_$corner, [llength $pins] pins"
    compare "${design}_$corner.lib against the netlist" $pins $ports
}

# The fast model must have its own delays: every output's first clock-to-output entry below the slow one.
proc output_delays {file} {
    set delays {}
    set pin ""
    set clocked 0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set clocked 0
        } elseif {[regexp {timing_type : rising_edge;} $line]} {
            set clocked 1
        } elseif {$clocked && [regexp {values\("([-0-9.]+)} $line -> value]} {
            if {![dict exists $delays $pin]} {
                dict set delays $pin $value
            }
            set clocked 0
        }
    }
    close $handle
    return $delays
}
set slow [output_delays $view_dir/${design}_[lindex $::env(CORNERS) 0].lib]
set fast [output_delays $view_dir/${design}_[lindex $::env(CORNERS) end].lib]
set slower 0
dict for {pin value} $fast {
    if {![dict exists $slow $pin] || $value >= [dict get $slow $pin]} {
        incr slower
    }
}
puts "lib: [dict size $fast] clocked outputs, $slower no faster in the fast model"
if {![dict size $fast] || $slower} {
    fault "the fast model has $slower of [dict size $fast] clocked outputs no faster than the slow one"
}

# pin orders, which together list every signal pin once
set listed {}
foreach neighbour $::env(NEIGHBOURS) {
    set file [require_file $view_dir/pins_$neighbour.txt]
    set rows [lrange [split [string trim [read [open $file]]] \n] 1 end]
    foreach row $rows {
        lappend listed [lindex $row 0]
    }
    puts "pins_$neighbour.txt: [llength $rows] pins, from [lindex $rows 0 0] to [lindex $rows end 0]"
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
    fault "the pin orders list [expr {[llength $listed] - [llength [lsort -unique $listed]]}] pins twice"
}
compare "pin orders against the abstract" $listed $signals

set summary [format "%s %.3f x %.3f um, %d signal pins alike in the netlist, abstract, both models and the pin orders" \
                 $design $width $height [llength $signals]]
finish
