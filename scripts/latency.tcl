set check_name latency
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] ranks.tcl]

set design [require_env DESIGN_NAME]
set limit [require_env LATENCY_LIMIT]
read_kit
set block [read_design [require_env DESIGN_FILE]]
class_masters $block
lassign [coarse_path $block] starts ends feedback distances inputs

# ranks and ambiguous nodes
set ranks [dict create]
set ambiguous {}
dict for {node range} $distances {
    lassign $range shortest longest
    if {$shortest != $longest} {
        lappend ambiguous "[plain_name [string range $node 2 end]] ($shortest to $longest)"
    }
    if {[string match r:* $node]} {
        dict lappend ranks $longest [string range $node 2 end]
    }
}
set counts {}
set unreached {}
foreach node $ends {
    if {[dict exists $distances $node]} {
        lappend counts {*}[dict get $distances $node]
    } else {
        lappend unreached [plain_name [string range $node 2 end]]
    }
}
set counts [lsort -integer -unique $counts]

report "$design: [llength $starts] start and [llength $ends] end pins, [dict size $feedback] feedback registers left out"
report " rank  registers"
foreach rank [lsort -integer [dict keys $ranks]] {
    report [format " %4d  %9d" $rank [llength [dict get $ranks $rank]]]
}

set faults {}
if {[llength $unreached]} {
    lappend faults "[llength $unreached] end pins not reached, such as [lrange $unreached 0 2]"
}
if {[llength $ambiguous]} {
    lappend faults "[llength $ambiguous] nodes reached over different register counts, such as [lrange $ambiguous 0 2]"
}

# ports that feed macro pins with no register between, such as the band ports at the top
if {[info exists ::env(LATENCY_FEED)] && $::env(LATENCY_FEED) ne ""} {
    set feeds [match_nodes $::env(LATENCY_FEED) [array names predecessors m:*]]
    set sources [match_nodes [require_env LATENCY_FEED_FROM] $inputs]
    set direct 0
    foreach node $feeds {
        set found $predecessors($node)
        if {![llength $found] || [llength [lmap source $found { if {$source in $sources} continue; set source }]]} {
            lappend faults "[plain_name [string range $node 2 end]] is fed by [lrange $found 0 2], not by $::env(LATENCY_FEED_FROM) alone"
        } else {
            incr direct
        }
    }
    if {![llength $feeds]} {
        lappend faults "$::env(LATENCY_FEED) matches no macro pin"
    }
    report "$direct macro pins fed straight from $::env(LATENCY_FEED_FROM) with no register"
}

if {[llength $counts] == 1} {
    set cycles [lindex $counts 0]
} else {
    set cycles [lindex $counts end]
    lappend faults "register counts to the end pins differ: $counts"
}
if {$cycles > $limit} {
    lappend faults "$cycles cycles exceed the limit of $limit"
}
if {[info exists ::env(LATENCY_FILE)]} {
    set handle [open $::env(LATENCY_FILE) w]
    puts $handle [expr {[llength $faults] ? "fail" : $cycles}]
    close $handle
}

# whole block: the hardened level's count plus this one
if {[info exists ::env(BLOCK_LATENCY_LIMIT)]} {
    set part_file [require_file [require_env PART_LATENCY_FILE]]
    set handle [open $part_file]
    set part [string trim [read $handle]]
    close $handle
    if {![string is integer -strict $part]} {
        lappend faults "$part_file holds '$part', not a passing register count"
        set part 0
    }
    set total [expr {$part + $cycles}]
    report "block: $part cycles in the tile and $cycles after it, $total in all (limit $::env(BLOCK_LATENCY_LIMIT))"
    if {$total > $::env(BLOCK_LATENCY_LIMIT)} {
        lappend faults "the block takes $total cycles, over $::env(BLOCK_LATENCY_LIMIT)"
    }
}

foreach fault $faults {
    report "  $fault"
}
if {[llength $faults]} {
    report "FAIL latency $design: [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}] above"
    exit 1
}
report "PASS latency $design: $cycles cycles on every path from $::env(LATENCY_FROM) to $::env(LATENCY_TO) (limit $limit)"
