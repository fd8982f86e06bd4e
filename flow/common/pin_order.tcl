# pin order along each neighbour's facing edge, south to north
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

# neighbour of each pin by edge and height
foreach neighbour {decimators dsp controller} {
    set rows($neighbour) {}
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < ([$die xMin] + [$die xMax]) / 2} {
            set neighbour decimators
        } elseif {$y >= $middle} {
            set neighbour dsp
        } else {
            set neighbour controller
        }
        lappend rows($neighbour) [list $y [$bterm getName] $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

foreach neighbour {decimators dsp controller} {
    set handle [open $::env(OUT_DIR)/pins_$neighbour.txt w]
    puts $handle "pin layer x_um y_um"
    foreach row [lsort -integer -index 0 $rows($neighbour)] {
        lassign $row y name layer x_um y_um
        puts $handle [format "%s %s %.3f %.3f" $name $layer $x_um $y_um]
    }
    close $handle
}
