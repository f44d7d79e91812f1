# ----------------------------------------------------------------------
# metal_slack.tcl  Setup and hold at the metal change's endpoints
# ----------------------------------------------------------------------

source flow/settings.tcl

set ::clock_tree_built 1
read_corner_libraries
read_db $build_dir/final.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
read_spef $build_dir/route.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Worst setup at SS and hold at FF of each endpoint that exists here
set out [open $::env(METAL_SLACK_OUT) w]
foreach name [split [string trim [read [set channel [open $::env(METAL_ENDPOINTS)]]]] "\n"] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        puts $out "$name missing"
        continue
    }
    set path_setup [find_timing_paths -to $pin -path_delay max -scenes slow]
    set path_hold [find_timing_paths -to $pin -path_delay min -scenes fast]
    set setup [expr {[llength $path_setup] ? [get_property [lindex $path_setup 0] slack] : "none"}]
    set hold [expr {[llength $path_hold] ? [get_property [lindex $path_hold 0] slack] : "none"}]
    puts $out "$name $setup $hold"
}
close $out
