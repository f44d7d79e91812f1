# ----------------------------------------------------------------------
# settings.tcl  Layout settings by stage, and checkpoint helpers
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------

set design       $::env(DESIGN)
set build_dir    $::env(BUILD_DIR)
set sdc_file     $::env(SDC)
set platform_dir $::env(PLATFORM_DIR)

set site_name    asap7sc7p5t
set row_height   0.270
set site_width   0.054

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Starting utilization counts macros and the scan flops that replace
# the plain ones
set target_utilization 0.52

# Core outline at RTL freeze (commit 01df9d1), from that synthesis at the
# starting utilization and an aspect of 1.6: 8-row groups high, whole
# sites wide
set frozen_core        {225.72 140.4}

# 2.16 um holds whole rows (8 x 0.27) and whole M4 tracks (45 x 0.048),
# so the core's top edge, where the north row sits, is on both grids
set core_margin        2.16

set channel_width      12.0
set macro_halo         2.0
set channel_density    30

# Register file pins sit between the tracks of this layer
set pin_via_layer      M5

set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width         0.018
set m5_strap_width     0.12
set m5_strap_spacing   0.072
set m5_strap_pitch     5.4
set m6_strap_width     0.288
set m6_strap_spacing   0.096
set m6_strap_pitch     5.4
set m7_strap_width     0.544
set m7_strap_spacing   0.544
set m7_strap_pitch     10.8
set m8_strap_width     1.6
set m8_strap_pitch     20.0
set m9_strap_width     1.6
set m9_strap_pitch     20.0
set macro_strap_width  0.12
set macro_strap_pitch  2.16

# Via pitches that keep cuts apart: V6 and V7 need 0.078, V8 needs 0.114
set m6_m7_cut_pitch    0.078
set m7_m8_cut_pitch    0.078
set m8_m9_cut_pitch    0.114

# Under the rows' halo, so the rail beside a macro still meets a strap
set macro_grid_halo    1.0

# M8 and M9 carry supply only; they have no RC in the platform file
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set place_density      0.60

# Setup repair after global placement aims 30 ps past zero. Wires that
# run over the south macro row, such as the scan outputs of the eastern
# chains, read up to 48 ps slower on the trial global route than on the
# placement estimate.
set setup_margin       30

# SLVT share of the placed cells, taps aside
set slvt_share_limit   0.25

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The platform's clock wire is 51 ohm/um; the tree runs on M5 at 19
set clock_wire_layer   M5
set clock_buffers      {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer  BUFx12_ASAP7_75t_L

# Port registers must stay within 30 ps of the mean arrival
set clock_max_skew     25

# SRAM clock pins, each behind a clock gate of its own, which get a tree
# of their own after the register tree (cts.tcl)
set macro_clock_pins   {clk rclk wclk}
set clock_root_name    clkbuf_0_clk
set sram_gate_master   ICGx8DC_ASAP7_75t_L
set sram_clock_max_skew 10
set sram_clock_lead    5

# Clock gates whose registers mostly capture input ports of clk, unless
# already half this far ahead of the mean (ps, at SS), are fed one buffer
# level higher (cts.tcl), within the clock check's 45 ps around the mean
set input_capture_ports {ing_* pt_in* hw_* miss_* cpl_ready}
set input_capture_lead 20
set input_capture_leaf_share 0.75
set input_capture_limit 30
set input_capture_followers {pass_through.pt_out*}
set gated_branch_limit 8

set cts_setup_margin   30

# Pass-through stages: "" leaves them where the placer puts them;
# "planned" moves stage one under the north row and stage two over the
# south row (place_global.tcl), at these heights in um
set pass_through_rows  [expr {[info exists ::env(PASS_THROUGH_ROWS)] ? $::env(PASS_THROUGH_ROWS) : "planned"}]
set pass_through_north_y 100.6
set pass_through_south_y 35.8

# ----------------------------------------------------------------------
# Spare cells (design specification, section 13)
# ----------------------------------------------------------------------

# One island: kind and count, low-threshold (L) cells as synthesis uses
# most. Each of its rows has a tie cell of its own, which ties the row's
# inputs low.
set spare_island {
    INVx2_ASAP7_75t_L    2
    BUFx2_ASAP7_75t_L    1
    NAND2x1_ASAP7_75t_L  2
    NOR2x1_ASAP7_75t_L   2
    AND2x2_ASAP7_75t_L   2
    OR2x2_ASAP7_75t_L    2
    NAND3x1_ASAP7_75t_L  1
    NOR3x1_ASAP7_75t_L   1
    AO21x1_ASAP7_75t_L   1
    OA21x2_ASAP7_75t_L   1
    AOI21x1_ASAP7_75t_L  1
    OAI21x1_ASAP7_75t_L  1
    AO22x1_ASAP7_75t_L   1
    XOR2x2_ASAP7_75t_L   2
    XNOR2x2_ASAP7_75t_L  2
    SDFHx1_ASAP7_75t_L   1
}
set spare_tie_master   TIELOx1_ASAP7_75t_L
# Rows of one island, so that it stands about 2.5 um wide
set spare_island_rows  4

# Tie pairs and hook gates that a metal change can rewire, by name
set metal_tie_pattern  {*tie.tie_high}
set metal_hook_pattern {*_hook.gate}

# The count-update stage, found by these register names, gets a cluster
# of islands whose centres lie within spare_cluster_radius of its centre
set spare_anchor       {contexts.d3_count*}
set spare_cluster      6
set spare_cluster_radius 10.0

# A uniform grid elsewhere, at this pitch in both directions, leaving
# out points over macros and near the cluster
set spare_grid_pitch   30.0

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set route_threads      8

# Hold at FF reads up to 2 ps worse on the extracted routes than on the
# global routes. Release 1.1 signed off at +8.6 ps at FF with a repair
# aimed 7 ps past zero on the global routes and a floor of 4 ps on the
# extracted routes; with the spare islands the same margins signed off
# at +7.3 ps. The repair on the global routes now aims 10 ps past zero,
# and on the extracted routes only the ends under 9.5 ps are repaired,
# each to that floor: the repair's default also pads the ends that meet
# the floor narrowly, which took 1,200 more buffers for 1.5 ps on a
# trial layout (2,958 hold buffers against 4,181).
set route_hold_margin  10
set estimate_from_rules [expr {[info exists ::env(ESTIMATE_RULES)] ? $::env(ESTIMATE_RULES) : 1}]
set eco_hold_margin    9.5

# The sign-off derates the SRAMs' typical-only views by 10%, which adds
# 5 ps to their 50 ps hold time, and the flow does not: an SRAM write
# path that the flow read at +14.5 ps signed off at +8.0 ps. After the
# repair on the extracted routes, each SRAM input whose hold at FF is
# under sram_hold_target gets one buffer of its own, where its setup at
# SS keeps sram_setup_keep. (Repairing hold with 3 ps more uncertainty at
# the SRAM clock pins padded every end again, 3,974 to 4,281 hold
# buffers.)
set sram_hold_target   16
set sram_setup_keep    40

# The sign-off reads the hold of the registers that capture input ports
# against its own mean clock arrival, and run 012c's base signed off at
# +8.5 ps on pass-through inputs that the flow read at 10.2 ps or more.
# Each such register under port_hold_target at FF also gets one buffer
# (16 on the trial layout, which then signed off at +9.5 ps).
set port_hold_target   12
set sram_hold_buffer   BUFx2_ASAP7_75t_R

# The late change repairs hold only where its edits take FF under 4 ps:
# at the base's floor of 8.5 ps it buffered 42 more ends and resized 11
# more cells than the change itself needs, past the budget of 250.
set late_hold_margin   4

# Each threshold flavour has its own implant, so its own fillers
set filler_masters     {}
foreach flavour {L R SL} {
    lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Plain flop masters and their scan twins
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_enable_port   scan_en
set core_chains        16
set ring_chain         16
set chain_band         5.0

# First stages of synchronizers; the second stage has stage2 in its place
set sync_first_stage   {\.stage1(\[[0-9]+\])?\$}

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc read_libraries {} {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

proc read_layers {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

# Slow and fast corners, each with the macros' typical views
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

proc load_checkpoint {stage {corners slow}} {
    if {$corners eq "both"} {
        read_corner_libraries
    } else {
        read_libraries
    }
    read_db $::build_dir/$stage.odb
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $::m8_resistance -capacitance 1e-10
    set_layer_rc -layer M9 -resistance $::m9_resistance -capacitance 1e-10
    set_dont_use $::env(DONT_USE)
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    # Every port keeps its buffer: the repair took out the buffers of
    # three inputs that it found did not pay, which the sign-off's
    # electrical check fails
    set_opt_config -keep_port_buffers 1
}

proc save_checkpoint {stage args} {
    write_db $::build_dir/$stage.odb
    if {"def" in $args} {
        write_def $::build_dir/$stage.def
    }
    if {"verilog" in $args} {
        write_verilog $::build_dir/$stage.v
    }
}

# Worst slack of one corner in ps, over every path group
proc worst_slack_ps {side corner} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only -digits 2}
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "no $side slack at $corner:\n$text"
    }
    return $worst
}

proc report_corner_slacks {} {
    foreach {side corner} {max slow min slow max fast min fast} {
        puts [format "%-4s %-5s %8.2f ps" $side $corner [worst_slack_ps $side $corner]]
    }
    report_tns
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Instance name as the netlist spells it, without escapes
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# ----------------------------------------------------------------------
# Macro pin strips
# ----------------------------------------------------------------------

# Vias are kept out of the open M4 strip between each register file's
# edge pins and its obstruction while the detailed router runs. A V4 via
# there lands across the end of one of the macro's own M4 supply
# stripes, 24 nm inside the pin, and the router leaves the short.
# Returns the blockages, which the caller removes after routing.
proc close_pin_strips {block} {
    set blockages {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }

        # Edge pins by layer
        set pin_spans {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
            set box [$iterm getBBox]
            set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $pin_spans $layer]} {
                lassign [dict get $pin_spans $layer] x0 y0 x1 y1
                set span [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            }
            dict set pin_spans $layer $span
        }

        # Strip up to the obstruction
        set transform [$inst getTransform]
        set macro_box [$inst getBBox]
        dict for {layer span} $pin_spans {
            lassign $span pin_x0 pin_y0 pin_x1 pin_y1
            if {[$layer getDirection] ne "HORIZONTAL"} {
                continue
            }
            set obs_x0 [$macro_box xMax]
            set obs_x1 [$macro_box xMin]
            foreach obs [$master getObstructions] {
                if {[$obs getTechLayer] ne $layer} {
                    continue
                }
                set rect [$obs getBox]
                $transform apply $rect
                set obs_x0 [expr {min($obs_x0, [$rect xMin])}]
                set obs_x1 [expr {max($obs_x1, [$rect xMax])}]
            }
            if {$pin_x0 == [$macro_box xMin] && $obs_x0 > $pin_x1} {
                set strip [list $pin_x1 $pin_y0 $obs_x0 $pin_y1]
            } elseif {$pin_x1 == [$macro_box xMax] && $obs_x1 < $pin_x0} {
                set strip [list $obs_x1 $pin_y0 $pin_x0 $pin_y1]
            } else {
                continue
            }
            lappend blockages [odb::dbObstruction_create $block [$layer getUpperLayer] {*}$strip]
            puts [format "%s %s strip %.3f to %.3f um closed to %s" [plain_name $inst] \
                [$layer getName] [um [lindex $strip 0]] [um [lindex $strip 2]] [[$layer getUpperLayer] getName]]
        }
    }
    return $blockages
}
