# ----------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location, and the scan enable tree
# ----------------------------------------------------------------------

source flow/settings.tcl

load_checkpoint place_global

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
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
        set master [[$driver getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set iterm [$driver findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return ""
        }
        set net [$iterm getNet]
    }
    return ""
}

set domains {}
set location {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk ring_clk}} {
        error "scan_stitch: [plain_name $inst] is clocked from '$clock', not clk or ring_clk"
    }
    dict lappend domains $clock $inst
    lassign [$inst getLocation] x y
    dict set location $inst [list [um $x] [um $y]]
}

# ----------------------------------------------------------------------
# Units of one or two flops
# ----------------------------------------------------------------------

# A synchronizer's first stage shifts straight into its second stage,
# so it never ends a chain and feeds no other flop
set by_name {}
dict for {clock insts} $domains {
    foreach inst $insts {
        dict set by_name [plain_name $inst] $inst
    }
}

proc chain_units {insts} {
    set units {}
    set paired {}
    foreach inst $insts {
        set name [plain_name $inst]
        if {![regexp $::sync_first_stage $name]} {
            continue
        }
        set second [regsub {\.stage1} $name {.stage2}]
        if {![dict exists $::by_name $second] || [dict get $::by_name $second] ni $insts} {
            error "scan_stitch: synchronizer stage $name has no second stage $second in its domain"
        }
        set second [dict get $::by_name $second]
        lappend units [list $inst $second]
        lappend paired $inst $second
    }
    foreach inst $insts {
        if {$inst ni $paired} {
            lappend units [list $inst]
        }
    }
    return $units
}

proc unit_x {unit} { lindex [dict get $::location [lindex $unit 0]] 0 }
proc unit_y {unit} { lindex [dict get $::location [lindex $unit 0]] 1 }

proc west_first {a b} {
    set ax [unit_x $a]
    set bx [unit_x $b]
    expr {$ax < $bx ? -1 : $ax > $bx}
}

# Serpentine over horizontal bands, upward or downward
proc serpentine {units upward} {
    set bands {}
    foreach unit $units {
        dict lappend bands [expr {int(floor([unit_y $unit] / $::chain_band))}] $unit
    }
    set order [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set order [lreverse $order]
    }
    set result {}
    set eastward 1
    foreach band $order {
        set row [lsort -command west_first [dict get $bands $band]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend result {*}$row
        set eastward [expr {!$eastward}]
    }
    return $result
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength $unit]
    }
    return $count
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# clk flops are cut into vertical strips of equal length, one a chain.
# Each chain climbs the west half of its strip and comes down the east
# half, so it starts and ends near the scan pins on the south edge.
set chains {}
set core_units [lsort -command west_first [chain_units [dict get $domains clk]]]
set total [flop_count $core_units]
set first 0
set taken 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set goal [expr {round(double($total) * ($chain + 1) / $core_chains)}]
    set strip {}
    while {$taken < $goal && $first < [llength $core_units]} {
        set unit [lindex $core_units $first]
        lappend strip $unit
        incr taken [llength $unit]
        incr first
    }
    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $strip $half end] 0]]
    dict set chains $chain [list clk $order]
}

# ring_clk flops form one chain
dict set chains $ring_chain [list ring_clk [serpentine [chain_units [dict get $domains ring_clk]] 1]]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first .. last"]
set orphans {}
dict for {chain entry} $chains {
    lassign $entry clock units
    set flops [concat {*}$units]
    if {![llength $flops]} {
        error "scan_stitch: chain $chain on $clock is empty"
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The scan output leaves its tie cell for the last flop's output
    set scan_out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        lappend orphans $old
    }
    $scan_out connect $previous

    puts $report [format "%-6d %-9s %7d  %s .. %s" $chain $clock [llength $flops] \
        [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
}
close $report

# ----------------------------------------------------------------------
# Write mask ties
# ----------------------------------------------------------------------

# Synthesis drives every register file's write mask from one tie cell,
# and the repair would give each of the 1,152 pins a tie of its own. The
# mask pins of a macro stand together on its pin edge at a 0.144 um
# pitch, so one tie serves a run of consecutive pins there. The kit gives
# tie cells no load limit; eight 5 fF pins stay within the 46 fF that an
# INVx1 may drive at SS. The nets are kept whole under dont_touch.
set tie_pins_per_cell 8
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
set tie_index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set mask_pins {}
    foreach iterm [$inst getITerms] {
        if {[string match {wmask_in*} [[$iterm getMTerm] getName]]} {
            lassign [$iterm getAvgXY] found x y
            lappend mask_pins [list $y $x $iterm]
        }
    }
    set mask_pins [lsort -real -index 0 $mask_pins]
    for {set first 0} {$first < [llength $mask_pins]} {incr first $tie_pins_per_cell} {
        set group [lrange $mask_pins $first [expr {$first + $tie_pins_per_cell - 1}]]
        set middle [lindex $group [expr {[llength $group] / 2}]]
        lassign $middle y x
        set tie [odb::dbInst_create $block $tie_master "mask_tie_$tie_index"]
        set net [odb::dbNet_create $block "mask_tie_net_$tie_index"]
        [$tie findITerm H] connect $net
        foreach entry $group {
            set iterm [lindex $entry 2]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            if {$old ne "NULL" && $old ni $orphans && ![llength [$old getBTerms]]} {
                lappend orphans $old
            }
        }
        # Beside the pin edge, outside the halo
        set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
        set pin_x [expr {$x + $side * [dbu [expr {$macro_halo + 0.5}]]}]
        $tie setLocation $pin_x $y
        $tie setPlacementStatus PLACED
        set_dont_touch [get_nets [$net getName]]
        set_dont_touch [get_cells [$tie getName]]
        incr tie_index
    }
}
puts "scan_stitch: $tie_index write mask ties of $tie_pins_per_cell pins"

# ----------------------------------------------------------------------
# Other constant inputs
# ----------------------------------------------------------------------

# Synthesis drives every other constant input from one tie cell of each
# value, and the repair would give each pin a tie of its own: 660
# registers of the completion records hold bits that are always 0, and
# the SRAM clock gates have no scan enable. Each tie serves the eight
# nearest pins instead, placed among them and kept whole.
set shared_ties 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] || [string match mask_tie_* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    # Register and clock gate inputs; other loads stay on the tie
    set loads {}
    foreach iterm [$net getITerms] {
        set load_master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([string match *DF* $load_master] || [string match ICG* $load_master])} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $tie_pins_per_cell} {
        continue
    }
    set tie_master_here [$inst getMaster]
    set pin_name [$output getMTerm]
    while {[llength $loads]} {
        # The lowest remaining pin and its nearest neighbours
        set loads [lsort -real -index 1 $loads]
        lassign [lindex $loads 0] x0 y0
        set ranked {}
        foreach load $loads {
            lassign $load x y
            lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $load]
        }
        set ranked [lsort -real -index 0 $ranked]
        set group [lmap entry [lrange $ranked 0 [expr {$tie_pins_per_cell - 1}]] {lindex $entry 1}]
        set loads [lmap entry [lrange $ranked $tie_pins_per_cell end] {lindex $entry 1}]
        set tie [odb::dbInst_create $block $tie_master_here "const_tie_$shared_ties"]
        set tie_net [odb::dbNet_create $block "const_tie_net_$shared_ties"]
        [$tie findITerm [$pin_name getName]] connect $tie_net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load x y iterm
            $iterm disconnect
            $iterm connect $tie_net
            incr sum_x $x
            incr sum_y $y
        }
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
        set_dont_touch [get_nets [$tie_net getName]]
        set_dont_touch [get_cells [$tie getName]]
        incr shared_ties
    }
    if {$net ni $orphans} {
        lappend orphans $net
    }
}
puts "scan_stitch: $shared_ties ties for other constant inputs, $tie_pins_per_cell pins each at most"

# Tie cells and buffers that drove the scan outputs or the write masks now drive nothing
while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend orphans $input
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------

# Port buffers first, so that the scan enable net has a cell driver that
# the repair can build a tree from
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

global_connect

# Largest load of one scan enable net after the repair
set enable_loads {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict incr enable_loads [[$iterm getNet] getName]
    }
}
puts "scan_stitch: scan enable reaches the flops over [dict size $enable_loads] nets,\
    at most [tcl::mathfunc::max {*}[dict values $enable_loads]] flops on one"

save_checkpoint scan_stitch def verilog
