# port names of a query, buses in bit order
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary -unique $names]
}

proc drop_names {names dropped} {
    set kept {}
    foreach name $names {
        if {[lsearch -exact $dropped $name] < 0} {
            lappend kept $name
        }
    }
    return $kept
}

# one pin on an edge, at a distance along it in microns
proc place_edge_pin {edge layer name along} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x_low [expr {double([$die xMin]) / $dbu}]
    set y_low [expr {double([$die yMin]) / $dbu}]
    set x_high [expr {double([$die xMax]) / $dbu}]
    set y_high [expr {double([$die yMax]) / $dbu}]
    switch $edge {
        west { set location [list $x_low [expr {$y_low + $along}]] }
        east { set location [list $x_high [expr {$y_low + $along}]] }
        south { set location [list [expr {$x_low + $along}] $y_low] }
        north { set location [list [expr {$x_low + $along}] $y_high] }
        default { error "no edge $edge" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# pins spread evenly between two distances along an edge, in the order given
proc place_edge_pins {edge layer names low high} {
    set count [llength $names]
    set step [expr {($high - $low) / max($count, 1)}]
    set index 0
    foreach name $names {
        place_edge_pin $edge $layer $name [expr {$low + ($index + 0.5) * $step}]
        incr index
    }
}
