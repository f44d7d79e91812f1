# ----------------------------------------------------------------------
# spares.tcl  Spare-cell islands and metal tie pairs, fixed in place
# ----------------------------------------------------------------------
#
# Runs after the first global placement and the scan stitch, and before
# the repair and the legal placement, which place every other cell
# around what this stage fixes (design specification, section 13).
#
# - A cluster of islands around the count-update stage, whose registers
#   are found by name, and a uniform grid of islands elsewhere.
# - Each island holds the kinds and counts of spare_island, in
#   spare_island_rows abutted rows, with every input tied low by its
#   row's own tie cell and every output left open.
# - Each tie pair's two cells (the revision bits and the count hook's
#   input) stand side by side where the placer put the one in use, and
#   the count hook's gate is kept.
# Every cell placed here is fixed (FIRM in the database, FIXED in DEF)
# and under dont_touch, and so is every
# tie net, so that no repair, hold fix or later change takes, moves or
# removes one. Spare flip-flops are not clocked and join no scan chain.

source flow/settings.tcl

load_checkpoint scan_stitch

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Rows, and what a spare must not overlap
# ----------------------------------------------------------------------

# One entry for each row height; rows cut by macros share a height, and
# the macros' keep-out covers the gaps between them
set site_dbu [dbu $site_width]
set row_by_y {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_box [$row getBBox]
    if {[dict exists $row_by_y $row_y]} {
        lassign [dict get $row_by_y $row_y] y x0 x1 orient
        dict set row_by_y $row_y [list $row_y [expr {min($x0, [$row_box xMin])}] \
                                       [expr {max($x1, [$row_box xMax])}] $orient]
    } else {
        dict set row_by_y $row_y [list $row_y [$row_box xMin] [$row_box xMax] [$row getOrient]]
    }
}
set rows [lsort -integer -index 0 [dict values $row_by_y]]
set row_count [llength $rows]

# Macros with their halos, and every fixed cell (taps): rectangles in dbu
set keep_out {}
set fixed_cells {}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend fixed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# A rectangle is free when it lies in the core rows and overlaps no
# macro, hard blockage, fixed cell or earlier spare
proc is_free {box} {
    foreach other [concat $::keep_out $::fixed_cells] {
        if {[overlaps $box $other]} {
            return 0
        }
    }
    return 1
}

# The row at or just below a height, by index
proc row_at {y} {
    set best 0
    for {set index 0} {$index < $::row_count} {incr index} {
        if {[lindex $::rows $index 0] <= $y} {
            set best $index
        }
    }
    return $best
}

# ----------------------------------------------------------------------
# One island's layout: cells into rows, widest first into the shortest
# ----------------------------------------------------------------------

set island_masters {}
dict for {master_name count} $spare_island {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    for {set k 0} {$k < $count} {incr k} {
        lappend island_masters $master
    }
}
set tie_master [$db findMaster $spare_tie_master]

set by_width {}
foreach master $island_masters {
    lappend by_width [list [$master getWidth] $master]
}
set by_width [lsort -integer -decreasing -index 0 $by_width]
set row_cells {}
set row_widths {}
for {set r 0} {$r < $spare_island_rows} {incr r} {
    lappend row_cells [list $tie_master]
    lappend row_widths [$tie_master getWidth]
}
foreach entry $by_width {
    set shortest 0
    for {set r 1} {$r < $spare_island_rows} {incr r} {
        if {[lindex $row_widths $r] < [lindex $row_widths $shortest]} {
            set shortest $r
        }
    }
    lset row_cells $shortest [concat [lindex $row_cells $shortest] [list [lindex $entry 1]]]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $entry 0]}]
}
set island_width 0
foreach width $row_widths {
    set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {$spare_island_rows * [dbu $row_height]}]

# The lowest row index and left edge of a free island near a centre, in
# dbu, searching outward in whole sites and then in rows
proc find_island_site {cx cy} {
    set width $::island_width
    set first_row [row_at [expr {$cy - $::island_height / 2}]]
    foreach row_step {0 -4 4 -8 8 -12 12 -16 16 -24 24 -32 32} {
        set low [expr {$first_row + $row_step}]
        set high [expr {$low + $::spare_island_rows - 1}]
        if {$low < 0 || $high >= $::row_count} {
            continue
        }
        set y0 [lindex $::rows $low 0]
        set y1 [expr {[lindex $::rows $high 0] + [dbu $::row_height]}]
        set row_x0 [lindex $::rows $low 1]
        set row_x1 [lindex $::rows $low 2]
        set x_centre [expr {$cx - $width / 2}]
        set x_centre [expr {$row_x0 + (($x_centre - $row_x0) / $::site_dbu) * $::site_dbu}]
        for {set shift 0} {$shift < 400} {incr shift} {
            foreach sign {1 -1} {
                set x [expr {$x_centre + $sign * $shift * $::site_dbu}]
                if {$x < $row_x0 || $x + $width > $row_x1} {
                    continue
                }
                if {[is_free [list $x $y0 [expr {$x + $width}] $y1]]} {
                    return [list $low $x]
                }
            }
        }
    }
    return {}
}

# ----------------------------------------------------------------------
# Island making
# ----------------------------------------------------------------------

set spare_cells {}
set islands {}

proc tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $net
        }
    }
}

proc make_island {index region cx cy} {
    set site [find_island_site $cx $cy]
    if {$site eq ""} {
        puts "spares: no free site for island $index near ([um $cx], [um $cy])"
        return 0
    }
    lassign $site low x0
    set block $::block
    set label [format "%02d" $index]
    set cells {}
    set counts {}
    set tie_nets {}
    for {set r 0} {$r < $::spare_island_rows} {incr r} {
        lassign [lindex $::rows [expr {$low + $r}]] y row_x0 row_x1 orient
        set x $x0
        set tie_net [odb::dbNet_create $block "spare_${label}_tie_low_$r"]
        lappend tie_nets $tie_net
        foreach master [lindex $::row_cells $r] {
            set kind [regsub {_ASAP7_75t_\w+$} [$master getName] ""]
            if {$master eq $::tie_master} {
                set name "spare_${label}_tie_$r"
            } else {
                set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
                dict set counts $kind [expr {$number + 1}]
                set name "spare_${label}_${kind}_$number"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            if {$master eq $::tie_master} {
                [$inst findITerm L] connect $tie_net
            } else {
                tie_inputs $inst $tie_net
            }
            $inst setDoNotTouch 1
            lappend ::fixed_cells [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [dbu $::row_height]}]]
            lappend cells $inst
            set x [expr {$x + [$master getWidth]}]
        }
    }
    foreach tie_net $tie_nets {
        $tie_net setDoNotTouch 1
    }
    set centre_x [expr {$x0 + $::island_width / 2}]
    set centre_y [expr {[lindex $::rows $low 0] + $::island_height / 2}]
    lappend ::islands [list $label $region $centre_x $centre_y [llength $cells]]
    lappend ::spare_cells {*}$cells
    return 1
}

# ----------------------------------------------------------------------
# The cluster at the count-update stage
# ----------------------------------------------------------------------

set anchor_x 0
set anchor_y 0
set anchor_count 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    foreach pattern $spare_anchor {
        if {[string match $pattern $name]} {
            lassign [$inst getLocation] x y
            set anchor_x [expr {$anchor_x + $x}]
            set anchor_y [expr {$anchor_y + $y}]
            incr anchor_count
            break
        }
    }
}
if {$anchor_count == 0} {
    error "spares: no register matches $spare_anchor"
}
set anchor_x [expr {$anchor_x / $anchor_count}]
set anchor_y [expr {$anchor_y / $anchor_count}]
puts [format "spares: count-update stage, %d registers, centre (%.2f, %.2f)" \
          $anchor_count [um $anchor_x] [um $anchor_y]]

set island_index 0
set radius [dbu $spare_cluster_radius]
for {set k 0} {$k < $spare_cluster} {incr k} {
    set angle [expr {2 * 3.14159265 * $k / $spare_cluster}]
    set cx [expr {int($anchor_x + $radius * cos($angle))}]
    set cy [expr {int($anchor_y + $radius * sin($angle))}]
    if {[make_island $island_index cluster $cx $cy]} {
        incr island_index
    }
}

# ----------------------------------------------------------------------
# The grid elsewhere
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set pitch [dbu $spare_grid_pitch]
set skipped 0
for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
    for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
        # The cluster serves the count-update stage
        if {hypot($gx - $anchor_x, $gy - $anchor_y) < $pitch} {
            incr skipped
            continue
        }
        # A point over a macro has no island
        set point [list [expr {$gx - 1}] [expr {$gy - 1}] [expr {$gx + 1}] [expr {$gy + 1}]]
        set over_macro 0
        foreach box $keep_out {
            if {[overlaps $point $box]} {
                set over_macro 1
                break
            }
        }
        if {$over_macro} {
            incr skipped
            continue
        }
        if {[make_island $island_index grid $gx $gy]} {
            incr island_index
        }
    }
}
puts "spares: $island_index islands, [llength $spare_cells] cells, $skipped grid points left out"

# ----------------------------------------------------------------------
# Metal-programmable tie pairs side by side, and the hook gates kept
# ----------------------------------------------------------------------

set tie_pairs 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![string match $metal_tie_pattern $name]} {
        continue
    }
    set high $inst
    set low [$block findInst [regsub {tie_high$} [$inst getName] tie_low]]
    if {$low eq "NULL"} {
        error "spares: $name has no tie_low beside it"
    }
    # The tie in use stays where the placer put it, the other goes beside.
    # Both nets are kept, the other tie's with no load, so that a metal
    # change swaps the two nets and no cell is left without a connection.
    set used ""
    $high setDoNotTouch 0
    $low setDoNotTouch 0
    foreach {tie pin} [list $high H $low L] {
        set net [[$tie findITerm $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            set used $tie
        }
        $net setDoNotTouch 1
    }
    if {$used eq ""} {
        error "spares: neither tie of $name drives a load"
    }
    lassign [$used getLocation] ux uy
    set pair_width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
    set placed 0
    set first_row [row_at $uy]
    foreach row_step {0 -1 1 -2 2 -3 3 -4 4} {
        set r [expr {$first_row + $row_step}]
        if {$r < 0 || $r >= $row_count} {
            continue
        }
        lassign [lindex $rows $r] y row_x0 row_x1 orient
        set x_start [expr {$row_x0 + (($ux - $row_x0) / $site_dbu) * $site_dbu}]
        for {set shift 0} {$shift < 200 && !$placed} {incr shift} {
            foreach sign {1 -1} {
                set x [expr {$x_start + $sign * $shift * $site_dbu}]
                set box [list $x $y [expr {$x + $pair_width}] [expr {$y + [dbu $row_height]}]]
                if {$x < $row_x0 || $x + $pair_width > $row_x1 || ![is_free $box]} {
                    continue
                }
                set left_x $x
                foreach tie [list $high $low] {
                    $tie setOrient $orient
                    $tie setLocation $left_x $y
                    $tie setPlacementStatus FIRM
                    $tie setDoNotTouch 1
                    set left_x [expr {$left_x + [[$tie getMaster] getWidth]}]
                }
                lappend fixed_cells $box
                set placed 1
                break
            }
        }
        if {$placed} {
            break
        }
    }
    if {!$placed} {
        error "spares: no free site for the tie pair of $name"
    }
    incr tie_pairs
}
if {$tie_pairs != 17} {
    error "spares: $tie_pairs tie pairs found, 17 expected (16 revision bits and the count hook)"
}
puts "spares: $tie_pairs tie pairs placed side by side"

set hooks 0
foreach inst [$block getInsts] {
    if {[string match $metal_hook_pattern [plain_name $inst]]} {
        $inst setDoNotTouch 1
        incr hooks
    }
}
if {$hooks != 1} {
    error "spares: $hooks hook gates found, 1 expected"
}

global_connect

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report_dir $build_dir/reports
file mkdir $report_dir
set out [open $report_dir/spares.txt w]
puts $out "# Spare-cell islands: label, region, centre (um), distance from the count-update stage (um), cells"
puts $out [format "anchor %.2f %.2f" [um $anchor_x] [um $anchor_y]]
foreach island $islands {
    lassign $island label region cx cy cells
    puts $out [format "island %s %s %.2f %.2f %.1f %d" $label $region [um $cx] [um $cy] \
                   [um [expr {hypot($cx - $anchor_x, $cy - $anchor_y)}]] $cells]
}
set kinds {}
set area 0.0
foreach inst $spare_cells {
    set master [$inst getMaster]
    dict incr kinds [$master getName]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
dict for {master count} $kinds {
    puts $out "kind $master $count"
}
puts $out [format "total %d cells %.2f um2" [llength $spare_cells] $area]
close $out
puts [format "spares: %d cells, %.2f um2" [llength $spare_cells] $area]

save_checkpoint spares def
