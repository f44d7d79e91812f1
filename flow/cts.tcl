# ----------------------------------------------------------------------
# cts.tcl  Clock trees, then setup and hold repair at SS and FF
# ----------------------------------------------------------------------

source flow/settings.tcl

load_checkpoint place_detail both

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own,
# clocked well apart from the registers, so their clock pins wait off
# the net until the register tree is built
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew

# ----------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------

# Leaf buffers of a clock: tree buffers that drive register clock pins
proc leaf_buffers {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                lappend pending $output
                foreach load [$output getITerms] {
                    if {[string match *DF* [[[$load getInst] getMaster] getName]]} {
                        lappend leaves $inst
                        break
                    }
                }
            }
        }
    }
    return $leaves
}

# Each SRAM gets a buffer of its own at its clock pins, fed from the
# parent net of the nearest leaf buffer, so that it is clocked with the
# registers around it. Hung straight on a leaf, an SRAM clock came
# 170 ps late, and a buffer beside the leaf with 70 um of M5 to the pins
# still 140 ps late.
set macro_pins {}
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    dict lappend macro_pins [list [$iterm getInst] $root_name] $iterm
}

set leaves_of {}
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set index 0
dict for {key iterms} $macro_pins {
    lassign $key macro root_name
    if {![dict exists $leaves_of $root_name]} {
        set leaves [leaf_buffers [$block findNet $root_name]]
        if {![llength $leaves]} {
            error "cts: $root_name has no register leaf for the SRAM clock pins"
        }
        dict set leaves_of $root_name $leaves
    }
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance inf
    foreach leaf [dict get $leaves_of $root_name] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    puts [format "cts: %s on %s, fed beside %s, %.1f um away" [plain_name $macro] \
        [$buffer getName] [plain_name $nearest] [um $nearest_distance]]
    incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "cts: before repair"
report_clock_skew
report_corner_slacks

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_corner_slacks
report_design_area

set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $report_dir/cts_hold.txt

set metrics [open $build_dir/cts.json w]
puts $metrics [format {{"wns_ps": %.1f, "tns_ps": %.1f, "hold_ss_ps": %.1f, "hold_ff_ps": %.1f}} \
    [worst_slack_ps max slow] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [worst_slack_ps min slow] [worst_slack_ps min fast]]
close $metrics

save_checkpoint cts def
