# Timing of the placed design at the slow corner, in one mode
source flow/settings.tcl
set_thread_count $thread_count
set mode $::env(REPORT_MODE)

read_db $build_dir/placed.odb
read_timing_libs SS
read_mode_sdc $mode
check_constraints $mode
set_parasitic_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Report the worst paths of every group and the totals
set report $report_dir/placed_timing_$mode.rpt
sta::with_output_to_variable output {
    report_tns
    report_wns
    report_worst_slack -max
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set channel [open $report w]
puts $channel $output
close $channel
puts "Wrote $report"
puts [format "%s WNS %.1f ps, TNS %.1f ps" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
