source [file join [file dirname [info script]] ../common/scan.tcl]

set swapped [swap_scan_flops scan_en]
set plain [plain_flops]
puts "scan swap: $swapped flops take scan, [llength $plain] stay plain"
if {[llength $plain]} {
    error "flops without scan: [lrange $plain 0 9]"
}
