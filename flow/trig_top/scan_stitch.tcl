source [file join [file dirname [info script]] ../common/scan.tcl]
source [file join [file dirname [info script]] ../common/pins.tcl]

# The pins are fixed, so the stock step placed nothing: a quick placement gives the chain order.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# The clock port behind a pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# The registers whose outputs reach a pin through logic alone.
proc source_registers {iterm} {
    set found {}
    set waiting [list $iterm]
    set seen {}
    while {[llength $waiting] && [dict size $seen] < 500} {
        set waiting [lassign $waiting pin]
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            lappend found $inst
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend waiting $input
            }
        }
    }
    return $found
}

# A synchronizer's first stage takes its data from a register of the other clock. Every
# flop that does so is kept off the end of a chain.
proc first_stage {inst} {
    set clock [clock_port [$inst findITerm CLK]]
    foreach source [source_registers [$inst findITerm D]] {
        foreach pin {CLK clk} {
            set source_clock [$source findITerm $pin]
            if {$source_clock ne "NULL" && [clock_port $source_clock] ne $clock} {
                return 1
            }
        }
    }
    return 0
}

# the top's own chain ports: those not wired to a tile, the last one for reg_clk
set own {}
foreach name [port_names {scan_in[*]}] {
    set tile_chain 0
    foreach iterm [[port_net $name] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "trig_tile"} {
            set tile_chain 1
        }
    }
    if {!$tile_chain && [regexp {\[([0-9]+)\]} $name -> bit]} {
        lappend own $bit
    }
}
set core_bits [lrange $own 0 end-1]
set port_bits [lrange $own end end]

# scan flops by clock
set by_clock [dict create clk {} reg_clk {}]
foreach flop [scan_flops] {
    set clock [clock_port [[lindex $flop 0] findITerm CLK]]
    if {![dict exists $by_clock $clock]} {
        error "scan flop [[lindex $flop 0] getName] is clocked from '$clock'"
    }
    dict lappend by_clock $clock $flop
}

# Each chain takes a slice of the strip, cut from west to east with equal counts, and runs
# its full height: north through every other flop of the slice and back south through the
# rest. It so starts and ends at the south end, beside its ports. Flops of one column are
# taken by height, since the quick placement packs many against the strip's edges.
proc chain_orders {flops chains} {
    set flops [lsort -integer -index 1 [lsort -integer -index 2 $flops]]
    set count [llength $flops]
    set orders {}
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
        set north {}
        set south {}
        foreach {first second} [lrange $flops $start [expr {$start + $length - 1}]] {
            lappend north $first
            if {$second ne ""} {
                lappend south $second
            }
        }
        incr start $length
        set order [concat [lsort -integer -index 2 $north] [lsort -integer -decreasing -index 2 $south]]

        # A chain never ends on a synchronizer's first stage, whose data is asynchronous.
        set tail [llength $order]
        while {$tail > 0 && [first_stage [lindex $order [expr {$tail - 1}] 0]]} {
            incr tail -1
        }
        if {$tail > 0} {
            set order [concat [lrange $order $tail end] [lrange $order 0 [expr {$tail - 1}]]]
        }
        lappend orders $order
    }
    return $orders
}

proc stitch_chain {bit order} {
    set previous [port_net scan_in\[$bit\]]
    foreach flop $order {
        set inst [lindex $flop 0]
        set scan_in [$inst findITerm SI]
        if {[$scan_in getNet] ne "NULL"} {
            $scan_in disconnect
        }
        $scan_in connect $previous
        set previous [output_net [$inst findITerm QN] [$inst getName]_scan_out]
    }
    connect_scan_out scan_out\[$bit\] $previous
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"
foreach {clock bits} [list clk $core_bits reg_clk $port_bits] {
    set flops [dict get $by_clock $clock]
    if {[llength $flops] > [llength $bits] * $::env(SCAN_CHAIN_LIMIT)} {
        error "[llength $flops] $clock scan flops do not fit [llength $bits] chains of $::env(SCAN_CHAIN_LIMIT)"
    }
    foreach bit $bits order [chain_orders $flops [llength $bits]] {
        stitch_chain $bit $order
        puts $report "$bit $clock [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]"
    }
    puts "scan stitch: [llength $flops] $clock flops in [llength $bits] chains"
}
close $report
