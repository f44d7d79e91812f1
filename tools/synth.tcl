# ----------------------------------------------------------------------
# synth.tcl  gatesyn script: RTL to mapped netlist
# ----------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR TOP SDC FILE..
# Liberty, barred cells and threads come from the environment (tools.mk).

lassign $argv out_dir top sdc_file
set rtl_files [lrange $argv 3 end]

set_thread_count $::env(THREADS)

# Libraries, slow corner, LVT first
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Scan flops are swapped in after the floorplan, and clock gates are
# only those the RTL instantiates
set_dont_use [concat $::env(DONT_USE) {SDF*}]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers pair by name with the RTL, and none holds its complement
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The macros are Liberty cells, even where a simulation model is listed
set macro_boxes {}
foreach file $rtl_files {
    set text [read [set channel [open $file]]]
    close $channel
    foreach master $::env(MACRO_MASTERS) {
        if {[regexp "module\\s+$master\\M" $text]} {
            lappend macro_boxes -blackbox $master
        }
    }
}

read_rtl -top $top {*}$macro_boxes {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# Nets the late change drives anew keep their names
source flow/eco_hooks.tcl
set_dont_touch [get_nets $eco_hooks]

# The metal-programmable cells stay as the RTL has them: both ties of
# each tie pair (16 revision bits and the count hook's input), the nets
# they drive, the count hook's OR gate and its output net
set metal_ties [get_cells -quiet {*tie.tie_high *tie.tie_low}]
set metal_nets [get_nets -quiet {*tie.high *tie.low}]
set metal_hook_gates [get_cells -quiet {*_hook.gate}]
puts "synth: [llength $metal_ties] tie cells, [llength $metal_nets] tie nets and [llength $metal_hook_gates] hook gates kept"
if {[llength $metal_ties] != 34 || [llength $metal_hook_gates] != 1 || [llength $metal_nets] < 16} {
    error "synth: 17 tie pairs, one hook gate and a net for each revision bit are expected"
}
set_dont_touch $metal_ties
set_dont_touch $metal_nets
set_dont_touch $metal_hook_gates
source flow/metal_hooks.tcl
set_dont_touch [get_nets $metal_hooks]

synthesize -stages $out_dir/synth_stages -words $out_dir/synth_words.txt -removed $out_dir/synth_removed.txt

write_netlist $out_dir/synth.v

# Reports
report_results
report_wns -max
report_tns -max
report_checks -path_count 5 -format end
report_cell_usage -flat
