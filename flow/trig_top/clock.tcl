source [file join [file dirname [info script]] plan.tcl]

# A buffer at x, y in microns that takes over the given loads from their net.
proc clock_buffer {name master_name x y loads} {
    set block [ord::get_db_block]
    set master [master_of $master_name]
    set source [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $source
        } else {
            $iterm connect $net
        }
    }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    set row [[place_site] getHeight]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu / $row)) * $row}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no input"
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "clk"} {
            return $iterm
        }
    }
    error "[$inst getName] has no clk pin"
}

# The pin where an SRAM joins the tree: its clock gate's clock input, or its own clock pin.
proc sram_clock_sink {sram} {
    set driver [[[clock_pin $sram] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] findITerm CLK]
    }
    return [clock_pin $sram]
}

# clock gates that clock an SRAM
proc sram_clock_gates {} {
    set gates {}
    foreach sram [instances_of $::env(SRAM)] {
        set sink [sram_clock_sink $sram]
        if {$sink ne [clock_pin $sram]} {
            lappend gates [$sink getInst]
        }
    }
    return $gates
}

proc y_of {iterm} {
    return [microns [[$iterm getBBox] yCenter]]
}

# tile clock pins from the south, which set the rows of the register groups
proc tile_clock_pins {} {
    set pins {}
    foreach inst [instances_of trig_tile] {
        lappend pins [clock_pin $inst]
    }
    return [lsort -command {apply {{a b} {expr {[y_of $a] < [y_of $b] ? -1 : 1}}}} $pins]
}

# the row whose tile clock pin lies nearest in height
proc nearest_row {y rows} {
    set best 0
    for {set row 1} {$row < [llength $rows]} {incr row} {
        if {abs($y - [lindex $rows $row]) < abs($y - [lindex $rows $best])} {
            set best $row
        }
    }
    return $best
}

# Buffers strung in front of the SRAMs' data, address and control inputs, with the inputs counted.
proc sram_input_buffers {} {
    set buffers 0
    set inputs 0
    foreach sram [instances_of $::env(SRAM)] {
        foreach iterm [$sram getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
            incr inputs
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set inst [$driver getInst]
                set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
                if {![llength $cell] || ![get_property [lindex $cell 0] is_buffer]} break
                incr buffers
                set net [[input_iterm $inst] getNet]
            }
        }
    }
    return [list $buffers $inputs]
}
