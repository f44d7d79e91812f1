# ----------------------------------------------------------------------
# metal_finish.tcl  Metal change: final views, extraction and timing
# ----------------------------------------------------------------------

source flow/settings.tcl

set ::clock_tree_built 1
read_corner_libraries
read_layers
read_def $build_dir/routed.def
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
set_propagated_clock [all_clocks]

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "metal_finish: after the change"
report_corner_slacks

# Endpoints behind the touched nets, for the timing before and after
set block [ord::get_db_block]
set pins {}
set names [split [string trim [read [set channel [open $build_dir/touched_nets.txt]]]] "\n"]
close $channel
foreach name $names {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
        }
    }
}
set endpoints {}
if {[llength $pins]} {
    foreach pin [get_fanout -from $pins -endpoints_only -flat] {
        lappend endpoints [get_full_name $pin]
    }
}
set out [open $build_dir/endpoints.txt w]
foreach endpoint [lsort -unique $endpoints] {
    puts $out $endpoint
}
close $out
puts "metal_finish: [llength [lsort -unique $endpoints]] endpoints behind [llength $names] touched nets"

set metrics [open $build_dir/metal.json w]
puts $metrics [format {{"nets_rerouted": %d, "endpoints": %d, "wns_ps": %.1f, "hold_ss_ps": %.1f, "hold_ff_ps": %.1f}} \
    [llength $names] [llength [lsort -unique $endpoints]] \
    [worst_slack_ps max slow] [worst_slack_ps min slow] [worst_slack_ps min fast]]
close $metrics
