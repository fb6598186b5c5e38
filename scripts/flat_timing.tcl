# Flat timing across both levels

if {[catch {
    source [file join [file dirname [info script]] read_flat.tcl]
    set failures 0

    # Read worst slack
    foreach {check side} {setup max hold min} {
        report_worst_slack -$side -digits 3
        set slack [worst_slack -$side]
        set tns [total_negative_slack -$side]
        if {![string is double -strict $slack] || ![string is double -strict $tns] || abs($slack) > 1e6} {
            error "no $check slack read ($slack)"
        }
        puts [format "RESULT %s %.3f %.3f" $check $slack $tns]
        if {$slack < 0} {
            puts [format "FAIL %s slack %.3f ns" $check $slack]
            incr failures
        }
    }

    # Write the worst paths
    set report [file join $::env(FLAT_OUT) paths.rpt]
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} \
        -format full_clock_expanded -digits 3 > $report
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {fanout cap slew} \
        -format full_clock_expanded -digits 3 >> $report
    puts "wrote $report"

    if {$failures} {
        puts "SESSION FAILED"
    } else {
        puts "SESSION PASSED"
    }
} message]} {
    puts "ERROR $message"
    exit 1
}
