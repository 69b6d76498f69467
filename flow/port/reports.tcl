# Stage reports at each loaded corner: worst paths, slack summary, clock latency
proc stage_reports {stage} {
    set dir $::stage_dir/reports
    file mkdir $dir
    set summary $dir/${stage}_summary.rpt
    set out [open $summary w]
    foreach corner $::corners {
        report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} > $dir/${stage}_setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
            > $dir/${stage}_hold_$corner.rpt
        with_output_to_variable setup { report_checks -path_delay max -corner $corner -format end -group_path_count 1 }
        with_output_to_variable hold { report_checks -path_delay min -corner $corner -format end -group_path_count 1 }
        with_output_to_variable latency { report_clock_latency -corner $corner }
        puts $out "corner $corner"
        puts $out [string trim $setup]
        puts $out [string trim $hold]
        puts $out [string trim $latency]
    }
    foreach command {{report_tns -max} {report_tns -min} {report_worst_slack -max} {report_worst_slack -min} report_design_area} {
        with_output_to_variable text { {*}$command }
        puts $out [string trim $text]
    }
    close $out
}
