# ----------------------------------------------------------------------
# groute.tcl  Trial global route of the detailed placement
# ----------------------------------------------------------------------

source flow/settings.tcl

load_checkpoint place_detail

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# The report file gets the overflowing gcells only where some remain;
# the layer table goes to a report of its own in every case
tee -file $report_dir/groute_congestion.txt {
    global_route -allow_congestion -verbose \
        -congestion_report_file $report_dir/groute_overflow.rpt
}

set overflow 0
set table [open $report_dir/groute_congestion.txt]
foreach line [split [read $table] "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
        set overflow $total
    }
}
close $table

# ----------------------------------------------------------------------
# Timing on the routes
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/groute_ends.txt

set metrics [open $build_dir/groute.json w]
puts $metrics [format {{"overflow": %d, "wns_ps": %.1f, "tns_ps": %.1f, "hold_wns_ps": %.1f}} \
    $overflow [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $metrics
puts "groute: overflow $overflow"
