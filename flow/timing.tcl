source [file join [file dirname [info script]] common.tcl]
open_stage detail_place
read_constraints
source [file join $platform_dir setRC.tcl]

# slow corner with on-chip variation, clocks still ideal
set_timing_derate -early -cell_delay $derate_early
set_timing_derate -early -net_delay $derate_early
set_timing_derate -late -cell_delay $derate_late
set_timing_derate -late -net_delay $derate_late
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
estimate_parasitics -placement

set report [file join $build_dir timing.rpt]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report

set summary [open [file join $build_dir timing.txt] w]
puts $summary [format "worst setup slack %8s ns" [sta::format_time [sta::worst_slack_cmd max] 3]]
puts $summary [format "total negative    %8s ns" [sta::format_time [sta::total_negative_slack_cmd max] 3]]
close $summary
