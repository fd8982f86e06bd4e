source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco.sdc
source [file join [file dirname [info script]] eco.tcl]
read_eco_snapshot $::env(ECO_SNAPSHOT)
set block [ord::get_db_block]

# Clock pins of the new registers on clk, by channel. A new clock gate takes its clock where its
# sibling for OFFSET does, since one more gate pin moves that leaf by far less than a picosecond.
set sinks [dict create]
set gates {}
foreach inst [eco_added_insts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] ne "NULL"} continue
    set channel [eco_channel [$inst getName]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set sibling [$block findInst "u_config.g_channel\\\[$channel\\\].u_gate_offset.u_icg"]
        set net [[$sibling findITerm CLK] getNet]
        set keep [$net isDoNotTouch]
        $net setDoNotTouch 0
        $clock connect $net
        $net setDoNotTouch $keep
        puts "eco clock: [$inst getName] on [[[$sibling findITerm CLK] getNet] getName] with [$sibling getName]"
        lappend gates $inst $channel
        continue
    }
    dict lappend sinks $channel $clock
}

# An ICGx1 alone gave the HOLDOFF registers a clock slew of 210 ps and an arrival 50 ps after
# their neighbours'. The channel's DELAY registers, eight behind their own gate, have a buffer
# after it, and the HOLDOFF registers get one of that cell.
set gate_buffers {}
foreach {gate channel} $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set model [$block findInst "u_config.g_channel\\\[$channel\\\].u_gate_delay.u_icg"]
    set model_loads [lmap iterm [[[$model findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $model_loads] != 1 || ![string match BUF* [[[lindex $model_loads 0] getMaster] getName]]} {
        error "eco clock: the DELAY gate of channel $channel drives no single buffer"
    }
    set master [[lindex $model_loads 0] getMaster]
    set buffer [odb::dbInst_create $block $master eco_clock_gate_$channel]
    set net [odb::dbNet_create $block eco_clock_gated_$channel]
    $gated setSigType CLOCK
    $net setSigType CLOCK
    set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    [input_iterm $buffer] connect $gated
    [output_iterm $buffer] connect $net
    $buffer setLocation [expr {$sum_x / [llength $loads] - [$master getWidth] / 2}] \
        [expr {$sum_y / [llength $loads] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend gate_buffers [list $channel [$buffer getName] [$master getName] [$gate getName] [llength $loads]]
    puts "eco clock: [$buffer getName] ([$master getName]) after [$gate getName] for [llength $loads] registers"
}

# leaves of the register tree of clk: buffers that drive register clock pins
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![info exists ::start_cell([$inst getName])]} continue
    set output [output_iterm $inst]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"
            && ![string match u_reg_port* [[$iterm getInst] getName]] && ![string match u_port_reset* [[$iterm getInst] getName]]} {
            lappend leaves $inst
            break
        }
    }
}
puts "eco clock: [llength $leaves] leaf buffers on the register tree"

# Each channel's new registers get a leaf of their own, hung from the parent of the nearest leaf
# and of the same cell as its siblings, because the nearest leaf would clock its own registers
# some 26 ps later at SS with the new load.
set report [open $::env(ECO_REPORT) w]
puts $report "channel leaf cell parent sinks sibling_sinks"
dict for {channel pins} $sinks {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [center [$pin getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set middle [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]

    set nearest ""
    foreach leaf $leaves {
        set gap [distance [center $leaf] $middle]
        if {$nearest eq "" || $gap < $best} {
            set nearest $leaf
            set best $gap
        }
    }
    set parent_net [[input_iterm $nearest] getNet]
    set master [$nearest getMaster]

    set name eco_clock_leaf_$channel
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block eco_clock_$channel]
    $net setSigType CLOCK
    [input_iterm $buffer] connect $parent_net
    [output_iterm $buffer] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    $buffer setLocation [expr {[lindex $middle 0] - [$master getWidth] / 2}] [expr {[lindex $middle 1] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED

    set siblings {}
    set parent "-"
    foreach iterm [$parent_net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set parent [$cell getName]
        } elseif {$cell ne $buffer && [string match BUF* [[$cell getMaster] getName]]} {
            lappend siblings [expr {[llength [[[output_iterm $cell] getNet] getITerms]] - 1}]
        }
    }
    puts $report "$channel $name [$master getName] $parent [llength $pins] [join [lsort -integer $siblings] ,]"
    puts "eco clock: channel $channel, [llength $pins] clock pins on $name ([$master getName]) beside [$nearest getName]"
}
foreach line $gate_buffers {
    puts $report "[join $line { }] -"
}
close $report

place_eco_cells
global_connect
write_db $::env(ECO_OUTPUT)
