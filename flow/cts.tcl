# ----------------------------------------------------------------------
# cts.tcl  Clock trees, then setup repair at SS
# ----------------------------------------------------------------------

source flow/settings.tcl

load_checkpoint place_detail both

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# SRAM clock gates off the tree
# ----------------------------------------------------------------------

# Each SRAM clock pin is driven by a clock gate of its own, opened by
# that pin's access. Built with the registers, the gates' clock inputs
# would be timed as sinks at the registers' latency and the macros
# clocked a gate's delay after them, so the gates wait off the net and
# get a tree of their own once the register tree is built.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        set gate ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: [plain_name $inst]/$pin is not driven by a clock gate"
        }
        if {[llength [$net getITerms]] != 2} {
            error "cts: [plain_name $gate] drives more than [plain_name $inst]/$pin"
        }
        set clock_iterm [$gate findITerm CLK]
        lappend sram_gates [list $gate $iterm [[$clock_iterm getNet] getName]]
        $clock_iterm disconnect
    }
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off the tree"

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew

# ----------------------------------------------------------------------
# Taps by arrival
# ----------------------------------------------------------------------

# Arrivals are the midpoint of the early and late clock at a pin, as the
# sign-off's clock check takes them, at the slow corner, in ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mid_arrival {pin {scene slow}} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Mean arrival at the registers of clk, as the port budgets take it
proc register_mean {{scene slow}} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set cell [[$pin instance] cell]
        if {[string match ICG* [get_name $cell]]} {
            continue
        }
        set time [mid_arrival $pin $scene]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    expr {$sum / $count}
}

set mean_before [register_mean]
puts [format "cts: mean register arrival %.1f ps at SS" $mean_before]

# ----------------------------------------------------------------------
# SRAM clock tree
# ----------------------------------------------------------------------

# The SRAM clock gates get a balanced tree of their own, rooted at a
# buffer on the clock port's net beside the register tree's root, so
# that every SRAM pin is clocked ahead of the registers by about the
# same time. An SRAM clocked after its write registers turned the SRAM
# views' 50 ps hold into about 2,800 hold buffers on the write pins (run
# 006d); clocked ahead, write paths meet hold from the launching register
# alone, and the 218 ps read paths gain the same time. Each gate sits at
# its pin and drives it alone.
set gate_master [[ord::get_db] findMaster $sram_gate_master]
set root_inst [$block findInst $clock_root_name]
if {$root_inst eq "NULL"} {
    error "cts: no register tree root $clock_root_name"
}
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_clock_root]
lassign [$root_inst getLocation] root_x root_y
$sram_root setLocation $root_x $root_y
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect [[$root_inst findITerm A] getNet]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$sram_root findITerm Y] connect $sram_net
foreach entry $sram_gates {
    lassign $entry gate iterm root_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    $gate swapMaster $gate_master
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $sram_net
    [$iterm getNet] setSigType CLOCK
}
clock_tree_synthesis -buf_list $clock_buffers -clk_nets sram_clock -max_skew $sram_clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM pins' offsets from the registers' mean at SS
proc sram_offsets {sram_gates mean} {
    set offsets {}
    foreach entry $sram_gates {
        lassign $entry gate iterm root_name
        set pin [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
        lappend offsets [expr {[mid_arrival $pin] - $mean}]
    }
    return $offsets
}

# The two trees' depths follow the placement, and the SRAM tree alone
# cannot come earlier than its own depth allows. Where the latest SRAM
# pin is not ahead of the registers' mean by sram_clock_lead, the
# register tree gets one buffer more at its root, which delays every
# register alike and leaves the SRAM tree as it is.
set mean_after [register_mean]
set offsets [sram_offsets $sram_gates $mean_after]
puts [format "cts: SRAM pins %+.1f to %+.1f ps from the registers' mean (%.1f ps) at SS" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean_after]
set delays 0
while {[tcl::mathfunc::max {*}$offsets] > -$sram_clock_lead && $delays < 2} {
    set root_net [[$root_inst findITerm A] getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] "clock_root_delay_$delays"]
    $delay setLocation $root_x $root_y
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block "clock_root_delayed_$delays"]
    $delayed setSigType CLOCK
    [$root_inst findITerm A] disconnect
    [$root_inst findITerm A] connect $delayed
    [$delay findITerm A] connect $root_net
    [$delay findITerm Y] connect $delayed
    incr delays
    estimate_parasitics -placement
    set mean_after [register_mean]
    set offsets [sram_offsets $sram_gates $mean_after]
    puts [format "cts: register tree delayed by %d buffers at its root; SRAM pins %+.1f to %+.1f ps from the registers' mean (%.1f ps) at SS" \
        $delays [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean_after]
}

# ----------------------------------------------------------------------
# Input capture registers
# ----------------------------------------------------------------------

# A port's minimum input delay is 0 at the registers' mean arrival, so a
# register that captures an input port and is clocked after the mean
# needs hold padding on the port's path (2,256 buffers in run 007, whose
# ingress registers hang under gated branches 12 to 27 ps after the
# mean). A clock gate whose registers mostly capture input ports, or a
# leaf buffer whose registers nearly all do, is fed one buffer level
# higher, unless its registers already come half of input_capture_lead
# ahead of the mean. So is any other clock gate whose registers come more
# than gated_branch_limit after the mean at FF: the tree builder leaves
# some gated branches late, and a direct copy from a free or earlier
# branch into them then needs hold padding. A level is about 45 ps at SS, which keeps them
# within the clock check's window around the mean.
set capture_registers {}
foreach port [get_ports $input_capture_ports] {
    if {[get_property $port direction] ne "input"} {
        continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        dict set capture_registers [get_full_name [$pin instance]] 1
    }
}
# Registers that move with the captures: the pass-through's second stage,
# whose only path in is a direct copy from the first
foreach inst [$block getInsts] {
    foreach pattern $input_capture_followers {
        if {[string match $pattern [plain_name $inst]] && [string match *DF* [[$inst getMaster] getName]]} {
            dict set capture_registers [plain_name $inst] 1
        }
    }
}
# Registers under a clock gate, through its own tree
proc gated_registers {gate} {
    set pending [list [[$gate findITerm GCLK] getNet]]
    set registers {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set master [[[$load getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[[$load getInst] findITerm Y] getNet]
            } elseif {[string match *DF* $master]} {
                lappend registers [$load getInst]
            }
        }
    }
    return $registers
}

# Registers that a leaf buffer clocks
proc leaf_registers {buffer} {
    set registers {}
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$load isOutputSignal] && [string match *DF* [[[$load getInst] getMaster] getName]]} {
            lappend registers [$load getInst]
        }
    }
    return $registers
}

# Clock gates (other than the SRAMs') and leaf buffers, with the
# registers each clocks and the least share of input captures among them
# that moves it
set sram_gate_names [lmap entry $sram_gates {plain_name [lindex $entry 0]}]
set mean_fast [register_mean fast]
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        if {[plain_name $inst] in $sram_gate_names} {
            continue
        }
        lappend candidates [list $inst CLK [gated_registers $inst] 0.5]
    } elseif {[string match clkbuf_* [$inst getName]] && [string match BUF* $master]} {
        set registers [leaf_registers $inst]
        if {[llength $registers]} {
            lappend candidates [list $inst A $registers $input_capture_leaf_share]
        }
    }
}

set moved {}
foreach candidate $candidates {
    lassign $candidate inst pin_name registers share
    if {![llength $registers]} {
        continue
    }
    set captures 0
    set times {}
    foreach register $registers {
        if {[dict exists $capture_registers [plain_name $register]]} {
            incr captures
        }
        set time [mid_arrival [get_pins [plain_name $register]/CLK]]
        if {$time ne ""} {
            lappend times $time
        }
    }
    # Registers of clk only
    if {[llength $times] < [llength $registers]} {
        continue
    }
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean_after}]
    if {$captures >= $share * [llength $registers]} {
        if {$offset < -$input_capture_lead / 2.0} {
            continue
        }
    } elseif {$pin_name ne "CLK"} {
        continue
    } else {
        # A gated branch that comes late at FF, whatever its registers
        # capture: its wires weigh more there than at SS
        set fast_times [lmap register $registers {mid_arrival [get_pins [plain_name $register]/CLK] fast}]
        set fast_offset [expr {[tcl::mathop::+ {*}$fast_times] / [llength $fast_times] - $mean_fast}]
        if {$fast_offset <= $gated_branch_limit} {
            continue
        }
    }
    # One buffer level up: the net that feeds the present driver
    set clock_iterm [$inst findITerm $pin_name]
    set driver ""
    foreach iterm [[$clock_iterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set net [[$driver findITerm A] getNet]
    set old_net [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect $net
    lappend moved [list $inst $registers $captures $offset $driver $clock_iterm $old_net]
}
estimate_parasitics -placement

# A move that takes any of its registers further ahead than
# input_capture_limit is taken back, to stay within the clock check's
# window of 5% of the period (45.45 ps) around the mean. The placement's
# estimate reads the moved registers up to 11 ps later than the routes
# do: with a limit of 38 ps, an ingress register came 47.9 ps ahead at
# sign-off.
set kept 0
foreach entry $moved {
    lassign $entry inst registers captures offset driver clock_iterm old_net
    set times [lmap register $registers {mid_arrival [get_pins [plain_name $register]/CLK]}]
    set mean_now [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [expr {[tcl::mathfunc::min {*}$times] - $mean_after}]
    if {$earliest < -$input_capture_limit} {
        $clock_iterm disconnect
        $clock_iterm connect $old_net
        set verdict "taken back"
    } else {
        set verdict "kept"
        incr kept
    }
    puts [format "cts: %s (%d registers, %d capture inputs) fed above %s: %+.1f ps from the mean (earliest %+.1f), was %+.1f; %s" \
        [plain_name $inst] [llength $registers] $captures [plain_name $driver] \
        [expr {$mean_now - $mean_after}] $earliest $offset $verdict]
}
# A tree buffer that a move left without loads goes
set idle_buffers 0
set old_nets {}
foreach entry $moved {
    lassign $entry inst registers captures offset driver clock_iterm old_net
    if {[$clock_iterm getNet] ne $old_net} {
        dict set old_nets [$old_net getName] $old_net
    }
}
foreach old_net [dict values $old_nets] {
    set loads 0
    set old_driver ""
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old_driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {!$loads && $old_driver ne "" && [string match BUF* [[$old_driver getMaster] getName]]} {
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $old_net
        incr idle_buffers
    }
}
estimate_parasitics -placement
puts [format "cts: %d of %d gates and leaves moved, %d tree buffers left idle removed; mean register arrival %.1f ps at SS" \
    $kept [llength $moved] $idle_buffers [register_mean]]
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

# Setup after the tree on L and R cells alone. With SLVT allowed this
# repair swapped 13,101 cells to another threshold and left 4.1% SLVT at
# the end, against 2.9% in release 1.1; without it the final layout had
# 0.8% SLVT, fewer cells and 10 ps more setup slack. The repair on the
# global routes may still use SLVT.
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE)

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
