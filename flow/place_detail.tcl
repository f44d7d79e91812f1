# ----------------------------------------------------------------------
# place_detail.tcl  Legal placement and placed timing at SS
# ----------------------------------------------------------------------

source flow/settings.tcl

load_checkpoint place_repair

set block [ord::get_db_block]

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

set report_dir $build_dir/reports
file mkdir $report_dir

# Worst paths of every group, and the scan enable tree in func mode
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/place_detail_paths.txt
report_checks -path_delay max -from [get_ports $scan_enable_port] -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/place_detail_scan_en.txt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/place_detail_hold.txt

# Cells by kind and threshold flavour
set cells 0
set cell_area 0.0
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set metrics [open $build_dir/place_detail.json w]
puts $metrics [format {{"wns_ps": %.1f, "tns_ps": %.1f, "hold_wns_ps": %.1f, "cells": %d, "cell_area_um2": %.1f, "core_area_um2": %.1f, "lvt": %d, "rvt": %d, "slvt": %d}} \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    $cells $cell_area $core_area [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
close $metrics
puts [format "place_detail: %d cells, %.1f%% SLVT" $cells [expr {100.0 * [dict get $counts SL] / $cells}]]

save_checkpoint place_detail def verilog
