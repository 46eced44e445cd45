# ============================================================================
# reports_clock.tcl
# Hold and clock tree reports of a stage
# ============================================================================

proc flow_report_hold {stage} {
    flow_report_to ${stage}_hold.rpt {
        report_worst_slack -min -digits 1
        report_tns -min -digits 1
        report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
            -format end
        report_checks -path_delay min -group_path_count 2 -fields {slew cap} -digits 1
    }
}

proc flow_report_clock {stage} {
    flow_report_to ${stage}_clock.rpt {
        report_clock_skew -digits 1
        report_clock_latency -digits 1
        report_clock_min_period
    }
}
