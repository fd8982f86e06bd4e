source [file join [file dirname [info script]] ../common/scan.tcl]
source [file join [file dirname [info script]] ../common/checks.tcl]

set block [ord::get_db_block]

# The scan enable tree comes first, so that the port buffer drives its head alone.
set tree [buffer_tree scan_en $::env(SCAN_ENABLE_BUFFER) $::env(SCAN_ENABLE_FANOUT) scan_en_tree]
puts "scan enable: $tree buffers"

# port buffers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
buffer_ports {*}$::env(BUFFER_PORTS_ARGS)
set buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend buffers $inst
    }
}

# The row piece at a height that lies furthest west or furthest east.
proc edge_row {y side} {
    set found ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        if {$found eq "" ||
            ($side eq "west" && [$box xMin] < [[$found getBBox] xMin]) ||
            ($side eq "east" && [$box xMax] > [[$found getBBox] xMax])} {
            set found $row
        }
    }
    return $found
}

# Each buffer goes in line with its pin: band and tile scan ports in the west column, the
# rest at the east end of the strip, where the pins come in over the SRAMs.
set die [$block getDieArea]
set placed 0
foreach inst $buffers {
    set pin ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        foreach bterm [$net getBTerms] {
            set pin [lindex [$bterm getBPins] 0]
        }
    }
    if {$pin eq ""} continue
    set box [$pin getBBox]
    set side [expr {[$box xCenter] < [$die xCenter] ? "west" : "east"}]
    set row [edge_row [$box yCenter] $side]
    if {$row eq ""} continue
    set row_box [$row getBBox]
    set width [[$inst getMaster] getWidth]
    if {$side eq "west"} {
        set x [expr {([$row_box xMin] + [$row_box xMax] - $width) / 2}]
    } else {
        set x [expr {[$row_box xMax] - $width}]
    }
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus PLACED
    incr placed
}
puts "port buffers: [llength $buffers], $placed placed beside their pins"

global_connect

# The resets are asynchronous, bounded by set_max_delay alone and without an input delay.
check_flow_setup $::env(LEVEL_SDC) {VDD VSS} {rst_n reg_rst_n}
