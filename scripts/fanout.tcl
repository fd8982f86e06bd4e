set check_name fanout
source [file join [file dirname [info script]] netlist.tcl]

set limit [require_env FANOUT_LIMIT]
set design_file [require_env DESIGN_FILE]
read_kit
set block [read_design $design_file]
class_masters $block

# Registers that pass a reset on, each fed straight from a reset port or from another of them,
# drive reset nets and are left out.
set reset_registers [dict create]
set pending {}
foreach name [require_env RESET_PORTS] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
    }
}
if {![llength $pending]} {
    check_fail "none of the reset ports $::env(RESET_PORTS) is connected"
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [leaf_loads $net] {
        lassign $load kind object
        if {$kind ne "iterm"} continue
        set inst [$object getInst]
        if {[inst_class $inst] ne "register" || [pin_role $object] ni {data reset}} continue
        if {[dict exists $reset_registers [$inst getName]]} continue
        dict set reset_registers [$inst getName] 1
        foreach output [output_pins $inst] {
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# data loads of every other register, through buffers and inverters
set counts {}
set registers 0
foreach inst [$block getInsts] {
    if {[inst_class $inst] ne "register"} continue
    if {[dict exists $reset_registers [$inst getName]]} continue
    incr registers
    set loads 0
    foreach output [output_pins $inst] {
        set net [$output getNet]
        if {$net eq "NULL"} continue
        foreach load [leaf_loads $net] {
            lassign $load kind object
            if {$kind eq "port"} {
                if {![string match scan_out* [$object getName]]} {
                    incr loads
                }
            } elseif {[pin_role $object] eq "data"} {
                incr loads
            }
        }
    }
    lappend counts [list [$inst getName] $loads]
}
if {$registers == 0} {
    check_fail "no registers in $design_file"
}

set counts [lsort -integer -decreasing -index 1 $counts]
set over 0
foreach entry $counts {
    if {[lindex $entry 1] > $limit} {
        incr over
    }
}
report "registers checked: $registers ([dict size $reset_registers] on reset nets left out)"
foreach entry [lrange $counts 0 4] {
    report [format "  %4d loads  %s" [lindex $entry 1] [plain_name [lindex $entry 0]]]
}
lassign [lindex $counts 0] worst worst_loads
set worst [plain_name $worst]
if {$over} {
    report "FAIL fanout $::env(DESIGN_NAME): worst $worst with $worst_loads loads, limit $limit, $over of $registers registers over it"
    exit 1
}
report "PASS fanout $::env(DESIGN_NAME): worst $worst with $worst_loads loads, limit $limit"
