# ----------------------------------------------------------------------
# route_repair.tcl  Hold and slew repair on the extracted routes
# ----------------------------------------------------------------------

source flow/settings.tcl

set ::clock_tree_built 1
load_checkpoint route both
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $build_dir/reports

# ----------------------------------------------------------------------
# Timing on the extracted routes
# ----------------------------------------------------------------------

# The port budgets count from the mean clock arrival, so the SDC is read
# again once the clock wires carry their extracted load
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "route_repair: before repair"
report_corner_slacks

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Placement and nets before the repair, to find what it touched
set placed_before {}
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
}

# Hold is repaired only where FF falls short of the margin. On a layout
# that meets it, the repair still buffers ends that meet it narrowly,
# which took 1,306 buffers for 2.6 ps in run 006.
global_route -start_incremental
repair_design
if {[worst_slack_ps min fast] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
}

# SRAM inputs short of the hold target, one buffer each
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $name ni $macro_clock_pins} {
            lappend sram_pins [get_pins "[plain_name $inst]/$name"]
        }
    }
}
set sram_buffers 0
foreach path [find_timing_paths -to $sram_pins -path_delay min -scenes fast -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $sram_hold_target] {
    set pin [get_property $path endpoint]
    set setup [find_timing_paths -to $pin -path_delay max -scenes slow]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < $sram_setup_keep} {
        continue
    }
    insert_buffer -buffer_cell $sram_hold_buffer -load_pins $pin -buffer_name sram_hold -net_name sram_hold
    incr sram_buffers
}
puts "route_repair: $sram_buffers SRAM inputs under $sram_hold_target ps of hold at FF took a buffer each"

# Registers that capture an input port, short of their own hold target
set port_buffers 0
foreach path [find_timing_paths -from [all_inputs] -path_delay min -scenes fast -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $port_hold_target] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        continue
    }
    set setup [find_timing_paths -to $pin -path_delay max -scenes slow]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < $sram_setup_keep} {
        continue
    }
    insert_buffer -buffer_cell $sram_hold_buffer -load_pins $pin -buffer_name sram_hold -net_name sram_hold
    incr port_buffers
}
puts "route_repair: $port_buffers port captures under $port_hold_target ps of hold at FF took a buffer each"
detailed_placement
global_route -end_incremental

# A net is routed again when it is new, when its pins changed, or when
# one of its cells moved or was resized
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set placed [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $placed} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "route_repair: $rerouted nets to route again"

# ----------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------

set strip_blockages [close_pin_strips $block]
set_thread_count $route_threads
detailed_route -output_drc $report_dir/route_repair_drc.rpt -verbose 1
foreach blockage $strip_blockages {
    odb::dbObstruction_destroy $blockage
}

save_checkpoint route_repair def

# ----------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
puts "route_repair: after repair"
report_clock_skew
report_corner_slacks
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report_dir/route_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $report_dir/route_hold.txt
report_design_area

set violations 0
if {[file exists $report_dir/route_repair_drc.rpt]} {
    set drc [open $report_dir/route_repair_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
set metrics [open $build_dir/route_repair.json w]
puts $metrics [format {{"drc": %d, "rerouted": %d, "wns_ps": %.1f, "tns_ps": %.1f, "hold_ss_ps": %.1f, "hold_ff_ps": %.1f}} \
    $violations $rerouted [worst_slack_ps max slow] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [worst_slack_ps min slow] [worst_slack_ps min fast]]
close $metrics
