# Stage reports at each loaded corner: worst paths, slack summary, clock latency
proc stage_reports {stage} {
    set dir $::stage_dir/reports
    file mkdir $dir
    set summary $dir/${stage}_summary.rpt
    set out [open $summary w]
    close $out
    foreach corner $::corners {
        report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} > $dir/${stage}_setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
            > $dir/${stage}_hold_$corner.rpt
        report_checks -path_delay max -corner $corner -format end -group_path_count 1 > $dir/${stage}_worst.tmp
        report_checks -path_delay min -corner $corner -format end -group_path_count 1 >> $dir/${stage}_worst.tmp
        set worst [open $dir/${stage}_worst.tmp]
        set text [read $worst]
        close $worst
        file delete $dir/${stage}_worst.tmp
        set out [open $summary a]
        puts $out "corner $corner"
        puts $out [string trim $text]
        close $out
        report_clock_latency -corner $corner >> $summary
    }
    report_tns -max >> $summary
    report_tns -min >> $summary
    report_worst_slack -max >> $summary
    report_worst_slack -min >> $summary
    report_design_area >> $summary
}
