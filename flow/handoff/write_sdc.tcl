set design $::env(DESIGN_NAME)
set mode $::env(MODE)
set corners $::env(CORNERS)

# routed layout, with both corners in one session so that each reference pin suits both
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
    foreach file $::env(${corner}_LIBERTY_FILES) {
        read_liberty -corner $corner $file
    }
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# constraints as the flow reads them once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# insertion that the neighbours must match
set statement {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set reference [dict get [at_mean_arrival $clock] -reference_pin]
    set means [lmap corner $corners { format "%s %.1f ps" $corner [mean_clock_arrival $clock $corner] }]
    lappend statement [format "#   %-8s %s, reference pin %s" $clock [join $means {, }] [get_full_name $reference]]
}

set written $::env(OUT_FILE).written
write_sdc -no_timestamp -digits 4 $written

# The two corners load the SRAM's one typical library twice, so its derates come out twice.
set handle [open $written]
set seen {}
set body {}
foreach line [split [string trimright [read $handle]] \n] {
    if {[string match "set_timing_derate *" $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    lappend body $line
}
close $handle
file delete $written

set handle [open $::env(OUT_FILE) w]
puts $handle "# $design, mode $mode, written after the clock tree from the routed layout"
puts $handle "# Times are in ps and capacitances in fF, the units of the standard cell libraries."
puts $handle "# Port budgets count from the clock arrival at each clock's reference pin, the one of the top's"
puts $handle "# own registers nearest their mean arrival at both corners. Neighbours that launch into the block"
puts $handle "# or capture from it must be clocked at this insertion from the block's clock pin:"
puts $handle [join $statement \n]
puts $handle "set_units -time ps -capacitance fF"
puts $handle [join $body \n]
close $handle

puts "$design $mode: [llength $body] lines written to $::env(OUT_FILE)"
puts [join $statement \n]
