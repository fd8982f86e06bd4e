source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] ../common/report.tcl]

# The nets of a register tree, from its head down through its buffers.
proc tree_nets {net_name} {
    set block [ord::get_db_block]
    set nets {}
    set waiting [list [$block findNet $net_name]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
            set output [output_iterm [$iterm getInst]]
            if {[$output getNet] ne "NULL"} {
                lappend waiting [$output getNet]
            }
        }
    }
    return $nets
}

proc arrival {iterm} {
    return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# register clock pins of a tree, by their nets
proc register_arrivals {nets} {
    set times {}
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock] &&
                ![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
                lappend times [get_property $pin arrival_max_rise]
            }
        }
    }
    return $times
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The tile's own insertion at the slow corner, the middle of its min and max clock tree paths in
# its Liberty, at the slew on its pin.
proc tile_insertion {slew} {
    set handle [open $::env(TILE_VIEWS)/trig_tile_SS.lib]
    set text [read $handle]
    close $handle
    regexp {pin\s*\(\s*"?clk"?\s*\)(.*?)\n    \}} $text -> pin_text
    set total 0.0
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $kind]
        regexp $pattern $pin_text -> template values
        set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template]
        regexp $pattern $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set value [lindex $values end]
        for {set at 1} {$at < [llength $index]} {incr at} {
            if {$slew <= [lindex $index $at]} {
                set low [lindex $index [expr {$at - 1}]]
                set high [lindex $index $at]
                set share [expr {($slew - $low) / ($high - $low)}]
                set value [expr {[lindex $values [expr {$at - 1}]] * (1 - $share) + [lindex $values $at] * $share}]
                break
            }
        }
        set total [expr {$total + $value}]
    }
    return [expr {$total / 2}]
}

# the ladder's nets of a row, from the row buffer on
proc ladder_nets {row} {
    set block [ord::get_db_block]
    set nets [list [$block findNet clk_row_${row}_out]]
    for {set step 0} {[set rung [$block findInst clk_ladder_${row}_$step]] ne "NULL"} {incr step} {
        lappend nets [[output_iterm $rung] getNet]
    }
    return $nets
}

# Moves a clock pin to the net whose driver switches closest to a time.
proc hang {iterm nets time} {
    set best ""
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq [output_iterm [$iterm getInst]]} continue
        set error [expr {abs([arrival $driver] - $time)}]
        if {$best eq "" || $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    $iterm disconnect
    $iterm connect $best
}

set block [ord::get_db_block]
set tiles [tile_clock_pins]
set rows {}
foreach pin $tiles {
    lappend rows [y_of $pin]
}
set row_count [llength $rows]
set tile_east [microns [[[[lindex $tiles 0] getInst] getBBox] xMax]]
set sram_west [microns [[[lindex [instances_of $::env(SRAM)] 0] getBBox] xMin]]
set middle [expr {($tile_east + $sram_west) / 2}]
estimate_parasitics -placement

# Each register tree's head, each clock gate and each SRAM takes a tap of its row's ladder. Gates
# and SRAMs get a tap buffer beside the ladder, which keeps the rungs lightly loaded and the register
# trees as built. A tap is chosen by the time from the rung to what it clocks: the head's registers
# and a gate's registers are to meet the tile's registers at the slow corner, and the SRAM is to
# lead them by SRAM_CLOCK_LEAD.
set sinks {}
for {set row 0} {$row < $row_count} {incr row} {
    lappend sinks [list [input_iterm [$block findInst clk_regs_$row]] $row registers clk_regs_${row}_out 0]
}
# An SRAM behind a clock gate is timed at its own clock pin, through the gate.
set clocked {}
set sram_gates [sram_clock_gates]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $sram_gates $inst] >= 0} continue
    lappend clocked [list [$inst findITerm CLK] gated [[[$inst findITerm GCLK] getNet] getName] 0]
}
foreach sram [instances_of $::env(SRAM)] {
    lappend clocked [list [sram_clock_sink $sram] pin [clock_pin $sram] $::env(SRAM_CLOCK_LEAD)]
}
foreach entry $clocked {
    lassign $entry pin kind object lead
    set row [nearest_row [y_of $pin] $rows]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect [lindex [ladder_nets $row] 0]
    set buffer [clock_buffer clk_tap_[llength $sinks] $::env(CLOCK_LADDER_BUFFER) $middle [lindex $rows $row] [list $pin]]
    lappend sinks [list [input_iterm $buffer] $row $kind $object $lead]
}

proc sink_arrival {kind object} {
    if {$kind eq "pin"} {
        return [arrival $object]
    }
    return [mean [register_arrivals [tree_nets $object]]]
}

foreach round {1 2 3} {
    estimate_parasitics -placement
    set targets {}
    for {set row 0} {$row < $row_count} {incr row} {
        set tile_pin [lindex $tiles $row]
        set inner [tile_insertion [get_property [sta::find_pin [[$tile_pin getInst] getName]/clk] slew_max_rise]]
        lappend targets [expr {[arrival $tile_pin] + $inner}]
    }
    set moves {}
    foreach sink $sinks {
        lassign $sink input row kind object lead
        set span [expr {[sink_arrival $kind $object] - [arrival [[$input getNet] getFirstOutput]]}]
        lappend moves [list $input $row [expr {[lindex $targets $row] - $lead - $span}]]
    }
    foreach move $moves {
        lassign $move input row time
        hang $input [ladder_nets $row] $time
    }
}

# A rung is about 30 ps at SS, so a row's registers can land up to 15 ps off their target. Where a
# row misses by more than CLOCK_HEAD_TRIM, its head is tried one size down, about 10 ps slower,
# with its tap chosen again, and kept only where its registers then land closer.
proc head_error {row target} {
    return [expr {[mean [register_arrivals [tree_nets clk_regs_${row}_out]]] - $target}]
}

for {set row 0} {$row < $row_count} {incr row} {
    set target [lindex $targets $row]
    set error [head_error $row $target]
    if {abs($error) <= $::env(CLOCK_HEAD_TRIM)} continue
    set head [$block findInst clk_regs_$row]
    set input [input_iterm $head]
    set master [$head getMaster]
    set tap [$input getNet]
    $head swapMaster [master_of $::env(CLOCK_HEAD_SLOW_BUFFER)]
    estimate_parasitics -placement
    set span [expr {[mean [register_arrivals [tree_nets clk_regs_${row}_out]]] - [arrival [$tap getFirstOutput]]}]
    hang $input [ladder_nets $row] [expr {$target - $span}]
    estimate_parasitics -placement
    set trimmed [head_error $row $target]
    if {abs($trimmed) < abs($error)} {
        puts [format "clock head %d: %s, %+.1f ps from the target instead of %+.1f" $row \
            $::env(CLOCK_HEAD_SLOW_BUFFER) $trimmed $error]
    } else {
        $head swapMaster $master
        $input disconnect
        $input connect $tap
        estimate_parasitics -placement
    }
}

# rungs below the last tap
set removed 0
for {set row 0} {$row < $row_count} {incr row} {
    foreach net [lreverse [lrange [ladder_nets $row] 1 end]] {
        if {[llength [$net getITerms]] > 1} break
        set rung [[$net getFirstOutput] getInst]
        odb::dbInst_destroy $rung
        odb::dbNet_destroy $net
        incr removed
    }
}
for {set row 0} {$row < $row_count} {incr row} {
    foreach net [ladder_nets $row] {
        $net setDoNotTouch 1
        [[$net getFirstOutput] getInst] setDoNotTouch 1
    }
}
foreach sink [lrange $sinks $row_count end] {
    set buffer [[lindex $sink 0] getInst]
    $buffer setDoNotTouch 1
    [[output_iterm $buffer] getNet] setDoNotTouch 1
}
estimate_parasitics -placement

set plan [open $::env(REPORTS_DIR)/clock_plan.rpt w]
puts $plan [format "%-10s %9s %9s %9s %9s %9s %13s %9s" row tile_pin target regs_min regs_mean regs_max gated sram_lead]
for {set row 0} {$row < $row_count} {incr row} {
    set times [register_arrivals [tree_nets clk_regs_${row}_out]]
    set gated {}
    set lead "-"
    foreach sink [lrange $sinks $row_count end] {
        lassign $sink input sink_row kind object
        if {$sink_row != $row} continue
        if {$kind eq "gated"} {
            lappend gated {*}[register_arrivals [tree_nets $object]]
        } else {
            set lead [format %.1f [expr {[mean $times] - [arrival $object]}]]
        }
    }
    set gated_range "-"
    if {[llength $gated]} {
        set gated_range [format "%.1f-%.1f" [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated]]
    }
    puts $plan [format "%-10s %9.1f %9.1f %9.1f %9.1f %9.1f %13s %9s" [[[lindex $tiles $row] getInst] getName] \
        [arrival [lindex $tiles $row]] [lindex $targets $row] [tcl::mathfunc::min {*}$times] [mean $times] \
        [tcl::mathfunc::max {*}$times] $gated_range $lead]
}
close $plan
puts "clock ladders: $removed unused rungs removed"

# Port budgets count from the mean register clock once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_stage cts_built

set before [llength [$block getInsts]]
lassign [sram_input_buffers] buffers_before inputs
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_stage cts
lassign [sram_input_buffers] buffers inputs
puts "clock tree repair: [expr {[llength [$block getInsts]] - $before}] cells added, SRAM inputs buffered by $buffers cells (before repair $buffers_before) on $inputs inputs"
