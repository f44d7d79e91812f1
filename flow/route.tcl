# ----------------------------------------------------------------------
# route.tcl  Global route, repair on the routes, detailed route
# ----------------------------------------------------------------------

source flow/settings.tcl

set ::clock_tree_built 1
load_checkpoint cts both
set_propagated_clock [all_clocks]

# Estimates on the global routes from the extraction's own rules
if {$estimate_from_rules} {
    set_extraction_rules_file -flow $platform_dir/rcx_patterns.rules
}

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

tee -file $report_dir/route_congestion.txt {
    global_route -allow_congestion -verbose \
        -congestion_report_file $report_dir/route_overflow.rpt
}

set overflow 0
set table [open $report_dir/route_congestion.txt]
foreach line [split [read $table] "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
        set overflow $total
    }
}
close $table
puts "route: global route overflow $overflow"

# A route that still overflows is not worth the detailed router's time
if {$overflow > 0} {
    error "route: global route overflows by $overflow"
}

# Port budgets are taken again from the mean clock arrival, now on the
# global routes. The register chosen when the checkpoint was read sat
# 5 ps late at FF, so the hold repair at the ports fell short by that
# much at sign-off.
estimate_parasitics -global_routing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "route: on the global routes"
report_corner_slacks

# ----------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "route: after repair on the global routes"
report_corner_slacks

set metrics [open $build_dir/route_global.json w]
puts $metrics [format {{"overflow": %d, "wns_ps": %.1f, "tns_ps": %.1f, "hold_ss_ps": %.1f, "hold_ff_ps": %.1f}} \
    $overflow [worst_slack_ps max slow] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [worst_slack_ps min slow] [worst_slack_ps min fast]]
close $metrics

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so this reports nothing
# until a kit with rules is used
check_antennas -report_file $report_dir/route_antennas_global.txt

# ----------------------------------------------------------------------
# Macro pin strips
# ----------------------------------------------------------------------

set strip_blockages [close_pin_strips $block]

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set_thread_count $route_threads
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/route_antennas.txt

foreach blockage $strip_blockages {
    odb::dbObstruction_destroy $blockage
}

# The router's patches go with extraction, so the layout is saved first
save_checkpoint route def

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

# Extraction refuses a layout with shorts; the placement estimate then
# stands in, so that the run still reports
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    puts "route: no extraction ($message), timing on placement estimates"
    estimate_parasitics -placement
} else {
    write_spef $build_dir/route.spef
    read_spef $build_dir/route.spef
    puts "route: extracted"
}
report_clock_skew
report_corner_slacks
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report_dir/route_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $report_dir/route_hold.txt
report_design_area

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set drc [open $report_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
set metrics [open $build_dir/route.json w]
puts $metrics [format {{"drc": %d, "wns_ps": %.1f, "tns_ps": %.1f, "hold_ss_ps": %.1f, "hold_ff_ps": %.1f}} \
    $violations [worst_slack_ps max slow] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [worst_slack_ps min slow] [worst_slack_ps min fast]]
close $metrics
