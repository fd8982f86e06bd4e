# plain flop to its scan twin, empty where it has none
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc port_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Each flop is replaced by a new instance of its twin under the same name, because odb swaps
# masters only between cells with the same pins. Flops named in skip stay as they are.
proc swap_scan_flops {enable_port {skip {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        if {[lsearch -glob $skip $name] >= 0} continue
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "no scan flop $twin for $name"
        }
        set scan [odb::dbInst_create $block $master ${name}_scan]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    return $swapped
}

# registers that no scan twin replaced; clock gates have no D pin and are left out
proc plain_flops {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [$master findMTerm D] ne "NULL" && [$master findMTerm SI] eq "NULL"} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        set box [$inst getBBox]
        lappend flops [list $inst [$box xCenter] [$box yCenter]]
    }
    return $flops
}

# The flops are cut into as many bands as there are chains, counted from the south, with
# equal counts. A chain runs east through the lower half of its band and back west through
# the upper half, so that it starts and ends at the west edge where its ports are.
proc stitch_scan_chains {in_bus out_bus limit report_file} {
    set block [ord::get_db_block]
    set chains [llength [get_ports $in_bus\[*\]]]
    if {$chains != [llength [get_ports $out_bus\[*\]]]} {
        error "$in_bus and $out_bus differ in width"
    }
    set flops [lsort -integer -index 2 [scan_flops]]
    set count [llength $flops]
    if {$count > $chains * $limit} {
        error "$count scan flops do not fit $chains chains of $limit"
    }

    set report [open $report_file w]
    puts $report "chain flops first last"
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
        set band [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
        set half [expr {$length / 2}]
        set order [concat \
            [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

        set previous [port_net $in_bus\[$chain\]]
        foreach flop $order {
            set inst [lindex $flop 0]
            set scan_in [$inst findITerm SI]
            if {[$scan_in getNet] ne "NULL"} {
                $scan_in disconnect
            }
            $scan_in connect $previous
            set previous [output_net [$inst findITerm QN] [$inst getName]_scan_out]
        }
        connect_scan_out $out_bus\[$chain\] $previous
        if {$length > 0} {
            puts $report "$chain $length [[lindex $order 0 0] getName] [[lindex $order end 0] getName]"
        } else {
            puts $report "$chain 0 - -"
        }
    }
    close $report
    return $chains
}

# The port leaves its tie cell for the last flop of its chain.
proc connect_scan_out {port_name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

proc load_places {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [$box xCenter] [$box yCenter]]
    }
    return $loads
}

# groups of at most fanout loads, by columns and then by rows
proc load_groups {loads fanout} {
    set count [llength $loads]
    set columns [expr {max(1, int(ceil(sqrt(ceil(double($count) / $fanout)))))}]
    set per_column [expr {int(ceil(double($count) / $columns))}]
    set groups {}
    set sorted [lsort -integer -index 1 $loads]
    for {set first 0} {$first < $count} {incr first $per_column} {
        set column [lsort -integer -index 2 [lrange $sorted $first [expr {$first + $per_column - 1}]]]
        set size [llength $column]
        set parts [expr {int(ceil(double($size) / $fanout))}]
        set per_group [expr {int(ceil(double($size) / $parts))}]
        for {set start 0} {$start < $size} {incr start $per_group} {
            lappend groups [lrange $column $start [expr {$start + $per_group - 1}]]
        }
    }
    return $groups
}

# Buffers are put at the middle of their loads and left to the legalizer. A single buffer at
# the port heads the tree, so that the port drives one load. Buffers and nets are dont_touch,
# because timing-driven placement would otherwise take the tree apart and buffer anew.
proc buffer_tree {port_name buffer fanout prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} {
        error "no buffer $buffer"
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set pin([$mterm getIoType]) [$mterm getName]
    }
    set net [port_net $port_name]
    set loads [load_places $net]
    if {![llength $loads]} {
        return 0
    }
    set level 0
    set count 0
    set made {}
    while {1} {
        set groups [expr {[llength $loads] > $fanout ? [load_groups $loads $fanout] : [list $loads]}]
        set next {}
        foreach group $groups {
            set name ${prefix}_${level}_[llength $next]
            set inst [odb::dbInst_create $block $master $name]
            # A net named as its driver breaks Verilog readers of the written netlist.
            set branch [odb::dbNet_create $block ${name}_out]
            [$inst findITerm $pin(OUTPUT)] connect $branch
            lappend made $inst $branch
            set x 0
            set y 0
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
                incr x [lindex $load 1]
                incr y [lindex $load 2]
            }
            set size [llength $group]
            $inst setLocation [expr {$x / $size}] [expr {$y / $size}]
            $inst setPlacementStatus PLACED
            [$inst findITerm $pin(INPUT)] connect $net
            lappend next [list [$inst findITerm $pin(INPUT)] [expr {$x / $size}] [expr {$y / $size}]]
            incr count
        }
        set loads $next
        incr level
        if {[llength $groups] == 1} break
    }

    foreach object [concat $made $net] {
        $object setDoNotTouch 1
    }

    # head of the tree beside the port
    set head [[lindex $loads 0 0] getInst]
    set port_pins [[$block findBTerm $port_name] getBPins]
    if {[llength $port_pins]} {
        set box [[lindex $port_pins 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
        $head setLocation $x $y
    }
    return $count
}
