proc check_fail {message} {
    set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "design"}]
    report "FAIL $::check_name $design: $message"
    exit 1
}

proc require_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        check_fail "$name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        check_fail "$path is missing or empty"
    }
    return $path
}

# report lines go to the terminal and to the report file
proc report {line} {
    puts $line
    if {[info exists ::env(REPORT_FILE)]} {
        set handle [open $::env(REPORT_FILE) a]
        puts $handle $line
        close $handle
    }
}

if {[info exists ::env(REPORT_FILE)]} {
    file mkdir [file dirname $::env(REPORT_FILE)]
    close [open $::env(REPORT_FILE) w]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Area of a box {x1 y1 x2 y2} that a list of such boxes covers, which may overlap, measured on
# a grid of all their edges.
proc covered_area {area boxes} {
    lassign $area x1 y1 x2 y2
    set xs [list $x1 $x2]
    set ys [list $y1 $y2]
    foreach box $boxes {
        lassign $box left bottom right top
        lappend xs [expr {max($x1, min($left, $x2))}] [expr {max($x1, min($right, $x2))}]
        lappend ys [expr {max($y1, min($bottom, $y2))}] [expr {max($y1, min($top, $y2))}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set covered 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set bottom [lindex $ys $j]
            set top [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                if {[lindex $box 0] <= $left && $right <= [lindex $box 2] && [lindex $box 1] <= $bottom && $top <= [lindex $box 3]} {
                    set covered [expr {$covered + double($right - $left) * ($top - $bottom)}]
                    break
                }
            }
        }
    }
    return $covered
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# technology and cell abstracts, the level's macros, and the slow Liberty of each threshold
proc read_kit {} {
    set platform [require_env PLATFORM_DIR]
    suppress_message STA 1212
    read_lef [require_file $platform/lef/asap7_tech_1x_201209.lef]
    set vts [require_env ASAP7_USE_VT]
    foreach vt $vts {
        set tag [string map {VT {}} $vt]
        read_lef [require_file $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
    }
    if {[info exists ::env(ADDITIONAL_LEFS)]} {
        foreach lef $::env(ADDITIONAL_LEFS) {
            read_lef [require_file $lef]
        }
    }
    set lib_dir $platform/lib/NLDM
    foreach vt $vts {
        foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                          OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                          SEQ_${vt}_SS_nldm_220123.lib] {
            read_liberty [require_file $lib_dir/asap7sc7p5t_$name]
        }
    }
    if {[info exists ::env(ADDITIONAL_LIBS)]} {
        foreach lib $::env(ADDITIONAL_LIBS) {
            read_liberty [require_file $lib]
        }
    }
}

# a DEF, or a mapped Verilog netlist with its top named by DESIGN_NAME
proc read_design {path} {
    require_file $path
    if {[string match *.def $path]} {
        if {[catch {read_def $path} message]} {
            check_fail "cannot read $path: $message"
        }
    } elseif {[string match *.v $path]} {
        if {[catch {read_verilog $path; link_design [require_env DESIGN_NAME]} message]} {
            check_fail "cannot read $path: $message"
        }
    } else {
        check_fail "$path is neither DEF nor Verilog"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        check_fail "$path holds no instances"
    }
    if {[$block getName] ne [require_env DESIGN_NAME]} {
        check_fail "$path holds [$block getName], not $::env(DESIGN_NAME)"
    }
    return $block
}

# Class of each master in use: macro, register (sequential with a D pin), gate (a clock gate or
# other sequential cell without D), buffer, inverter, logic, tie or physical (no signal pins).
proc class_masters {block} {
    global master_class
    array unset master_class
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[info exists master_class($name)]} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK ANALOG}} {
                incr signals
            }
        }
        if {[$master isBlock]} {
            set class macro
        } elseif {$signals == 0} {
            set class physical
        } else {
            set cell [lindex [get_lib_cells -quiet */$name] 0]
            if {$cell eq ""} {
                check_fail "no Liberty model for $name"
            }
            if {[$master isSequential]} {
                set class [expr {[$master findMTerm D] ne "NULL" ? "register" : "gate"}]
            } elseif {[$cell is_buffer]} {
                set class buffer
            } elseif {[$cell is_inverter]} {
                set class inverter
            } elseif {[string match CORE_TIE* [$master getType]]} {
                set class tie
            } else {
                set class logic
            }
        }
        set master_class($name) $class
    }
}

proc inst_class {inst} {
    return $::master_class([[$inst getMaster] getName])
}

# Role of a cell's input pin. Scan and reset pins are known by the kit's names.
proc pin_role {iterm} {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK"} {
        return clock
    }
    switch -- [$mterm getName] {
        SI - SE { return scan }
        RESETN - SETN { return reset }
    }
    return data
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# names as the netlist writes them, without the escapes of DEF
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The pin or port that drives a net, as {iterm PIN}, {port BTERM} or {} when undriven.
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    return {}
}

# Loads of a net seen through buffer and inverter trees: {iterm PIN} and {port BTERM} pairs.
proc leaf_loads {net} {
    set loads {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {OUTPUT INOUT}} {
                lappend loads [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[inst_class $inst] in {buffer inverter}} {
                foreach output [output_pins $inst] {
                    if {[$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend loads [list iterm $iterm]
            }
        }
    }
    return $loads
}

# The driver of a net seen through buffers and inverters, as net_driver gives it.
proc root_driver {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver [net_driver $net]
        if {![llength $driver] || [lindex $driver 0] eq "port"} {
            return $driver
        }
        set inst [[lindex $driver 1] getInst]
        if {[inst_class $inst] ni {buffer inverter}} {
            return $driver
        }
        set net [[lindex [input_pins $inst] 0] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

# The cell or port at the root of a clock pin, through buffers and inverters.
proc clock_root {iterm} {
    if {[$iterm getNet] eq "NULL"} {
        return {}
    }
    return [root_driver [$iterm getNet]]
}
