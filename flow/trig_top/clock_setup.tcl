source [file join [file dirname [info script]] clock.tcl]

# The platform prices clock wires at 51 ohm/um. The trunk and trees run on M5 and above, which M5 stands for at about 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set buffer $::env(CLOCK_TRUNK_BUFFER)
set clock_net [[$block findBTerm clk] getNet]

# The tree builder would put the SRAMs on a macro tree of their own, far ahead of the registers.
# Their clock pins, or their clock gates' clock inputs, are cut here and hung on the register trees
# once those are built.
set sram_gates [sram_clock_gates]
foreach sram [instances_of $::env(SRAM)] {
    [sram_clock_sink $sram] disconnect
}

# An SRAM's clock gate, placed by its enable, drove up to 90 um of wire to the SRAM's clock pin at
# the macro's corner and took 220 ps at SS. It stands beside that pin instead, one size up, and the
# ladder's tap reaches it from the strip.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[place_site] getHeight]
foreach sram [instances_of $::env(SRAM)] {
    set gate [[[[clock_pin $sram] getNet] getFirstOutput] getInst]
    if {[lsearch -exact $sram_gates $gate] < 0} continue
    $gate swapMaster [master_of $::env(SRAM_GATE_CELL)]
    set box [[clock_pin $sram] getBBox]
    set x [expr {[$box xMin] - int($::env(SRAM_GATE_SPACE) * $dbu) - [[$gate getMaster] getWidth]}]
    set core [$block getCoreArea]
    set y [expr {([$box yCenter] / $row_height) * $row_height}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

# strip between the tile and SRAM columns
set tiles [tile_clock_pins]
set rows {}
foreach pin $tiles {
    lappend rows [y_of $pin]
}
set tile_east [microns [[[[lindex $tiles 0] getInst] getBBox] xMax]]
set sram_west [microns [[[lindex [instances_of $::env(SRAM)] 0] getBBox] xMin]]
set middle [expr {($tile_east + $sram_west) / 2}]
set west [expr {$tile_east + 1.0}]

# register groups, one a tile row
set groups [dict create]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend groups [nearest_row [y_of $iterm] $rows] $iterm
}

# Each row buffer drives its tile's clock pin and a ladder of delay buffers, whose taps are
# chosen once the trees are built: the register tree's head where the registers meet the tile's
# inner arrival, the clock gates and SRAMs ahead of it. Unused rungs are removed then.
set trunk {}
set nodes {}
for {set row 0} {$row < [llength $rows]} {incr row} {
    set y [lindex $rows $row]
    set head [clock_buffer clk_regs_$row $buffer $middle $y [dict get $groups $row]]
    set rung $head
    for {set step [expr {$::env(CLOCK_LADDER_STEPS) - 1}]} {$step >= 0} {incr step -1} {
        set rung [clock_buffer clk_ladder_${row}_$step $::env(CLOCK_LADDER_BUFFER) $middle $y [list [input_iterm $rung]]]
    }
    set row_buffer [clock_buffer clk_row_$row $::env(CLOCK_ROW_BUFFER) $west $y [list [lindex $tiles $row] [input_iterm $rung]]]
    lappend nodes [list $row_buffer $y]
}

# balanced trunk: pairs of rows join at their middle until one buffer takes the port
set level [expr {int(ceil(log([llength $nodes]) / log(2)))}]
while {[llength $nodes] > 1} {
    set next {}
    foreach {first second} $nodes {
        set y [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
        set inst [clock_buffer clk_trunk_${level}_[llength $next] $buffer $middle $y \
            [list [input_iterm [lindex $first 0]] [input_iterm [lindex $second 0]]]]
        lappend trunk $inst
        lappend next [list $inst $y]
    }
    set nodes $next
    incr level -1
}

# Repairs would size and buffer the trunk anew. The rows and ladders are held once their taps are set.
$clock_net setDoNotTouch 1
foreach inst $trunk {
    $inst setDoNotTouch 1
    [[output_iterm $inst] getNet] setDoNotTouch 1
}

# Trees are built below the heads, behind the clock gates and on reg_clk; the trunk stays as it is.
set tree_nets {}
for {set row 0} {$row < [llength $rows]} {incr row} {
    lappend tree_nets clk_regs_${row}_out
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $sram_gates $inst] < 0} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]

puts "clock trunk: [llength $trunk] buffers, [llength $rows] rows, trees on [llength $tree_nets] nets"
