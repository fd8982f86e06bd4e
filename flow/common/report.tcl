# slack at each corner, clock tree and area of a stage
proc report_stage {name} {
    set file $::env(REPORTS_DIR)/${name}_timing.rpt
    report_worst_slack -max -digits 1 > $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1 >> $file
    foreach corner $::env(CORNERS) {
        report_check_types -corner $corner -max_delay -min_delay -max_slew -max_capacitance -max_fanout \
            -digits 1 >> $file
        report_clock_latency -corner $corner -digits 1 >> $file
    }
    report_clock_skew -setup -digits 1 >> $file
    report_clock_skew -hold -digits 1 >> $file
    report_checks -path_delay max -group_path_count 5 -digits 1 >> $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    report_design_area >> $file
}
