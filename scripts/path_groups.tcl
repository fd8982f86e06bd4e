set check_name path_groups
set flat_read_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# groups in match order: a name, then what a path must start or end at
set group_rules(trig_top) {
    {band ports}            start_port  {^band_}
    {reconstruction ports}  start_port  {^recon_}
    {trigger ports}         end_port    {^trig_}
    {time_clear port}       start_port  {^time_clear$}
    {register and scan ports} any_port  {^(reg_|scan_)}
    {clock-gate enables}    end_gate    {^u_(qualify|store|refine|config)|^[^/]*$}
    {tiles}                 end         {^u_tile\d+/}
    {band capture}          end         {^u_qualify\d+\.(low_valid_q|low_index_q|high_edge_q)\[}
    {hit qualification}     end         {^u_qualify\d+\.}
    {store}                 end         {^u_store\d+\.}
    {issue}                 end         {^u_refine\d+\.(holdoff_count\[|holdoff_zero|trig_valid_n|trig_time_n\[|cycle_count\[|cycle_before\[)|^clear_}
    {refinement}            end         {^u_refine\d+\.}
    {register port and configuration} end {^u_(reg_port|config|core_reset|port_reset)\.|^row_rst_n}
}
set group_rules(trig_tile) {
    {ports}                 any_port    {.}
    {clock-gate enables}    end_gate    {.}
    {filter partial sums}   end         {^u_filter\.phase\[\d+\]\.partial}
    {filter results}        end         {^u_filter\.phase\[\d+\]\.result}
    {filter history}        end         {^(u_filter\.|sample_)}
    {comparators}           end         {^u_levels\.}
    {qualifier}             end         {^u_qualifier\.}
    {hit registers}         end         {^hit_}
    {configuration}         end         {^u_config\.}
}
if {![info exists group_rules($design)]} {
    check_fail "no path groups are defined for $design"
}

proc picoseconds {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return "none"
    }
    format %.1f $value
}

proc owner_name {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    return [expr {$slash < 0 ? $name : [string range $name 0 [expr {$slash - 1}]]}]
}

proc is_port {pin} {
    return [expr {[get_property $pin is_port]}]
}

proc path_group {path_end} {
    global group_rules design
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    foreach {group kind pattern} $group_rules($design) {
        switch $kind {
            start_port { set hit [expr {[is_port $start] && [regexp $pattern $start_name]}] }
            end_port { set hit [expr {[is_port $end] && [regexp $pattern $end_name]}] }
            any_port {
                set hit [expr {([is_port $start] && [regexp $pattern $start_name]) || ([is_port $end] && [regexp $pattern $end_name])}]
            }
            end_gate {
                set hit 0
                if {![is_port $end]} {
                    set cell [get_cells [owner_name $end]]
                    set hit [expr {[string match ICG* [get_property $cell ref_name]] && [regexp $pattern [owner_name $end]]}]
                }
            }
            end { set hit [expr {![is_port $end] && [regexp $pattern $end_name]}] }
        }
        if {$hit} {
            return $group
        }
    }
    return other
}

# threshold and drive of a kit cell, as LVT x2
proc cell_kind {ref} {
    if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+)[a-z]*_ASAP7_75t_(L|R|SL)$} $ref -> base drive vt]} {
        return {}
    }
    return [list [dict get {L LVT R RVT SL SLVT} $vt] x$drive]
}

# every endpoint's worst setup path; a later search would free the path ends, so the totals come first
set worst_setup [worst_slack -max]
set total_setup [total_negative_slack -max]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
report "  setup at $corner in $mode: [llength $ends] endpoints, worst [picoseconds $worst_setup] ps, TNS [picoseconds $total_setup] ps"

set groups {}
foreach {group kind pattern} $group_rules($design) {
    dict set groups $group [dict create count 0 failing 0 tns 0.0 worst {}]
}
dict set groups other [dict create count 0 failing 0 tns 0.0 worst {}]
array set failing_cells {}
foreach path_end $ends {
    set group [path_group $path_end]
    set slack [get_property $path_end slack]
    dict with groups $group {
        incr count
        if {$worst eq ""} {
            set worst $path_end
        }
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
    }
    if {$slack < 0} {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[is_port $pin]} continue
            set failing_cells([owner_name $pin]) 1
        }
    }
}

report [format "  %-34s %9s %8s %11s %11s  %s" group endpoints failing "worst ps" "TNS ps" "worst path"]
dict for {group figures} $groups {
    dict with figures {
        if {!$count} continue
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        report [format "  %-34s %9d %8d %11s %11s  %s -> %s" $group $count $failing \
                    [picoseconds [get_property $worst slack]] [picoseconds $tns] $start $end]
    }
}

# cells on the failing paths, by threshold and drive
set kinds {}
set sequential 0
foreach name [array names failing_cells] {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} continue
    set kind [cell_kind [get_property $cell ref_name]]
    if {![llength $kind]} continue
    dict incr kinds $kind
}
set total [tcl::mathop::+ 0 {*}[dict values $kinds]]
report "  cells on the failing paths: $total"
foreach vt {LVT RVT SLVT} {
    set line {}
    set sum 0
    foreach kind [lsort -dictionary [dict keys $kinds]] {
        lassign $kind kind_vt drive
        if {$kind_vt ne $vt} continue
        lappend line "$drive [dict get $kinds $kind]"
        incr sum [dict get $kinds $kind]
    }
    report [format "    %-5s %6d  %s" $vt $sum [join $line {, }]]
}
report "REPORT path_groups $design $mode $corner: setup [picoseconds $worst_setup] ps"
