# ----------------------------------------------------------------------
# views.tcl  Hand-off views of a routed build, and their check
# ----------------------------------------------------------------------

source flow/settings.tcl

set view_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set log_dir  $build_dir/logs
file mkdir $view_dir $log_dir

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------
# Views of one corner and mode
# ----------------------------------------------------------------------

# A func session writes the corner's SPEF and Liberty, and at SS the
# abstract and the func constraints. The shift session writes the
# shift constraints at SS, on the parasitics of the SS session.
proc write_views {corner mode} {
    global build_dir view_dir log_dir platform_dir sdc_file design

    if {$corner ni {SS TT FF}} {
        error "views: unknown corner $corner"
    }
    if {$mode ni {func shift}} {
        error "views: unknown mode $mode"
    }
    if {$mode eq "shift" && $corner ne "SS"} {
        error "views: the shift constraints are written at SS only"
    }

    foreach lib $::env(VIEWS_LIBS) {
        read_liberty $lib
    }
    read_db $build_dir/final.odb
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $::m8_resistance -capacitance 1e-10
    set_layer_rc -layer M9 -resistance $::m9_resistance -capacitance 1e-10

    # Parasitics
    set spef_file $view_dir/${design}_$corner.spef
    if {$mode eq "func"} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef_file
    }
    read_spef $spef_file

    # Constraints, read once the clock wires carry their extracted load,
    # since the port budgets count from the mean clock arrival
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    set ::sdc_driving_cell 0
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    # OpenROAD's timing model counts a driving cell on the clock port
    # into every arc, so the session stops if the SDC still sets one
    set session_sdc $log_dir/views_${corner}_$mode.sdc
    write_sdc -digits 6 $session_sdc
    if {[regexp -line {^\s*set_driving_cell} [read_text $session_sdc]]} {
        error "views: the constraints still set a driving cell ($session_sdc)"
    }
    if {$corner eq "SS"} {
        file copy -force $session_sdc $view_dir/${design}_$mode.sdc
    }

    # Timing model and abstract
    if {$mode eq "func"} {
        write_timing_model -library_name ${design}_$corner -cell_name $design \
            $view_dir/${design}_$corner.lib
    }
    if {$corner eq "SS" && $mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    }
}

# ----------------------------------------------------------------------
# Check helpers
# ----------------------------------------------------------------------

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

# Port names with bus bits gathered as name[low:high]
proc compress_ports {ports} {
    set buses {}
    set words {}
    foreach port [lsort -dictionary $ports] {
        if {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit]} {
            dict lappend buses $base $bit
        } else {
            lappend words $port
        }
    }
    dict for {base bits} $buses {
        set bits [lsort -integer $bits]
        set first [lindex $bits 0]
        set previous $first
        foreach bit [concat [lrange $bits 1 end] end] {
            if {$bit ne "end" && $bit == $previous + 1} {
                set previous $bit
                continue
            }
            lappend words [expr {$first == $previous ? "$base\[$first\]" : "$base\[$first:$previous\]"}]
            set first $bit
            set previous $bit
        }
    }
    join $words " "
}

# Linear through the points {x y ...}, extended past the ends
proc interpolate {points at} {
    set count [expr {[llength $points] / 2}]
    if {$count == 1} {
        return [lindex $points 1]
    }
    for {set index 1} {$index < $count - 1} {incr index} {
        if {[lindex $points [expr {2 * $index}]] >= $at} {
            break
        }
    }
    lassign [lrange $points [expr {2 * $index - 2}] [expr {2 * $index + 1}]] x0 y0 x1 y1
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# Pins of a Liberty cell as {name {direction D clock 0|1 arcs {...}
# late {clock ps ...}}}. Arcs are "related_pin timing_type"; late holds
# the later of rise and fall at the first clock slew and the given load,
# from the late tables (the early ones carry an sdf_cond).
proc read_liberty_view {path load} {
    set text [read_text $path]
    set templates {}
    foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
        set variables {}
        set indices {}
        foreach {match variable} [regexp -all -inline {variable_\d+ : (\w+);} $body] {
            lappend variables $variable
        }
        foreach {match index} [regexp -all -inline {index_\d+\("([^"]*)"\)} $body] {
            lappend indices [split $index ,]
        }
        dict set templates $name [list $variables $indices]
    }

    set starts [regexp -all -indices -inline {\n\s*pin\("[^"]+"\)} $text]
    lappend starts [list [string length $text] 0]
    set pins {}
    for {set index 0} {$index < [llength $starts] - 1} {incr index} {
        set block [string range $text [lindex $starts $index 0] [expr {[lindex $starts $index+1 0] - 1}]]
        regexp {pin\("([^"]+)"\)} $block -> name
        regexp {direction : (\w+);} $block -> direction
        set entry [dict create direction $direction clock [regexp {clock : true;} $block] arcs {} late {}]
        foreach group [lrange [split [string map [list "timing() \{" \x01] $block] \x01] 1 end] {
            if {![regexp {related_pin : "([^"]+)";} $group -> related] ||
                ![regexp {timing_type : (\w+);} $group -> type]} {
                continue
            }
            dict lappend entry arcs "$related $type"
            if {$type ne "rising_edge" || [string match {*sdf_cond*} $group]} {
                continue
            }
            set worst ""
            foreach table {cell_rise cell_fall} {
                set pattern [string map [list TABLE $table] {TABLE\((\w+)\)\s*\{\s*values\(([^)]*)\)}]
                if {![regexp $pattern $group -> template values]} {
                    continue
                }
                lassign [dict get $templates $template] variables indices
                set rows [lmap {match row} [regexp -all -inline {"([^"]*)"} $values] {split $row ,}]
                if {[lindex $variables 0] eq "total_output_net_capacitance"} {
                    set loads [lindex $indices 0]
                    set delays [lmap row $rows {lindex $row 0}]
                } else {
                    set loads [lindex $indices 1]
                    set delays [lindex $rows 0]
                }
                set points {}
                foreach x $loads y $delays {
                    lappend points $x $y
                }
                set delay [interpolate $points $load]
                if {$worst eq "" || $delay > $worst} {
                    set worst $delay
                }
            }
            if {$worst ne ""} {
                dict set entry late $related $worst
            }
        }
        dict set pins $name $entry
    }
    return $pins
}

# Pins of a LEF macro as {name {direction D use U layer L box {x0 y0 x1 y1}}},
# with the first shape of each, and the size
proc read_lef_view {path} {
    set pins {}
    set size {}
    set pin ""
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            break
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            dict set pins $pin [dict create direction "" use "" layer "" box {}]
        } elseif {$pin eq ""} {
            continue
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
            dict set pins $pin direction $direction
        } elseif {[regexp {^\s*USE\s+(\w+)} $line -> use]} {
            dict set pins $pin use $use
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && [dict get $pins $pin layer] eq ""} {
            dict set pins $pin layer $layer
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] &&
                  ![llength [dict get $pins $pin box]]} {
            dict set pins $pin box [list $x0 $y0 $x1 $y1]
        }
    }
    return [list $size $pins]
}

# Net names of a SPEF file, and its ports
proc read_spef_view {path} {
    set channel [open $path]
    set map {}
    set nets {}
    set ports {}
    set section ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*(NAME_MAP|PORTS)\s*$} $line -> section]} {
            continue
        }
        if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
            set section ""
            if {[dict exists $map $name]} {
                set name [dict get $map $name]
            }
            dict set nets [string map {\\ {}} $name] 1
        } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
            dict set map $key $name
        } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+[IOB]} $line -> name]} {
            if {[dict exists $map $name]} {
                set name [dict get $map $name]
            }
            dict set ports [string map {\\ {}} $name] 1
        }
    }
    close $channel
    list $nets $ports
}

# ----------------------------------------------------------------------
# Check of the written views against the netlist
# ----------------------------------------------------------------------

proc check_views {} {
    global view_dir design
    set faults {}
    set corners {SS TT FF}

    # Clock to output is compared at the SDC's 10 fF output load, and
    # printed for one port of each interface
    set view_load 10.0
    set sample_outputs {ing_tready hw_awvalid cpl_valid miss_req_valid pt_out[0] ring_out_valid scan_out[0]}

    # Every view file is there before anything is read
    set files [list $design.gds $design.v $design.lef ${design}_func.sdc ${design}_shift.sdc]
    foreach corner $corners {
        lappend files ${design}_$corner.lib ${design}_$corner.spef
    }
    foreach file $files {
        if {![file exists $view_dir/$file] || [file size $view_dir/$file] == 0} {
            error "views: $view_dir/$file is missing or empty"
        }
    }

    # Netlist view
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(VIEWS_LIBS) {
        read_liberty $lib
    }
    read_verilog $view_dir/$design.v
    link_design $design
    set block [ord::get_db_block]

    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        dict set ports [string map {\\ {}} [$bterm getName]] [string toupper [$bterm getIoType]]
    }
    set routed {}
    set single 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![llength [$net getBTerms]] && [llength [$net getITerms]] < 2} {
            incr single
            continue
        }
        dict set routed [string map {\\ {}} [$net getName]] 1
    }
    puts [format "views: netlist %d ports, %d nets with a port or two pins, %d with one cell pin alone" \
        [dict size $ports] [dict size $routed] $single]

    # Constraints of both modes
    foreach mode {func shift} {
        set text [read_text $view_dir/${design}_$mode.sdc]
        if {[regexp -line {^\s*set_driving_cell} $text]} {
            lappend faults "SDC $mode sets a driving cell"
        }
        foreach clock {clk ring_clk} {
            if {![regexp "create_clock -name $clock " $text]} {
                lappend faults "SDC $mode has no clock $clock"
            }
        }
    }

    # Abstract: every port, on the committed edge, in the committed order
    lassign [read_lef_view $view_dir/$design.lef] size lef_pins
    lassign $size width height
    if {$width eq ""} {
        lappend faults "LEF has no SIZE"
        set width 0
        set height 0
    }
    dict for {port direction} $ports {
        if {![dict exists $lef_pins $port]} {
            lappend faults "LEF lacks port $port"
        } elseif {[dict get $lef_pins $port direction] ne $direction} {
            lappend faults "LEF gives $port as [dict get $lef_pins $port direction], the netlist as $direction"
        }
    }
    set supplies {}
    dict for {pin entry} $lef_pins {
        if {[dict get $entry use] in {POWER GROUND}} {
            lappend supplies "$pin [dict get $entry use] [dict get $entry layer]"
        } elseif {![dict exists $ports $pin]} {
            lappend faults "LEF has pin $pin, which is no port of the netlist"
        }
    }
    if {[llength $supplies] != 2} {
        lappend faults "LEF supply pins are {$supplies}, not one power and one ground"
    }

    set pin_file [open flow/rxpe.pins]
    set listed {}
    set line_count 0
    while {[gets $pin_file line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        incr line_count
        set edge [lindex $line 0]
        set from [lindex $line 1]
        set to   [lindex $line 2]
        set layers {}
        set words [lrange $line 3 end]
        while {[regexp {^M\d$} [lindex $words 0]]} {
            lappend layers [lindex $words 0]
            set words [lrange $words 1 end]
        }
        set length [expr {$edge in {north south} ? $width : $height}]
        set last ""
        set index 0
        foreach port [expand_ports $words] {
            set layer [lindex $layers [expr {$index % [llength $layers]}]]
            incr index
            dict set listed $port 1
            if {![dict exists $lef_pins $port]} {
                continue
            }
            lassign [dict get $lef_pins $port box] x0 y0 x1 y1
            if {$x0 eq ""} {
                lappend faults "LEF $port has no shape"
                continue
            }
            if {$x0 <= 0.0} {
                set side west
            } elseif {$x1 >= $width} {
                set side east
            } elseif {$y0 <= 0.0} {
                set side south
            } elseif {$y1 >= $height} {
                set side north
            } else {
                set side inside
            }
            set along [expr {$edge in {north south} ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
            if {$side ne $edge} {
                lappend faults "LEF $port is on the $side edge, the pin order puts it $edge"
            } elseif {$along < $from * $length - 0.1 || $along > $to * $length + 0.1} {
                lappend faults [format "LEF %s at %.3f um lies outside its span %.3f to %.3f um" \
                    $port $along [expr {$from * $length}] [expr {$to * $length}]]
            } elseif {$last ne "" && $along <= [lindex $last 1]} {
                lappend faults [format "LEF %s at %.3f um comes before %s at %.3f um" \
                    $port $along [lindex $last 0] [lindex $last 1]]
            }
            if {[dict get $lef_pins $port layer] ne $layer} {
                lappend faults "LEF $port is on [dict get $lef_pins $port layer], the pin order gives $layer"
            }
            set last [list $port $along]
        }
    }
    close $pin_file
    dict for {port direction} $ports {
        if {![dict exists $listed $port]} {
            lappend faults "port $port is not in the pin order"
        }
    }
    puts [format "views: LEF %.2f x %.2f um, %d signal pins against %d lines of the pin order, supply %s" \
        $width $height [expr {[dict size $lef_pins] - [llength $supplies]}] $line_count [join $supplies ", "]]

    # Timing models: every port, clock arcs, and clock to output
    # falling from SS to FF
    set late {}
    foreach corner $corners {
        set lib_pins [read_liberty_view $view_dir/${design}_$corner.lib $view_load]
        set clocked 0
        set bare {}
        dict for {port direction} $ports {
            if {![dict exists $lib_pins $port]} {
                lappend faults "Liberty $corner lacks port $port"
                continue
            }
            set entry [dict get $lib_pins $port]
            if {[string toupper [dict get $entry direction]] ne $direction} {
                lappend faults "Liberty $corner gives $port as [dict get $entry direction]"
            }
            if {[llength [dict get $entry arcs]]} {
                incr clocked
            } else {
                lappend bare $port
            }
            dict for {clock delay} [dict get $entry late] {
                dict set late $port $clock $corner $delay
            }
        }
        dict for {pin entry} $lib_pins {
            if {![dict exists $ports $pin]} {
                lappend faults "Liberty $corner has pin $pin, which is no port of the netlist"
            }
        }
        foreach clock {clk ring_clk} {
            if {![dict exists $lib_pins $clock] || ![dict get $lib_pins $clock clock]} {
                lappend faults "Liberty $corner has no clock pin $clock"
            }
        }
        set arcs [concat {*}[lmap {pin entry} $lib_pins {dict get $entry arcs}]]
        foreach arc {{clk rising_edge} {clk setup_rising} {clk hold_rising}} {
            if {[join $arc] ni $arcs} {
                lappend faults "Liberty $corner has no [lindex $arc 1] arc from clk"
            }
        }
        puts [format "views: Liberty %s %d ports, %d with arcs, %d without (%s)" \
            $corner [dict size $lib_pins] $clocked [llength $bare] [compress_ports $bare]]
    }

    set compared 0
    dict for {port clocks} $late {
        dict for {clock times} $clocks {
            if {[llength [dict keys $times]] != [llength $corners]} {
                lappend faults "Liberty: $port has clock to output at [dict keys $times] only"
                continue
            }
            incr compared
            if {[dict get $times FF] >= [dict get $times SS]} {
                lappend faults [format "Liberty: %s clock to output at FF %.1f ps is not below SS %.1f ps" \
                    $port [dict get $times FF] [dict get $times SS]]
            }
        }
    }
    puts [format "views: clock to output at %.0f fF, FF below SS on %d outputs" $view_load $compared]
    puts [format "views: %-16s %-8s %8s %8s %8s" output clock SS TT FF]
    foreach port $sample_outputs {
        if {![dict exists $late $port]} {
            lappend faults "Liberty: $port has no clock to output"
            continue
        }
        dict for {clock times} [dict get $late $port] {
            if {[llength [dict keys $times]] != [llength $corners]} {
                continue
            }
            puts [format "views: %-16s %-8s %8.1f %8.1f %8.1f" $port $clock \
                [dict get $times SS] [dict get $times TT] [dict get $times FF]]
        }
    }

    # Parasitics: every net with a port or two pins, and nothing else
    foreach corner $corners {
        lassign [read_spef_view $view_dir/${design}_$corner.spef] nets spef_ports
        set missing 0
        dict for {net yes} $routed {
            if {![dict exists $nets $net]} {
                incr missing
                if {$missing <= 10} {
                    lappend faults "SPEF $corner lacks net $net"
                }
            }
        }
        if {$missing > 10} {
            lappend faults "SPEF $corner lacks [expr {$missing - 10}] more nets"
        }
        set strangers 0
        dict for {net yes} $nets {
            if {![dict exists $routed $net]} {
                incr strangers
                if {$strangers <= 10} {
                    lappend faults "SPEF $corner has net $net, which the netlist lacks or leaves with one cell pin"
                }
            }
        }
        dict for {port direction} $ports {
            if {![dict exists $spef_ports $port]} {
                lappend faults "SPEF $corner lacks port $port"
            }
        }
        puts [format "views: SPEF %s %d nets, %d ports" $corner [dict size $nets] [dict size $spef_ports]]
    }

    foreach fault $faults {
        puts "views: FAIL $fault"
    }
    if {[llength $faults]} {
        error "views: [llength $faults] faults"
    }
    puts "views: PASS"
}

# ----------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------

if {[info exists ::env(VIEWS_CHECK)]} {
    check_views
} else {
    write_views $::env(VIEWS_CORNER) [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
}
