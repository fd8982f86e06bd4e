set design $env(DESIGN_NAME)
set out_dir $env(SYNTH_DIR)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM

set_thread_count $env(NUM_CORES)

# slow corner libraries of every threshold
foreach vt $env(SYNTH_VT) {
    set tag [string map {VT {}} $vt]
    foreach pattern [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                          OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                          SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$pattern
    }
    lappend cell_lefs $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef {*}$cell_lefs
flow_source $env(PLATFORM_DIR)/setRC.tcl

# macros and hardened blocks, after the cells whose library sets the units
if {[info exists env(SYNTH_MACRO_LIBS)]} {
    foreach lib $env(SYNTH_MACRO_LIBS) {
        read_liberty $lib
    }
}
if {[info exists env(SYNTH_MACRO_LEFS)] && [llength $env(SYNTH_MACRO_LEFS)]} {
    read_lef {*}$env(SYNTH_MACRO_LEFS)
}

# cells the scan swap cannot handle
set_dont_use $env(SYNTH_DONT_USE)

# tie cells of the flops' threshold
set tag [string map {VT {}} [lindex $env(SYNTH_VT) 0]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$tag H] -low [list TIELOx1_ASAP7_75t_$tag L] -per_port

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach {name value} $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $name=$value
}
read_rtl -top $design {*}$parameters {*}$env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
if {[info exists env(SYNTH_CLOCK_PERIOD)] && $env(SYNTH_CLOCK_PERIOD) ne ""} {
    create_clock -name clk -period $env(SYNTH_CLOCK_PERIOD) [get_ports clk]
}

synthesize -effort $env(SYNTH_EFFORT)

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_stat.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist -flat $out_dir/synth.v

# cell count and threshold mix for the run table
set cells 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr cells
    if {[string match *_SL $master]} {
        incr slvt
    }
    set area [expr {$area + [get_property $cell area]}]
}
set summary [format "synthesis %s: %d cells, %.1f um2, SLVT %d cells (%.1f%%)" \
    $design $cells $area $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary
set handle [open $out_dir/synth_cells.txt w]
puts $handle $summary
close $handle
