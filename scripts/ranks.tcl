# Nodes of the register graph are r:INSTANCE for a register, g:INSTANCE for a clock gate,
# p:PORT for a port and m:INSTANCE/PIN for a macro pin. The sources of a net are the nodes
# behind it through combinational cells.
proc net_sources {net} {
    global sources_of
    set id [$net getId]
    if {[info exists sources_of($id)]} {
        if {$sources_of($id) eq "pending"} {
            check_fail "combinational loop through net [$net getName]"
        }
        return $sources_of($id)
    }
    set sources_of($id) pending
    set found {}
    set driver [net_driver $net]
    if {[llength $driver]} {
        lassign $driver kind object
        if {$kind eq "port"} {
            set found [list p:[$object getName]]
        } else {
            set inst [$object getInst]
            switch [inst_class $inst] {
                register { set found [list r:[$inst getName]] }
                macro { set found [list m:[iterm_name $object]] }
                gate { set found [list g:[$inst getName]] }
                tie { set found {} }
                default {
                    foreach input [input_pins $inst] {
                        if {[$input getNet] ne "NULL"} {
                            lappend found {*}[net_sources [$input getNet]]
                        }
                    }
                    set found [lsort -unique $found]
                }
            }
        }
    }
    set sources_of($id) $found
    return $found
}

# Predecessors of every register (through its data pins) and of every output port. A register
# whose clock comes through a gate holds its value while the gate is shut, so it counts as
# feedback like a register that reads itself.
proc register_graph {block} {
    global predecessors gated macro_master
    array unset predecessors
    array unset gated
    array unset macro_master
    interp recursionlimit {} 20000
    foreach inst [$block getInsts] {
        switch [inst_class $inst] {
            register {
                set node r:[$inst getName]
                set found {}
                foreach input [input_pins $inst] {
                    set role [pin_role $input]
                    if {$role eq "data" && [$input getNet] ne "NULL"} {
                        lappend found {*}[net_sources [$input getNet]]
                    } elseif {$role eq "clock"} {
                        set root [clock_root $input]
                        if {[lindex $root 0] eq "iterm"} {
                            set gated($node) 1
                        }
                    }
                }
                set predecessors($node) [lsort -unique $found]
            }
            macro {
                set macro_master([$inst getName]) [[$inst getMaster] getName]
                foreach input [input_pins $inst] {
                    if {[$input getNet] ne "NULL"} {
                        set predecessors(m:[iterm_name $input]) [net_sources [$input getNet]]
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        set predecessors(p:[$bterm getName]) [net_sources [$bterm getNet]]
    }
}

# Registers in a loop of registers, by Tarjan's algorithm without recursion, plus the gated ones.
proc feedback_registers {} {
    global predecessors gated
    set index 0
    array set order {}
    array set low {}
    array set on_stack {}
    set stack {}
    set feedback [dict create]
    foreach root [array names predecessors r:*] {
        if {[info exists order($root)]} continue
        set work [list [list $root 0]]
        while {[llength $work]} {
            lassign [lindex $work end] node position
            if {$position == 0} {
                set order($node) $index
                set low($node) $index
                incr index
                lappend stack $node
                set on_stack($node) 1
            }
            set next ""
            set edges [expr {[info exists predecessors($node)] ? $predecessors($node) : {}}]
            while {$position < [llength $edges]} {
                set other [lindex $edges $position]
                incr position
                if {![string match r:* $other]} continue
                if {![info exists order($other)]} {
                    set next $other
                    break
                } elseif {[info exists on_stack($other)]} {
                    set low($node) [expr {min($low($node), $order($other))}]
                }
                if {$other eq $node} {
                    dict set feedback $node 1
                }
            }
            lset work end 1 $position
            if {$next ne ""} {
                lappend work [list $next 0]
                continue
            }
            set work [lrange $work 0 end-1]
            if {[llength $work]} {
                set parent [lindex $work end 0]
                set low($parent) [expr {min($low($parent), $low($node))}]
            }
            if {$low($node) == $order($node)} {
                set members {}
                while {1} {
                    set member [lindex $stack end]
                    set stack [lrange $stack 0 end-1]
                    unset on_stack($member)
                    lappend members $member
                    if {$member eq $node} break
                }
                if {[llength $members] > 1} {
                    foreach member $members {
                        dict set feedback $member 1
                    }
                }
            }
        }
    }
    foreach node [array names gated] {
        dict set feedback $node 1
    }
    return $feedback
}

# Inputs and outputs of the graph: ports, and the pins of macros.
proc boundary_nodes {block} {
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        switch [$bterm getIoType] {
            INPUT { lappend inputs p:[$bterm getName] }
            OUTPUT { lappend outputs p:[$bterm getName] }
        }
    }
    foreach inst [$block getInsts] {
        if {[inst_class $inst] ne "macro"} continue
        foreach iterm [output_pins $inst] {
            lappend inputs m:[iterm_name $iterm]
        }
        foreach iterm [input_pins $inst] {
            lappend outputs m:[iterm_name $iterm]
        }
    }
    return [list $inputs $outputs]
}

# Nodes that match port patterns (p:) or MASTER/PIN patterns of macro pins (m:).
proc match_nodes {patterns candidates} {
    global macro_master
    set found {}
    foreach node $candidates {
        foreach pattern $patterns {
            if {[string match p:* $node]} {
                if {[string first / $pattern] < 0 && [string match $pattern [string range $node 2 end]]} {
                    lappend found $node
                    break
                }
            } elseif {[string match m:* $node]} {
                set slash [string first / $node]
                set inst [string range $node 2 [expr {$slash - 1}]]
                set pin [string range $node [expr {$slash + 1}] end]
                if {[string match $pattern $macro_master($inst)/$pin]} {
                    lappend found $node
                    break
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Register distance from the start nodes to every node that lies between them and the end
# nodes, with feedback registers left out. Returns a dict of node -> {shortest longest}.
proc coarse_distances {starts ends feedback} {
    global predecessors
    set start_set [dict create]
    foreach node $starts {
        dict set start_set $node 1
    }

    # forward edges among the kept nodes
    array set successors {}
    array set kept_predecessors {}
    foreach node [array names predecessors] {
        if {[dict exists $feedback $node] || [dict exists $start_set $node]} continue
        set kept {}
        foreach other $predecessors($node) {
            if {[dict exists $feedback $other]} continue
            lappend kept $other
            lappend successors($other) $node
        }
        set kept_predecessors($node) $kept
    }

    # reachable from the starts, and reaching the ends
    set reached [dict create]
    set pending $starts
    while {[llength $pending]} {
        set node [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $reached $node]} continue
        dict set reached $node 1
        if {[info exists successors($node)]} {
            lappend pending {*}$successors($node)
        }
    }
    set between [dict create]
    set pending [lmap node $ends { if {[dict exists $reached $node]} { set node } else continue }]
    while {[llength $pending]} {
        set node [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $between $node]} continue
        dict set between $node 1
        if {[info exists kept_predecessors($node)]} {
            foreach other $kept_predecessors($node) {
                if {[dict exists $reached $other]} {
                    lappend pending $other
                }
            }
        }
    }

    # longest and shortest register counts in topological order
    array set waiting {}
    dict for {node _} $between {
        set waiting($node) 0
        if {[info exists kept_predecessors($node)] && ![dict exists $start_set $node]} {
            foreach other $kept_predecessors($node) {
                if {[dict exists $between $other]} {
                    incr waiting($node)
                }
            }
        }
    }
    set ready {}
    dict for {node _} $between {
        if {$waiting($node) == 0} {
            lappend ready $node
        }
    }
    set distances [dict create]
    while {[llength $ready]} {
        set node [lindex $ready end]
        set ready [lrange $ready 0 end-1]
        if {[dict exists $start_set $node]} {
            dict set distances $node {0 0}
        } else {
            set step [string match r:* $node]
            set shortest ""
            set longest ""
            foreach other $kept_predecessors($node) {
                if {![dict exists $distances $other]} continue
                lassign [dict get $distances $other] low high
                set low [expr {$low + $step}]
                set high [expr {$high + $step}]
                set shortest [expr {$shortest eq "" ? $low : min($shortest, $low)}]
                set longest [expr {$longest eq "" ? $high : max($longest, $high)}]
            }
            dict set distances $node [list $shortest $longest]
        }
        if {[info exists successors($node)]} {
            foreach other $successors($node) {
                if {![dict exists $between $other] || [dict exists $start_set $other]} continue
                incr waiting($other) -1
                if {$waiting($other) == 0} {
                    lappend ready $other
                }
            }
        }
    }
    if {[dict size $distances] != [dict size $between]} {
        check_fail "the coarse path still holds a loop of registers"
    }
    return $distances
}

# The coarse path from LATENCY_FROM to LATENCY_TO: its start and end nodes and their distances.
proc coarse_path {block} {
    register_graph $block
    set feedback [feedback_registers]
    lassign [boundary_nodes $block] inputs outputs
    set starts [match_nodes [require_env LATENCY_FROM] $inputs]
    set ends [match_nodes [require_env LATENCY_TO] $outputs]
    if {![llength $starts] || ![llength $ends]} {
        check_fail "LATENCY_FROM or LATENCY_TO matches nothing"
    }
    return [list $starts $ends $feedback [coarse_distances $starts $ends $feedback] $inputs]
}
