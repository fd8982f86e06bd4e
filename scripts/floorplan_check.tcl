set check_name floorplan
source [file join [file dirname [info script]] netlist.tcl]

set design [require_env DESIGN_NAME]
read_kit
set block [read_design [require_env DESIGN_FILE]]
class_masters $block
set die [$block getDieArea]
set faults {}

proc fault {message} {
    global faults
    lappend faults $message
}

proc env_list {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : {}}]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc bus_index {name} {
    if {![regexp {\[([0-9]+)\]$} $name -> index]} {
        return ""
    }
    return $index
}

# macros of a master, south to north
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list $inst [[$inst getBBox] yMin]]
        }
    }
    return [lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }]
}

# flow settings
set layer_limit [require_env ROUTING_LAYER_LIMIT]
set max_layer [require_env MAX_ROUTING_LAYER]
set tech [ord::get_db_tech]
if {[$tech findLayer $max_layer] eq "NULL"} {
    check_fail "no layer $max_layer"
}
if {$max_layer ne $layer_limit} {
    fault "MAX_ROUTING_LAYER is $max_layer, not $layer_limit"
}
if {[$tech findLayer $layer_limit] eq "NULL"} {
    check_fail "no layer $layer_limit"
}
set top_level [[$tech findLayer $layer_limit] getRoutingLevel]

# pin sides
set west_patterns [env_list WEST_PINS]
set upper_patterns [env_list UPPER_EAST_PINS]
set middle_patterns [env_list MIDDLE_EAST_PINS]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set scan_wired [dict create]
foreach bterm [$block getBTerms] {
    if {![matches [$bterm getName] {scan_in* scan_out*}] || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set ends [leaf_loads [$bterm getNet]]
    } else {
        set ends [list [root_driver [$bterm getNet]]]
    }
    foreach end $ends {
        lassign $end kind pin
        if {$kind eq "iterm" && [inst_class [$pin getInst]] eq "macro"} {
            dict set scan_wired [$bterm getName] 1
        }
    }
}
set sides [dict create]
set upper_low ""
set lower_high ""
set middle {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fault "pin $name is not placed"
        continue
    }
    set box [$bterm getBBox]
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fault "pin $name is on [$layer getName], above $layer_limit"
            }
        }
    }
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } else {
        set side "off the west and east edges"
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[matches $name $west_patterns] || [dict exists $scan_wired $name]} {
        set want west
    } elseif {[matches $name $upper_patterns]} {
        set want "upper east"
        set side [expr {$side eq "east" && $y > $middle_y ? "upper east" : "$side at [format %.1f [microns $y]] um"}]
        if {$side eq $want} {
            set upper_low [expr {$upper_low eq "" ? $y : min($upper_low, $y)}]
        }
    } elseif {[matches $name $middle_patterns]} {
        set want east
        lappend middle [list $name $y]
        dict incr sides "middle east"
    } elseif {[llength $upper_patterns]} {
        set want "lower east"
        set side [expr {$side eq "east" && $y < $middle_y ? "lower east" : "$side at [format %.1f [microns $y]] um"}]
        if {$side eq $want} {
            set lower_high [expr {$lower_high eq "" ? $y : max($lower_high, $y)}]
        }
    } else {
        set want east
    }
    if {![matches $name $middle_patterns]} {
        dict incr sides $want
    }
    if {$side ne $want} {
        fault "pin $name lies $side, not $want"
    }
}
foreach entry $middle {
    lassign $entry name y
    if {($upper_low ne "" && $y >= $upper_low) || ($lower_high ne "" && $y <= $lower_high)} {
        fault "pin $name does not lie between the upper and lower east groups"
    }
}
set side_counts {}
dict for {side count} $sides {
    lappend side_counts "$count $side"
}
report "pins: [join $side_counts {, }], on $layer_limit or below"

# keep-outs: every gap in a column of macros is a hard placement blockage
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        incr soft
        continue
    }
    lappend hard [box_list [$blockage getBBox]]
}

set gaps 0
foreach master_name [env_list KEEPOUT_COLUMNS] {
    set column [macros_of $master_name]
    if {[llength $column] < 2} {
        fault "fewer than two $master_name macros to keep apart"
        continue
    }
    set widest 0
    for {set index 1} {$index < [llength $column]} {incr index} {
        set lower [[lindex $column [expr {$index - 1}]] getBBox]
        set upper [[lindex $column $index] getBBox]
        set x1 [expr {max([$lower xMin], [$upper xMin])}]
        set x2 [expr {min([$lower xMax], [$upper xMax])}]
        set y1 [$lower yMax]
        set y2 [$upper yMin]
        set widest [expr {max($widest, $y2 - $y1)}]
        if {$y2 <= $y1 || $x2 <= $x1} {
            fault "$master_name macros [[lindex $column [expr {$index - 1}]] getName] and [[lindex $column $index] getName] do not stand in a column"
            continue
        }
        incr gaps
        set open [expr {double($x2 - $x1) * ($y2 - $y1) - [covered_area [list $x1 $y1 $x2 $y2] $hard]}]
        if {$open > 0} {
            fault [format "%.2f um2 of the gap above %s has no hard blockage" [expr {$open / pow([$tech getDbUnitsPerMicron], 2)}] [[lindex $column [expr {$index - 1}]] getName]]
        }
    }
    if {$master_name eq [env_list CHANNEL_MASTER] && [microns $widest] > [require_env CHANNEL_LIMIT]} {
        fault [format "the widest channel between %s macros is %.2f um, over %s um" $master_name [microns $widest] $::env(CHANNEL_LIMIT)]
    }
    report [format "keep-outs: %d %s macros, widest gap %.2f um" [llength $column] $master_name [microns $widest]]
}
report "keep-outs: $gaps gaps checked, [llength $hard] hard and $soft soft or partial blockages"

# macro orientation, and pins that face west
foreach {master_name orients} [env_list MACRO_ORIENTS] {
    set column [macros_of $master_name]
    if {![llength $column]} {
        fault "no $master_name macro"
    }
    foreach inst $column {
        if {[$inst getOrient] ni $orients} {
            fault "[$inst getName] is turned [$inst getOrient], not [join $orients { or }]"
        }
    }
    report "macros: [llength $column] $master_name in [lsort -unique [lmap inst $column { $inst getOrient }]]"
}
foreach master_name [env_list WEST_PIN_MACROS] {
    set far 0
    foreach inst [macros_of $master_name] {
        set west [[$inst getBBox] xMin]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
            set far [expr {max($far, [[$iterm getBBox] xMin] - $west)}]
        }
    }
    if {[microns $far] > 1.0} {
        fault [format "%s pins lie up to %.2f um from the macro's west edge" $master_name [microns $far]]
    }
    report [format "macros: %s signal pins within %.2f um of the west edge" $master_name [microns $far]]
}

# scan chains, from each scan_in port to the scan_out port of the same index
set limit [require_env SCAN_CHAIN_LIMIT]
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[inst_class $inst] eq "register" && [$inst findITerm SI] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}

# the next link of a chain: an SI pin, a macro's scan pin or a scan_out port
proc scan_links {net} {
    set links {}
    foreach load [leaf_loads $net] {
        lassign $load kind object
        if {$kind eq "port"} {
            if {[string match scan_out* [$object getName]]} {
                lappend links $load
            }
        } elseif {[[$object getMTerm] getName] eq "SI" ||
                  ([inst_class [$object getInst]] eq "macro" && [string match scan_in* [[$object getMTerm] getName]])} {
            lappend links $load
        }
    }
    return $links
}

set chains 0
set longest 0
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] { if {[string match scan_in* [$bterm getName]]} { $bterm getName } else continue }]]
set outputs [lmap bterm [$block getBTerms] { if {[string match scan_out* [$bterm getName]]} { $bterm getName } else continue }]
if {[llength $inputs] != [llength $outputs]} {
    fault "[llength $inputs] scan_in and [llength $outputs] scan_out ports"
}
set expected [require_env SCAN_CHAINS]
if {[llength $inputs] != $expected} {
    fault "[llength $inputs] scan chain ports, not the $expected of the design's parameters"
}
set through_macros 0
foreach name $inputs {
    set index [bus_index $name]
    set net [[$block findBTerm $name] getNet]
    set length 0
    set end ""
    while {1} {
        if {$net eq "NULL"} {
            fault "chain $name breaks after $length flops"
            break
        }
        set links [scan_links $net]
        if {[llength $links] != 1} {
            fault "chain $name has [llength $links] next links after $length flops"
            break
        }
        lassign [lindex $links 0] kind object
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        set inst [$object getInst]
        if {[inst_class $inst] eq "macro"} {
            set pin_index [bus_index [[$object getMTerm] getName]]
            set out [$inst findITerm scan_out\[$pin_index\]]
            set next [expr {$out eq "NULL" || [$out getNet] eq "NULL" ? {} : [scan_links [$out getNet]]}]
            if {[llength $next] != 1 || [lindex $next 0 0] ne "port"} {
                fault "chain $name does not leave [$inst getName] at its scan_out\[$pin_index\] for a port"
                break
            }
            set end [[lindex $next 0 1] getName]
            incr through_macros
            break
        }
        set flop [$inst getName]
        if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop]} {
            fault "chain $name reaches $flop twice or through a flop without scan"
            break
        }
        dict set scan_flops $flop 1
        incr length
        set net [[lindex [output_pins $inst] 0] getNet]
    }
    if {$end eq ""} continue
    if {[bus_index $end] ne $index} {
        fault "chain $name ends at $end"
    }
    if {$length > $limit} {
        fault "chain $name holds $length flops, over $limit"
    }
    set longest [expr {max($longest, $length)}]
    incr chains
}
set unchained [llength [lmap {flop seen} $scan_flops { if {$seen} continue; set flop }]]
if {$unchained} {
    fault "$unchained scan flops are on no chain"
}
report "scan: $chains chains traced ($through_macros through macros), [dict size $scan_flops] scan flops, longest chain $longest flops, limit $limit"

foreach line $faults {
    report "  $line"
}
if {[llength $faults]} {
    report "FAIL floorplan $design: [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}] above"
    exit 1
}
report "PASS floorplan $design: pins, keep-outs, macros, scan chains and routing layers as planned"
