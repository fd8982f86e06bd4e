source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco.sdc
source [file join [file dirname [info script]] eco.tcl]
read_eco_snapshot $::env(ECO_SNAPSHOT)
set block [ord::get_db_block]

# The holdoff counts go beside the issue stage of their channel, and the HOLDOFF registers and
# their clock gate beside the channel's other registers, where their write data and read mux are.
set added [eco_added_insts]
set position [dict create]
foreach inst $added {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    set channel [eco_channel $name]
    if {$channel eq ""} {
        error "eco place: no channel for $name"
    }
    if {[string match *holdoff_q* $name]} {
        set anchor [$block findInst "u_config.g_channel\\\[$channel\\\].offset_q\\\[0\\\]\$_DFF_P_"]
    } elseif {[string match *u_gate_holdoff* $name]} {
        set anchor [$block findInst "u_config.g_channel\\\[$channel\\\].u_gate_offset.u_icg"]
    } else {
        set anchor [$block findInst "u_refine$channel.trig_valid_n\$_DFF_P_"]
    }
    dict set position $name [center $anchor]
}

# The gates go to the middle of the cells that they connect, in rounds, since some connect
# only to new cells. Clock and wide nets are left out of the average.
for {set round 0} {$round < 10} {incr round} {
    foreach inst $added {
        if {[[$inst getMaster] isSequential]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                set name [$cell getName]
                if {[dict exists $position $name]} {
                    lassign [dict get $position $name] x y
                } elseif {[info exists ::start_cell($name)]} {
                    lassign [center $cell] x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

foreach inst $added {
    if {![dict exists $position [$inst getName]]} {
        error "eco place: no place for [$inst getName]"
    }
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

place_eco_cells

set moved 0
foreach inst [$block getInsts] {
    if {[info exists ::start_cell([$inst getName])] && [start_cell_change $inst] eq "moved"} {
        incr moved
    }
}
puts "eco place: [llength $added] new cells placed, $moved start cells moved"
if {$moved} {
    error "eco place: start cells moved"
}

global_connect
write_db $::env(ECO_OUTPUT)
