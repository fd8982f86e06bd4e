set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

foreach file $::env($::env(VIEW_LIBRARIES)_NLDM_LIB_FILES) {
    read_liberty $file
}
read_db $::env(VIEW_DATABASE)

# Port drivers are left out, because the model would count the driving cell into every arc.
set handle [open $::env(LEVEL_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*set_driving_cell\s}]
close $handle
set view_sdc $view_dir/${design}_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $lines \n]
close $handle

# The placed block has no clock tree yet, so its clock stays ideal and takes the routed tree's
# insertion at this corner as latency.
read_sdc $view_sdc
set_clock_latency $::env(VIEW_CLOCK_LATENCY) [all_clocks]

source $::env(SET_RC_TCL)
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
