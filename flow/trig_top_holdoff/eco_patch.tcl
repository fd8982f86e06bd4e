source [file join [file dirname [info script]] ../common/scan.tcl]
source [file join [file dirname [info script]] eco.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# the start as it was, for the later steps to tell what moved or changed
write_eco_snapshot $::env(ECO_SNAPSHOT)

set ::eco_net_count 0
set ::eco_added {}

proc eco_new_net {} {
    set name eco_net_$::eco_net_count
    incr ::eco_net_count
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# a net of the patch: one it makes, a register's or macro's output, a port or a released net
proc eco_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no instance $name"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [eco_new_net]
                $iterm connect $net
            }
        }
        port {
            set net [port_net $name]
            # an input port feeds its loads through its buffer
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set net [$iterm getNet]
                    }
                }
            }
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: released net $name is not in the database"
            }
        }
        default {
            error "eco: bad net reference $reference"
        }
    }
    return $net
}

proc eco_register {name master_name} {
    set twin [scan_twin $master_name]
    set master [[ord::get_db] findMaster [expr {$twin ne "" ? $twin : $master_name}]]
    # register names keep the escaped brackets that the netlist reader gives them
    set name [string map {\\ {} [ \\[ ] \\]} $name]
    odb::dbInst_create [ord::get_db_block] $master $name
    lappend ::eco_added $name
}

proc eco_gate {name master_name pins} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lappend ::eco_added $name
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [eco_net $reference]
    }
}

proc eco_connect {name pin reference} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    set net [eco_net $reference]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc eco_output {port reference} {
    set bterm [[ord::get_db_block] findBTerm $port]
    $bterm disconnect
    $bterm connect [eco_net $reference]
}

proc eco_remove {name} {
    odb::dbInst_destroy [[ord::get_db_block] findInst $name]
}

source $::env(ECO_PATCH)
puts "eco patch: [llength $::eco_added] cells added"

# gates left without loads, until none is left
set removed {}
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                set loaded 1
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    set loaded 1
                }
            }
        }
        if {$outputs && !$loaded} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

set handle [open $::env(ECO_REMOVED) w]
foreach name [lsort $removed] {
    puts $handle $name
}
close $handle
puts "eco patch: [llength $removed] cells without loads removed"

write_db $::env(ECO_OUTPUT)
