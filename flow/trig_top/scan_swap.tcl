source [file join [file dirname [info script]] ../common/scan.tcl]

set swapped [swap_scan_flops scan_en]

# Only the reset synchronizers stay plain: their flops reset asynchronously, which no scan
# flop of the kit can.
set plain {}
foreach name [plain_flops] {
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst findITerm RESETN] eq "NULL" && [$inst findITerm SETN] eq "NULL"} {
        lappend plain $name
    }
}
puts "scan swap: $swapped flops take scan, [expr {[llength [plain_flops]] - [llength $plain]}] reset synchronizer flops stay plain"
if {[llength $plain]} {
    error "flops without scan: [lrange $plain 0 9]"
}
