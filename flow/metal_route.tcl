# ----------------------------------------------------------------------
# metal_route.tcl  Metal-only change: route the changed nets alone
# ----------------------------------------------------------------------

source flow/settings.tcl

set def_in     $::env(METAL_DEF_IN)
set net_file   $::env(METAL_NETS)
set def_out    $::env(METAL_DEF_OUT)
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------
# Patched layout
# ----------------------------------------------------------------------

read_layers
read_def $def_in
set block [ord::get_db_block]

set touched {}
set names [open $net_file]
foreach name [split [read $names] "\n"] {
    set name [string trim $name]
    if {$name eq "" || [string index $name 0] eq "#"} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal_route: no net $name in $def_in"
    }
    if {[$net isSpecial]} {
        error "metal_route: $name is a special net"
    }
    dict set touched $name $net
}
close $names
if {![dict size $touched]} {
    error "metal_route: no nets in $net_file"
}
puts "metal_route: [dict size $touched] nets to route"

# ----------------------------------------------------------------------
# Layers and area of the change
# ----------------------------------------------------------------------

# M5 and above stay as they are, so the changed nets keep to M2-M4 with
# M1 for pin access
set metal_bottom M2
set metal_top    M4
set top_level    [[[ord::get_db_tech] findLayer $metal_top] getRoutingLevel]

# Pin boxes of each changed net, grown by a margin for detours
set reach   [dbu 10.0]
set regions {}
foreach net [dict values $touched] {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {![llength $boxes]} {
        continue
    }
    set first [lindex $boxes 0]
    lassign [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] x0 y0 x1 y1
    foreach box $boxes {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend regions [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] \
                         [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
}

# ----------------------------------------------------------------------
# Spacing of the clock wires
# ----------------------------------------------------------------------

# A special net carries no non-default rule, so the clock wires would
# only get the layer's own spacing once held. Each of their rule
# segments (tapers aside) near a changed net gets an obstruction grown
# by the extra spacing that the rule asks, with the layer's minimum as
# its effective width so that the wide-metal spacing does not apply.
# The obstructions overlap the clock wires and some old neighbours, so
# the router's count below leaves out violations that no changed net
# takes part in.
set decoder [odb::dbWireDecoder]
set keep_outs 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"
        || [dict exists $touched [$net getName]]} {
        continue
    }
    $decoder begin [$net getWire]
    set rule NULL
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set rule NULL
            set last ""
            set layer [$decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set rule NULL
            set layer [$decoder getLayer]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
            } else {
                set point [lrange [$decoder getPoint_ext] 0 1]
            }
            if {$last ne "" && $rule ne "NULL" && $point ne $last} {
                set grow [expr {[$rule getSpacing] - [$layer getSpacing]}]
                set half [expr {[$rule getWidth] / 2 + $grow}]
                lassign $last x1 y1
                lassign $point x2 y2
                set box [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                              [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
                set near 0
                foreach region $regions {
                    if {[lindex $box 0] < [lindex $region 2] && [lindex $region 0] < [lindex $box 2]
                        && [lindex $box 1] < [lindex $region 3] && [lindex $region 1] < [lindex $box 3]} {
                        set near 1
                        break
                    }
                }
                if {$grow > 0 && $near && [$layer getRoutingLevel] <= $top_level} {
                    set keep_out [odb::dbObstruction_create $block $layer {*}$box]
                    $keep_out setEffectiveWidth [$layer getWidth]
                    incr keep_outs
                }
            }
            set last $point
        }
    }
}
puts "metal_route: $keep_outs obstructions hold the clock wires' extra spacing"

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

# Every other net becomes a special net whose wires are its old shapes,
# so the detailed router takes them as fixed. Left regular, their wires
# may be moved to make way, and with the top layer at M4 every net with
# wire above M4 is routed anew (13,637 nets on release 1.1).
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
}
puts "metal_route: $held_nets nets held as special nets, $held_shapes shapes"

# Old wiring of the changed nets goes
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# The database read from DEF has no guides, so the global route makes
# guides for the changed nets alone
set_routing_layers -signal $metal_bottom-$metal_top -clock $metal_bottom-$metal_top
global_route -verbose

set_thread_count $::env(THREADS)
set drc_report $report_dir/metal_route_drc.rpt
detailed_route -bottom_routing_layer $metal_bottom -top_routing_layer $metal_top \
    -output_drc $drc_report -verbose 1

# Violations with a changed net among their sources
set violations 0
set drc [open $drc_report]
foreach line [split [read $drc] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
        continue
    }
    foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[string match net:* $source] && [dict exists $touched [string range $source 4 end]]} {
            incr violations
            break
        }
    }
}
close $drc

# A net left with one pin or none has nothing to route
set unrouted {}
foreach {name net} $touched {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
puts "metal_route: $violations violations on the changed nets, [llength $unrouted] nets without wire"
if {$violations || [llength $unrouted]} {
    error "metal_route: route not clean ($violations violations, unrouted: $unrouted)"
}

# ----------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------

# Only the changed nets' entries are taken from this session's DEF; every
# other line of the output is the input's own
set routed_def $build_dir/metal_routed.def
write_def $routed_def
exec python3 flow/splice_routes.py splice --def-in $def_in --routed $routed_def \
    --nets $net_file --def-out $def_out >@ stdout 2>@ stderr
exec python3 flow/splice_routes.py check --def-in $def_in --def-out $def_out \
    --nets $net_file >@ stdout 2>@ stderr
