# ----------------------------------------------------------------------
# eco.tcl  Late change on the routed base layout
# ----------------------------------------------------------------------

source flow/settings.tcl

set base_dir $::env(ECO_BASE_DIR)
set edits    $::env(ECO_EDITS)
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------
# Routed and filled base
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_corner_libraries
read_db $base_dir/final.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

read_spef $base_dir/route.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "eco: base before the change"
report_corner_slacks
set before [list [worst_slack_ps max slow] [worst_slack_ps min slow] [worst_slack_ps min fast]]

# Placement, masters and nets of the base, to count and route what changed
set placed_before {}
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
}

# ----------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------

# The hooks and the gates beside them are under dont_touch in the base,
# which the edits lift. The shared tie cells, the spare cells, their tie
# nets, the metal-programmable tie pairs, the count hook and its output
# net stay as they are.
source flow/metal_hooks.tcl
proc is_spare {name} {
    foreach pattern [concat {spare_* *tie.tie_* *tie.high *tie.low *_hook.gate} $::metal_hooks] {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && ![is_spare [$net getName]]} {
        lappend held_nets [$net getName]
        $net setDoNotTouch 0
    }
}
set held_insts {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ![string match TIE* [[$inst getMaster] getName]]
        && ![is_spare [$inst getName]]} {
        lappend held_insts [$inst getName]
        $inst setDoNotTouch 0
    }
}
puts "eco: dont_touch lifted from [llength $held_nets] nets and [llength $held_insts] cells"

global_route -start_incremental

# Names in the edits file are the netlist's, without escapes
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the layout"
    }
    return $inst
}

proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    return $pins
}

set new_cells {}
set tie_count 0

proc new_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
    foreach pin [output_pins $inst] {
        set net [odb::dbNet_create [ord::get_db_block] [db_name "${name}_$pin"]]
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $inst
    return $inst
}

# Net of an edit's reference: an existing pin, a port, a new cell's
# output or a constant
proc resolve {kind args} {
    switch $kind {
        pin {
            lassign $args name pin
            set net [[[find_inst $name] findITerm $pin] getNet]
        }
        new {
            lassign $args name pin
            set net [[[find_inst $name] findITerm $pin] getNet]
        }
        port {
            set net [[[ord::get_db_block] findBTerm [lindex $args 0]] getNet]
        }
        const {
            set master [expr {[lindex $args 0] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set tie [new_cell "eco_tie_[incr ::tie_count]" $master]
            set net [[$tie findITerm [expr {[lindex $args 0] ? "H" : "L"}]] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "eco: reference $kind $args has no net"
    }
    return $net
}

proc eco_cell {name master} {
    new_cell $name $master
}

# New registers are scan flops like every other
set new_registers {}
proc eco_register {name master clock} {
    set scan_master [dict get $::scan_twins [regsub {_ASAP7_75t_.*} $master ""]]
    set flavour [regsub {^.*_ASAP7_75t_} $master ""]
    set inst [new_cell $name ${scan_master}_ASAP7_75t_$flavour]
    lappend ::new_registers [list $inst $clock]
}

# The loads of a net move to the net of a reference
proc eco_redrive {name pin args} {
    set old [[[find_inst $name] findITerm $pin] getNet]
    set net [resolve {*}$args]
    if {$net eq $old} {
        return
    }
    foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach bterm [$old getBTerms] {
        $bterm disconnect
        $bterm connect $net
    }
}

proc eco_rewire {name pin args} {
    set iterm [[find_inst $name] findITerm $pin]
    set net [resolve {*}$args]
    $iterm disconnect
    $iterm connect $net
}

proc eco_port {name args} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [resolve {*}$args]
    $bterm disconnect
    $bterm connect $net
}

proc eco_connect {name pin args} {
    set iterm [[find_inst $name] findITerm $pin]
    $iterm connect [resolve {*}$args]
}

source $edits
puts "eco: [llength $new_cells] cells added by the edits, [llength $new_registers] of them registers"

# ----------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------

# Gates and buffers whose outputs no longer reach anything go, back
# through their inputs
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

proc is_logic {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    expr {![$master isBlock] && ![string match *DF* $name] && ![string match ICG* $name]
          && ![string match TAPCELL* $name] && ![string match FILLER* $name]}
}

set removed {}
set pending {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![has_loads $net]} {
        lappend pending $net
    }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $removed $net] || [has_loads $net] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![is_logic $driver] || [$driver isDoNotTouch]} {
        continue
    }
    set live 0
    foreach pin [output_pins $driver] {
        set output [[$driver findITerm $pin] getNet]
        if {$output ne "NULL" && [has_loads $output]} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            lappend inputs $input
        }
    }
    foreach pin [output_pins $driver] {
        set output [[$driver findITerm $pin] getNet]
        if {$output ne "NULL"} {
            dict set removed $output 1
            odb::dbNet_destroy $output
        }
    }
    if {$driver in $new_cells} {
        set new_cells [lsearch -all -inline -not -exact $new_cells $driver]
    }
    odb::dbInst_destroy $driver
    lappend pending {*}$inputs
}
puts "eco: [llength [dict keys $removed]] dead nets swept"

# ----------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------

# Each new cell starts at the mean place of the cells it connects to,
# new ones aside; cells placed later see those placed before
proc mean_place {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$other getAvgXY] found x y
            if {$found} {
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {!$count} {
        return ""
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] ne "NONE" && $round == 0} {
            continue
        }
        set place [mean_place $inst]
        if {$place ne ""} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [$inst getName] has no connected cell to be placed by"
    }
}

# ----------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------

# Clock gate or port behind a clock net
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [plain_name $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Each new register joins the leaf of the nearest register on the same
# clock, its scan enable net, and its chain right after it
set scan_inserts {}
set source_of {}
foreach entry $new_registers {
    lassign $entry inst clock
    lassign [$inst getLocation] x y
    set nearest ""
    set nearest_distance inf
    foreach other [$block getInsts] {
        if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]
            || [is_spare [$other getName]]} {
            continue
        }
        set leaf [[$other findITerm CLK] getNet]
        if {$leaf eq "NULL"} {
            continue
        }
        if {![dict exists $source_of $leaf]} {
            dict set source_of $leaf [clock_source $leaf]
        }
        if {[dict get $source_of $leaf] ne $clock} {
            continue
        }
        set next_scan ""
        set output [[$other findITerm QN] getNet]
        if {$output eq "NULL"} {
            continue
        }
        foreach load [$output getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} {
                set next_scan $load
            }
        }
        if {$next_scan eq ""} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
            set nearest_next $next_scan
        }
    }
    if {$nearest eq ""} {
        error "eco: no register on clock $clock for [$inst getName]"
    }
    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    [$inst findITerm SI] connect [[$nearest findITerm QN] getNet]
    $nearest_next disconnect
    $nearest_next connect [[$inst findITerm QN] getNet]
    lappend scan_inserts [list [plain_name $inst] [plain_name $nearest]]
    puts [format "eco: %s on the leaf of %s, %.1f um away, scan after it" [plain_name $inst] \
        [plain_name $nearest] [um $nearest_distance]]
}

# The chain list gains one flop in each chain that took one. A chain is
# found by walking back from the flop to its scan input port.
proc chain_of {flop_name} {
    set net [[[find_inst $flop_name] findITerm SI] getNet]
    for {set step 0} {$step < 20000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[regexp {scan_in\[(\d+)\]} [$bterm getName] -> chain]} {
                return $chain
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco: the chain of $flop_name breaks off"
        }
        set input [expr {[string match SDFH* [[$driver getMaster] getName]] ? "SI" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    error "eco: the chain of $flop_name does not end"
}

set added_to {}
foreach insert $scan_inserts {
    dict incr added_to [chain_of [lindex $insert 0]]
}
set chains_in [open $base_dir/scan_chains.txt]
set chains_out [open $build_dir/scan_chains.txt w]
foreach line [split [string trimright [read $chains_in]] "\n"] {
    if {[regexp {^(\d+)(\s+)(\S+)(\s+)(\d+)(.*)$} $line -> chain gap1 clock gap2 flops rest]
        && [dict exists $added_to $chain]} {
        set line [format "%-6d %-9s %7d%s" $chain $clock [expr {$flops + [dict get $added_to $chain]}] $rest]
    }
    puts $chains_out $line
}
close $chains_in
close $chains_out

# ----------------------------------------------------------------------
# Legal places, with every base cell held
# ----------------------------------------------------------------------

# Fill gives way only beside the cells that need sites, within a micron
# along their rows
proc clear_fill_around {insts} {
    set block [ord::get_db_block]
    set reach [dbu 1.0]
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    set cleared 0
    foreach fill [$block getInsts] {
        if {[[$fill getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$fill getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $fill
                incr cleared
                break
            }
        }
    }
    return $cleared
}

# Cells that are new or resized since the base may move; every other
# cell is held where it is
proc legalize_changed {} {
    set held {}
    set movable {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set placed [dict exists $::placed_before $name]
        if {$placed && [lindex [dict get $::placed_before $name] 1] eq [[$inst getMaster] getName]} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        } else {
            lappend movable $inst
        }
    }
    puts "eco: [clear_fill_around $movable] fill cells give way to [llength $movable] cells"
    detailed_placement
    foreach entry $held {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

# Nets that are new, whose pins changed, or one of whose cells is new,
# moved or resized since the last routing
proc changed_nets {placed_ref nets_ref} {
    upvar $placed_ref placed_then
    upvar $nets_ref nets_then
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set placed [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $placed_then $name] && [dict get $placed_then $name] eq $placed} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $nets_then $name] || [dict get $nets_then $name] != [llength [$net getITerms]])} {
            dict set touched $name $net
        }
    }
    return $touched
}

proc snapshot {placed_ref nets_ref} {
    upvar $placed_ref placed
    upvar $nets_ref nets
    set placed {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    foreach net [[ord::get_db_block] getNets] {
        dict set nets [$net getName] [llength [$net getITerms]]
    }
}

# Global route of the changed nets, then detailed route of them alone
proc route_changed {touched report} {
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set strip_blockages [close_pin_strips [ord::get_db_block]]
    set_thread_count $::route_threads
    detailed_route -output_drc $report -verbose 1
    foreach blockage $strip_blockages {
        odb::dbObstruction_destroy $blockage
    }
}

proc extract_and_time {label} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/route.spef
    read_spef $::build_dir/route.spef
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
    puts "eco: $label"
    report_corner_slacks
}

legalize_changed
global_route -end_incremental
set touched [changed_nets placed_before nets_before]
set rerouted_nets $touched
puts "eco: [dict size $touched] nets to route after the edits"
route_changed $touched $report_dir/eco_drc.rpt
extract_and_time "after the edits, routed"

# ----------------------------------------------------------------------
# Repair on the extracted routes
# ----------------------------------------------------------------------

# Each repair runs only where the change left a miss, since a repair of a
# layout that meets its limits also resizes cells on paths that met
snapshot placed_repair nets_repair
global_route -start_incremental
repair_design
# Setup aims 13 ps past zero: the sign-off figure lies about 13 ps above
# the flow's, and at 10 ps the change signed off 0.2 ps short of release
# 1.1's +24.5 ps. The repair first changes cells of the failing paths
# alone, a few at a time (-few_cells): sized all together, it changed 51
# cells' threshold voltage, most on paths that met, and took the change
# past its budget (254). What that leaves is sized up with every cell
# keeping its threshold, to 1 ps past zero; with thresholds kept from
# the start, the repair ended 179 ps short on the new add.
set eco_setup_margin 13
if {[worst_slack_ps max slow] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -few_cells
}
if {[worst_slack_ps max slow] < 1} {
    set_opt_config -keep_sizing_vt 1
    repair_timing -setup -setup_margin 1
    set_opt_config -keep_sizing_vt 0
}
if {[worst_slack_ps min fast] < $late_hold_margin} {
    repair_timing -hold -hold_margin $late_hold_margin
}
legalize_changed
global_route -end_incremental
set touched [changed_nets placed_repair nets_repair]
if {[dict size $touched]} {
    puts "eco: [dict size $touched] nets to route after the repair"
    route_changed $touched $report_dir/eco_repair_drc.rpt
    set rerouted_nets [dict merge $rerouted_nets $touched]
    extract_and_time "after the repair, routed"
}

# ----------------------------------------------------------------------
# Counts against the base
# ----------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set kept_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set kept_names $name 1
    if {![dict exists $placed_before $name]} {
        incr added
        continue
    }
    lassign [dict get $placed_before $name] location master
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
set removed_cells 0
dict for {name entry} $placed_before {
    if {![dict exists $kept_names $name] && ![string match FILLER* $name]} {
        incr removed_cells
    }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed_cells removed, [dict size $rerouted_nets] nets routed again"

# Fill goes back into the gaps, under names of its own
filler_placement -prefix ECO_FILL_ $filler_masters
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report_dir/eco_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $report_dir/eco_hold.txt

set violations 0
foreach file [list $report_dir/eco_drc.rpt $report_dir/eco_repair_drc.rpt] {
    if {[file exists $file]} {
        set drc [open $file]
        incr violations [regexp -all -line {^\s*violation type:} [read $drc]]
        close $drc
    }
}
set metrics [open $build_dir/eco.json w]
puts $metrics [format {{"cells_added": %d, "cells_resized": %d, "cells_moved": %d, "cells_removed": %d, "nets_rerouted": %d, "drc": %d, "wns_before_ps": %.1f, "hold_ss_before_ps": %.1f, "hold_ff_before_ps": %.1f, "wns_ps": %.1f, "hold_ss_ps": %.1f, "hold_ff_ps": %.1f}} \
    $added $resized $moved $removed_cells [dict size $rerouted_nets] $violations {*}$before \
    [worst_slack_ps max slow] [worst_slack_ps min slow] [worst_slack_ps min fast]]
close $metrics
