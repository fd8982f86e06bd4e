source [file join [file dirname [info script]] ../common/pins.tcl]
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# west edge: every port wired straight to a pin on a tile's west edge, in line with that pin
set west {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "trig_tile"} continue
        set box [$iterm getBBox]
        if {[$box xMin] != [[$inst getBBox] xMin]} continue
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        place_pin -pin_name [$bterm getName] -layer $layer \
            -location [list [microns [$die xMin]] [microns [$box yCenter]]] -force_to_die_boundary
        lappend west [$bterm getName]
        break
    }
}

# Free tracks of a layer on the east edge, clear of the supply straps that reach the edge.
proc east_slots {layer_name low high} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set die [$block getDieArea]
    set keep [expr {[$layer getSpacing] + [$layer getWidth]}]
    set blocked {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne $layer || [$wire xMax] < [$die xMax]} continue
                lappend blocked [list [expr {[$wire yMin] - $keep}] [expr {[$wire yMax] + $keep}]]
            }
        }
    }
    set slots {}
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y < $low || $y > $high} continue
        set free 1
        foreach span $blocked {
            if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend slots $y
        }
    }
    return $slots
}

# pins in the order given, spread evenly over the free tracks
proc place_east_pins {layer names low high} {
    set slots [east_slots $layer $low $high]
    set count [llength $names]
    if {$count > [llength $slots]} {
        error "$count pins need more than the [llength $slots] free $layer tracks"
    }
    set x [microns [[[ord::get_db_block] getDieArea] xMax]]
    set index 0
    foreach name $names {
        set slot [expr {$count > 1 ? int(round($index * ([llength $slots] - 1.0) / ($count - 1))) : [llength $slots] / 2}]
        place_pin -pin_name $name -layer $layer -location [list $x [microns [lindex $slots $slot]]] -force_to_die_boundary
        incr index
    }
}

# The SRAM obstructions cover M1 to M4, so the east pins are on M6 and reach the strip over them.
set layer M6
set margin [expr {round(1.0 * $dbu)}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set gap [expr {round(2.0 * $dbu)}]

# reconstruction at the north end, channel 3 northmost
set channels [llength [get_ports {recon_valid[*]}]]
set width [expr {[llength [get_ports {recon_data[*]}]] / $channels}]
set recon {}
for {set channel 0} {$channel < $channels} {incr channel} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend recon "recon_data\[[expr {$channel * $width + $bit}]\]"
    }
    lappend recon "recon_valid\[$channel\]"
}
place_east_pins $layer $recon [expr {$middle + $gap}] [expr {[$die yMax] - $margin}]

# clock between the two groups
place_east_pins $layer clk [expr {$middle - $gap / 2}] [expr {$middle + $gap / 2}]

# south half, from the edge: the top's own chains, test and register port, resets, triggers
set south {}
foreach name [port_names {scan_in[*]}] {
    if {$name in $west} continue
    lappend south $name [string map {scan_in scan_out} $name]
}
lappend south scan_en reg_rst_n reg_clk
lappend south {*}[port_names {reg_wdata[*]}] {*}[port_names {reg_addr[*]}] reg_write reg_req
lappend south {*}[port_names {reg_rdata[*]}] reg_ack rst_n time_clear
set trig_width [expr {[llength [get_ports {trig_time[*]}]] / $channels}]
for {set channel 0} {$channel < $channels} {incr channel} {
    for {set bit 0} {$bit < $trig_width} {incr bit} {
        lappend south "trig_time\[[expr {$channel * $trig_width + $bit}]\]"
    }
    lappend south "trig_valid\[$channel\]"
}
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
set others [drop_names [port_names *] [concat $west $recon clk $south $supplies]]
if {[llength $others]} {
    error "ports with no place on the east edge: $others"
}
place_east_pins $layer $south [expr {[$die yMin] + $margin}] [expr {$middle - $gap}]

puts "top pins: [llength $west] west, [llength $recon] reconstruction, [llength $south] south of the clock"
