# ----------------------------------------------------------------------
# floorplan.tcl  Outline, macro rows, channels, taps and pins
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/macros.tcl

read_layers
read_libraries
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Hook nets of the late change
# ----------------------------------------------------------------------

# Repair would merge a hook's driver with an equal gate or copy it, and
# the late change could then no longer drive the hook alone. Hooks of a
# few loads are kept as they are; the wide ones get their buffer trees.
# The gates that drive the hooks are kept too: in the first layout of
# release 1.1 the repair wrote the context select anew from the count
# decision's own inputs, past the count_write hook, and the late change's
# patch no longer followed from the hooks. (Keeping the hooks' loads as
# well held the late change too, but the layout then took 365 more hold
# buffers and lost 5 ps of setup.)
source flow/eco_hooks.tcl
set kept_hooks 0
set kept_gates {}
foreach net [get_nets $eco_hooks] {
    set db_net [sta::sta_to_db_net $net]
    if {[llength [$db_net getITerms]] <= 9} {
        set_dont_touch $net
        incr kept_hooks
    }
    foreach iterm [$db_net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isOutputSignal]} {
            continue
        }
        if {![string match *DF* $master] && ![string match ICG* $master] && ![[[$iterm getInst] getMaster] isBlock]} {
            dict set kept_gates [[$iterm getInst] getName] 1
        }
    }
}
foreach name [dict keys $kept_gates] {
    set_dont_touch [get_cells [string map {[ \\[ ] \\]} $name]]
}
puts "floorplan: $kept_hooks hook nets kept as they are, [dict size $kept_gates] gates that drive hooks"

# ----------------------------------------------------------------------
# Metal-programmable tie pairs and the count hook
# ----------------------------------------------------------------------

# The repair gives each load of a tie net a tie of its own, and a metal
# change of the pair would then miss the loads moved away. The pairs, the
# nets in use, the hook gate and its output net are kept from here on.
set metal_cells [concat [get_cells -quiet {*tie.tie_high *tie.tie_low}] [get_cells -quiet $metal_hook_pattern]]
set metal_nets [get_nets -quiet {*tie.high *tie.low}]
if {[llength $metal_cells] != 35 || [llength $metal_nets] < 17} {
    error "floorplan: [llength $metal_cells] metal tie and hook cells and [llength $metal_nets] tie nets, 35 and 17 expected"
}
set_dont_touch $metal_cells
set_dont_touch $metal_nets
source flow/metal_hooks.tcl
set_dont_touch [get_nets $metal_hooks]
puts "floorplan: [llength $metal_cells] metal tie and hook cells and [llength $metal_nets] tie nets kept"

# ----------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------

# Flops count at the area of their scan twins, which replace them
# before placement
set twin_of {}
foreach {plain scan} $scan_twins {
    foreach flavour {L R SL} {
        dict set twin_of ${plain}_ASAP7_75t_$flavour [$db findMaster ${scan}_ASAP7_75t_$flavour]
    }
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twin_of [$master getName]]} {
        set master [dict get $twin_of [$master getName]]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline is the one fixed at RTL freeze, from the synthesized area
# then at the starting utilization. Synthesis of the same RTL has moved
# the area since by a few tenths of a percent, which would move the
# outline that chip integration has taken.
lassign $frozen_core core_width core_height

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $core_margin}]
set die_uy  [expr {$core_uy + $core_margin}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%, %.1f%% planned" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100.0 * $target_utilization}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------

# Resolve the slot table to instances, row by row, west to east
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_names [plain_name $inst] $inst
    }
}

set rows {north {} south {}}
set taken {}
foreach {row group master pattern members} $macro_slots {
    set matched [lsort -dictionary [lsearch -all -inline -regexp [dict keys $macro_names] $pattern]]
    foreach member $members {
        set name [lindex $matched $member]
        if {$name eq ""} {
            error "floorplan: $row $group slot $member: no macro matches $pattern"
        }
        if {$name in $taken} {
            error "floorplan: $name is in two slots"
        }
        set inst [dict get $macro_names $name]
        if {[[$inst getMaster] getName] ne $master} {
            error "floorplan: $name is a [[$inst getMaster] getName], slot wants $master"
        }
        lappend taken $name
        dict lappend rows $row $inst
    }
}
foreach name [dict keys $macro_names] {
    if {$name ni $taken} {
        error "floorplan: macro $name has no slot"
    }
}

# Pairs stand back to back, pins outward, with a channel before each
# pair and after the last
set pin_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_via_layer]]
lassign [$pin_tracks getGridPatternX 0] pin_track_origin track_count pin_track_step
dict for {row insts} $rows {
    if {[llength $insts] % 2} {
        error "floorplan: the $row row has an odd number of macros"
    }
    lassign [dict get $macro_orient $row] west_orient east_orient
    set x [expr {$core_lx + $channel_width}]
    set row_low  $core_uy
    set row_high $core_ly
    foreach {west east} $insts {
        set pin_centres {}
        foreach inst [list $west $east] orient [list $west_orient $east_orient] {
            set width  [um [[$inst getMaster] getWidth]]
            set height [um [[$inst getMaster] getHeight]]
            if {$row eq "north"} {
                set y [expr {$core_uy - $height}]
            } else {
                set y $core_ly
            }
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "SIGNAL"} {
                    set pin_box [$iterm getBBox]
                    lappend pin_centres [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                    break
                }
            }
            set x [expr {$x + $width}]
            set row_low  [expr {min($row_low, $y)}]
            set row_high [expr {max($row_high, $y + $height)}]
        }

        # Shift the pair east until the east macro's pins lie midway
        # between two M5 tracks, which leaves the west macro's pins 16 nm
        # from the nearest track. An M5 track across or just inside a
        # register file pin draws a V4 via there, and the via's M4 landing
        # comes within 5 to 13 nm of the macro's own M4 supply stripes.
        # The pair stays abutted, because macros a few nm apart break the
        # spacing of their M1 to M4 obstructions.
        set pin_x [lindex $pin_centres end]
        set pair_shift [expr {($pin_track_origin + $pin_track_step / 2 - $pin_x) % $pin_track_step}]
        foreach inst [list $west $east] {
            lassign [$inst getLocation] inst_x inst_y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$inst_x + $pair_shift}] $inst_y
            $inst setPlacementStatus FIRM
        }
        set x [expr {$x + [um $pair_shift]}]
        set x [expr {$x + $channel_width}]
    }
    if {$x > $core_ux} {
        error [format "floorplan: the %s row needs %.1f um, the core is %.1f um wide" \
            $row [expr {$x - $core_lx}] $core_width]
    }
    dict set row_span $row [list $row_low $row_high [expr {$x - $channel_width}]]
    puts [format "Floorplan: %s row %.1f um long, %.1f um to %.1f um high" \
        $row [expr {$x - $core_lx}] $row_low $row_high]
}

# Every macro inside the core
foreach inst [concat [dict get $rows north] [dict get $rows south]] {
    set box [$inst getBBox]
    if {[um [$box xMin]] < $core_lx || [um [$box xMax]] > $core_ux ||
        [um [$box yMin]] < $core_ly || [um [$box yMax]] > $core_uy} {
        error "floorplan: [plain_name $inst] lies outside the core"
    }
}

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------

# Cells may enter the pin channels, but thinly, to leave room for the
# buffers that hold time at the macro inputs. The blockage stops short
# of the end caps that tapcell puts at each end of the channel's rows.
set end_cap [expr {[um [[$db findMaster $tap_master] getWidth]] + $site_width}]
dict for {row span} $row_span {
    lassign $span row_low row_high row_end
    set x $core_lx
    set edge_halo 0.0
    foreach inst [concat [dict get $rows $row] {{}}] {
        if {$inst eq ""} {
            set west [expr {$row_end + $channel_width + $macro_halo}]
        } else {
            set west [um [[$inst getBBox] xMin]]
        }
        set channel_west [expr {$x + $edge_halo + $end_cap}]
        set channel_east [expr {$west - $macro_halo - $end_cap}]
        if {$channel_east - $channel_west > 2 * $macro_halo} {
            create_blockage -region [list $channel_west $row_low $channel_east $row_high] \
                -max_density $channel_density
        }
        if {$inst ne ""} {
            set x [um [[$inst getBBox] xMax]]
        }
        set edge_halo $macro_halo
    }
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Tracks of the pin layers, as offset and pitch across the edge
proc layer_track {layer across} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$across eq "x"} {
        lassign [$grid getGridPatternX 0] origin lines step
    } else {
        lassign [$grid getGridPatternY 0] origin lines step
    }
    list [um $origin] [um $step]
}

# Port names of a pin file entry: name or name[first:last]
proc expand_ports {words} {
    set ports {}
    foreach word $words {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend ports "$base\[$bit\]"
            }
        } else {
            lappend ports $word
        }
    }
    return $ports
}

set pin_file [open flow/rxpe.pins]
set placed_pins {}
while {[gets $pin_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set edge   [lindex $line 0]
    set from   [lindex $line 1]
    set to     [lindex $line 2]
    set layers {}
    set words  [lrange $line 3 end]
    while {[regexp {^M\d$} [lindex $words 0]]} {
        lappend layers [lindex $words 0]
        set words [lrange $words 1 end]
    }
    set ports [expand_ports $words]
    set count [llength $ports]

    set upright [expr {$edge in {north south}}]
    set length  [expr {$upright ? $die_ux : $die_uy}]
    for {set index 0} {$index < $count} {incr index} {
        set port  [lindex $ports $index]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [layer_track $layer [expr {$upright ? "x" : "y"}]] origin step
        set along [expr {$length * ($from + ($to - $from) * ($index + 0.5) / $count)}]
        set along [expr {$origin + round(($along - $origin) / $step) * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_ux $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_uy] }
        }
        if {[$block findBTerm $port] eq "NULL"} {
            error "floorplan: rxpe.pins names $port, which is no port"
        }
        if {$port in $placed_pins} {
            error "floorplan: rxpe.pins places $port twice"
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        lappend placed_pins $port
    }
}
close $pin_file

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_pins} {
        error "floorplan: port [$bterm getName] is not in rxpe.pins"
    }
}

save_checkpoint floorplan def
