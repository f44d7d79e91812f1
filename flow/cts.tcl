# ----------------------------------------------------------------------
# cts.tcl  Clock trees, then setup repair at SS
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
# tree some levels above the nearest leaf buffer. Hung straight on a
# leaf, an SRAM clock came 170 ps late, and a buffer fed from the leaf's
# own input still came 43 ps after the registers at FF, which the SRAM
# views' 50 ps hold made into about 2,800 hold buffers on the write
# pins. Two levels above the leaf, the SRAMs are clocked a little ahead
# of their registers: write paths then meet hold from the launching
# register alone, and the 218 ps read paths gain the same time.
set sram_clock_levels 3

# Clock net some buffer levels above a leaf buffer's input
proc tree_net_above {leaf levels} {
    set net [[$leaf findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}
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
    [$buffer findITerm A] connect [tree_net_above $nearest $sram_clock_levels]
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

# ----------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so
# neighbours in a chain often hang on different leaves, and gated
# branches arrive up to 25 ps after free ones. Each chain is ordered
# again so that the flops of one leaf follow each other: it visits the
# leaves in the order it first met them, and keeps its old order within
# a leaf. A link then stays under one leaf except where the chain
# changes leaf, and needs no hold buffer.

# Next flop of a chain: the scan input behind this net, through buffers
# and inverters
proc next_in_chain {net} {
    set pending [list $net]
    for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master] || [string match INV* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set pending $next
    }
    return ""
}

proc chain_flops {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[set flop [next_in_chain $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

# Nets whose only loads were scan links that moved
proc sweep_dead_buffers {nets} {
    set destroyed {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        dict set destroyed $net 1
        lappend nets $input
    }
}

set chain_count [expr {$core_chains + 1}]
set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first .. last"]
set leaf_changes 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [chain_flops $chain]
    if {![llength $flops]} {
        error "cts: scan chain $chain has no flops"
    }

    # Units as stitched: a synchronizer's first stage with its second
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        if {[regexp $sync_first_stage [plain_name $flop]]} {
            lappend units [list $flop [lindex $flops [incr index]]]
        } else {
            lappend units [list $flop]
        }
    }

    # Leaves in the order the chain meets them
    set leaves {}
    foreach unit $units {
        dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set order [concat {*}[dict values $leaves]]
    set flops [concat {*}$order]
    incr leaf_changes [expr {[dict size $leaves] - 1}]

    # Links again, straight from each scan output to the next scan input
    set first_net [[[lindex [lindex $units 0] 0] findITerm SI] getNet]
    set scan_out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    set out_buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_buffer [$iterm getInst]
        }
    }
    set old_nets {}
    foreach flop $flops {
        lappend old_nets [[$flop findITerm SI] getNet]
        [$flop findITerm SI] disconnect
    }
    set previous $first_net
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    if {$out_buffer ne ""} {
        set tail [$out_buffer findITerm A]
        lappend old_nets [$tail getNet]
        $tail disconnect
        $tail connect $previous
    } else {
        $scan_out disconnect
        $scan_out connect $previous
        lappend old_nets $out_net
    }
    sweep_dead_buffers [lsort -unique $old_nets]

    set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    puts $report [format "%-6d %-9s %7d  %s .. %s" $chain $clock [llength $flops] \
        [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
}
close $report
puts "cts: scan chains ordered by clock leaf, $leaf_changes changes of leaf"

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

# Hold waits for the global routes. On the placement estimate an SRAM
# clock wire read twice its extracted delay, and the repair here padded
# about 1,500 ends that met hold by 10 ps or more once routed.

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
