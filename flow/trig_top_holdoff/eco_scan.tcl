source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco.sdc
source [file join [file dirname [info script]] eco.tcl]
read_eco_snapshot $::env(ECO_SNAPSHOT)
set block [ord::get_db_block]
set limit $::env(SCAN_CHAIN_LIMIT)

# The enable of a new cell comes from where a start cell like it takes its own: the channel's
# OFFSET register and its clock gate for the HOLDOFF register and gate, the channel's trig_valid
# register for the rest. Their enables then arrive as late as those, which hold in shift needs.
proc enable_model {inst} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set channel [eco_channel $name]
    if {[string match *holdoff_q* $name]} {
        return [$block findInst "u_config.g_channel\\\[$channel\\\].offset_q\\\[0\\\]\$_DFF_P_"]
    }
    if {[string match *u_gate_holdoff* $name]} {
        return [$block findInst "u_config.g_channel\\\[$channel\\\].u_gate_offset.u_icg"]
    }
    return [$block findInst "u_refine$channel.trig_valid_n\$_DFF_P_"]
}

# new scan flops and the scan enables of the new cells, by channel
set flops [dict create]
set enables [dict create]
foreach inst [eco_added_insts] {
    set channel [eco_channel [$inst getName]]
    if {[$inst findITerm SI] ne "NULL"} {
        dict lappend flops $channel $inst
    }
    set enable [$inst findITerm SE]
    if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
        dict lappend enables [enable_model $inst] $enable
    }
}

# the load that continues a chain from a net: a scan input, behind buffers and delay cells
# that the hold repair may have put in
proc chain_next {net} {
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[output_iterm $inst] getNet]
                if {$output ne "NULL"} {
                    lappend waiting $output
                }
            }
        }
    }
    return NULL
}

proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# the top's own chains, from their scan inputs
set chains {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set members {}
    set next [chain_next [$bterm getNet]]
    while {$next ne "NULL"} {
        set inst [$next getInst]
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} break
        set next [chain_next $net]
    }
    if {[llength $members]} {
        lappend chains [list [$bterm getName] [clock_source [lindex $members 0]] $members]
    }
}
puts "eco scan: [llength $chains] chains of the top's own registers"

# each channel's flops go into the clk chain whose member is nearest, where the chain has room
set report [open $::env(ECO_REPORT) w]
puts $report "channel chain before after after_flop"
dict for {channel group} $flops {
    set sum_x 0
    set sum_y 0
    foreach inst $group {
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set middle [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]

    set best ""
    set index 0
    foreach chain $chains {
        lassign $chain port clock members
        if {$clock eq "clk" && [llength $members] + [llength $group] <= $limit} {
            foreach member $members {
                set gap [distance [center $member] $middle]
                if {$best eq "" || $gap < $best} {
                    set best $gap
                    set chosen $index
                    set after $member
                }
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "eco scan: no clk chain has room for [llength $group] flops of channel $channel"
    }

    # nearest neighbour order from the flop that they follow
    set order {}
    set here [center $after]
    set left $group
    while {[llength $left]} {
        set nearest 0
        set gap ""
        for {set i 0} {$i < [llength $left]} {incr i} {
            set d [distance [center [lindex $left $i]] $here]
            if {$gap eq "" || $d < $gap} {
                set gap $d
                set nearest $i
            }
        }
        set inst [lindex $left $nearest]
        lappend order $inst
        set here [center $inst]
        set left [lreplace $left $nearest $nearest]
    }

    # The chain's next load moves to the last new flop. Where the next scan input hangs behind
    # buffers that serve it alone, the first of them moves and keeps its delay; where a buffer on
    # the way also drives logic, the scan input itself moves, so that the logic keeps its driver.
    set from [[$after findITerm QN] getNet]
    set next [chain_next $from]
    set tail_bterms {}
    set tail_iterm NULL
    if {$next eq "NULL"} {
        set tail_bterms [$from getBTerms]
    } elseif {[$next getNet] eq $from} {
        set tail_iterm $next
    } else {
        set tail_iterm $next
        set net [$next getNet]
        while {$net ne $from} {
            if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
                set tail_iterm $next
                break
            }
            set driver [$net getFirstOutput]
            set tail_iterm [input_iterm [$driver getInst]]
            set net [$tail_iterm getNet]
        }
    }
    if {$tail_iterm eq "NULL" && ![llength $tail_bterms]} {
        error "eco scan: no way on from [$after getName]"
    }
    if {$tail_iterm ne "NULL"} {
        $tail_iterm disconnect
    }
    foreach bterm $tail_bterms {
        $bterm disconnect
    }
    set previous $from
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_out]
            [$inst findITerm QN] connect $previous
        }
    }
    if {$tail_iterm ne "NULL"} {
        $tail_iterm connect $previous
    }
    foreach bterm $tail_bterms {
        $bterm connect $previous
    }

    lassign [lindex $chains $chosen] port clock members
    set length [llength $members]
    set members [concat $members $order]
    lset chains $chosen [list $port $clock $members]
    puts $report "$channel $port $length [llength $members] [$after getName]"
    puts "eco scan: channel $channel, [llength $order] flops into $port after [$after getName], $length to [llength $members] flops"
}
close $report

# scan enables, by buffers of their own on the enable net of the start cell they follow
set buffer_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
set made 0
dict for {model pins} $enables {
    if {$model eq "NULL"} {
        error "eco scan: no start cell to take the enable from"
    }
    set parent [[$model findITerm SE] getNet]
    set keep [$parent isDoNotTouch]
    $parent setDoNotTouch 0
    set channel [eco_channel [[[lindex $pins 0] getInst] getName]]
    for {set start 0} {$start < [llength $pins]} {incr start $::env(SCAN_ENABLE_FANOUT)} {
        set group [lrange $pins $start [expr {$start + $::env(SCAN_ENABLE_FANOUT) - 1}]]
        set name eco_scan_en_${channel}_$made
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_out]
        [input_iterm $buffer] connect $parent
        [output_iterm $buffer] connect $net
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            $pin connect $net
            lassign [center [$pin getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr made
    }
    $parent setDoNotTouch $keep
}
puts "eco scan: $made scan enable buffers"

place_eco_cells
global_connect
write_db $::env(ECO_OUTPUT)
