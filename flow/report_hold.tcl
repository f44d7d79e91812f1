# ----------------------------------------------------------------------
# report_hold.tcl  Hold buffers and tie cells by what they serve
# ----------------------------------------------------------------------

source flow/settings.tcl

# ----------------------------------------------------------------------
# Checkpoint and timing
# ----------------------------------------------------------------------

set stage [expr {[info exists ::env(HOLD_STAGE)] && $::env(HOLD_STAGE) ne "" ? $::env(HOLD_STAGE) : "final"}]
if {![file exists $build_dir/$stage.odb]} {
    error "report_hold: no checkpoint $build_dir/$stage.odb"
}
set report_dir $build_dir/reports
file mkdir $report_dir
set suffix [expr {$stage eq "final" ? "" : "_$stage"}]

# The buffer list of an earlier stage's report, when HOLD_BASE names it
set base_stage [expr {[info exists ::env(HOLD_BASE)] ? $::env(HOLD_BASE) : ""}]
set base_buffers {}
if {$base_stage ne ""} {
    set base_file $report_dir/hold_buffers[expr {$base_stage eq "final" ? "" : "_$base_stage"}].txt
    if {![file exists $base_file]} {
        error "report_hold: no $base_file; run the report on $base_stage first"
    }
    set channel [open $base_file]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] >= 3} {
            dict set base_buffers [lindex $line 0] [lindex $line 2]
        }
    }
    close $channel
}

set ::clock_tree_built 1
load_checkpoint $stage both
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# route.spef is written by route and again by route_repair, so it stands
# for the routed stages only. Earlier stages are timed on a global route
# made here, which is not saved.
set spef_file $build_dir/route.spef
if {$stage in {route route_repair final} && [file exists $spef_file]} {
    read_spef $spef_file
    set parasitics "extracted routes ($spef_file)"
} else {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set worst_hold_fast [worst_slack_ps min fast]

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

proc fmt {value} {
    if {$value eq ""} {
        return "-"
    }
    format %.1f $value
}

proc mean {values} {
    if {![llength $values]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc lowest {values} {
    if {![llength $values]} {
        return ""
    }
    tcl::mathfunc::min {*}$values
}

proc highest {values} {
    if {![llength $values]} {
        return ""
    }
    tcl::mathfunc::max {*}$values
}

proc median {values} {
    if {![llength $values]} {
        return ""
    }
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc split_pin {name} {
    if {[regexp {^(.*)/([^/]+)$} $name -> inst pin]} {
        return [list $inst $pin]
    }
    return [list "" $name]
}

proc bus_base {pin} {
    regsub {\[[0-9]+\]$} $pin {}
}

# Early or late arrival of the rising clock at a pin, at FF
array set clock_arrival_cache {}
proc clock_arrival {pin_name side} {
    if {[info exists ::clock_arrival_cache($pin_name)]} {
        lassign $::clock_arrival_cache($pin_name) early late
    } else {
        set early ""
        set late ""
        set pin [sta::find_pin $pin_name]
        if {$pin ne "NULL" && $pin ne ""} {
            with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
            regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
        }
        set ::clock_arrival_cache($pin_name) [list $early $late]
    }
    expr {$side eq "early" ? $early : $late}
}

# JSON text
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_number {value} {
    if {$value eq ""} {
        return null
    }
    if {[string is integer -strict $value]} {
        return $value
    }
    format %.2f $value
}

proc json_object {pairs} {
    set fields {}
    foreach {key value} $pairs {
        lappend fields "[json_string $key]: $value"
    }
    return "\{[join $fields {, }]\}"
}

proc json_list {items} {
    return "\[[join $items {, }]\]"
}

proc json_counts {counts} {
    set pairs {}
    foreach key [lsort [dict keys $counts]] {
        lappend pairs $key [dict get $counts $key]
    }
    json_object $pairs
}

# ----------------------------------------------------------------------
# Instances by name
# ----------------------------------------------------------------------

set inst_of {}
set master_of {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
        continue
    }
    set name [plain_name $inst]
    dict set inst_of $name $inst
    dict set master_of $name $master
    if {[[$inst getMaster] isBlock]} {
        lappend macros $name
    }
}

proc is_register {name} {
    if {![dict exists $::master_of $name]} {
        return 0
    }
    regexp {^(SDF|DFF|ASYNC_DFF)} [dict get $::master_of $name]
}

proc is_macro {name} {
    expr {$name in $::macros}
}

# Clock net of a register or macro, for the leaf it hangs on
proc clock_net {name} {
    if {![dict exists $::inst_of $name]} {
        return ""
    }
    set inst [dict get $::inst_of $name]
    foreach pin {CLK clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return ""
}

proc launch_clock_pin {name} {
    if {![dict exists $::inst_of $name]} {
        return ""
    }
    set inst [dict get $::inst_of $name]
    foreach pin {CLK clk rclk} {
        if {[$inst findITerm $pin] ne "NULL"} {
            return "$name/$pin"
        }
    }
    return ""
}

# ----------------------------------------------------------------------
# Endpoint classes
# ----------------------------------------------------------------------

set interfaces {ing hw cpl miss pt ring scan}
set sram_classes {sram_address sram_write_data sram_write_mask sram_enable}
set class_order [concat $sram_classes scan_link \
    [lmap interface $interfaces {string cat input_ $interface}] \
    reg_to_reg other untimed]

proc sram_pin_class {pin} {
    switch -regexp -- [bus_base $pin] {
        {^(addr|raddr|waddr)_in$}  { return sram_address }
        {^(wd|wdata)_in$}          { return sram_write_data }
        {^wmask_in$}               { return sram_write_mask }
        {^(we|wen|ren|ce)_in$}     { return sram_enable }
    }
    return other
}

proc port_class {port} {
    foreach interface $::interfaces {
        if {[string match ${interface}_* $port]} {
            return input_$interface
        }
    }
    return other
}

# Class, with a note for the classes that are split further
proc end_class {end} {
    set end_name [get_full_name [get_property $end endpoint]]
    set start_name [get_full_name [get_property $end startpoint]]
    lassign [split_pin $end_name] end_inst end_pin
    lassign [split_pin $start_name] start_inst start_pin

    if {$end_inst eq ""} {
        return [list other "output port"]
    }
    if {[is_macro $end_inst]} {
        set class [sram_pin_class $end_pin]
        return [list $class [bus_base $end_pin]]
    }
    if {$start_inst eq ""} {
        return [list [port_class $start_pin] $start_pin]
    }
    set start_kind [expr {[is_macro $start_inst] ? "SRAM" : ([is_register $start_inst] ? "register" : "cell")}]
    set end_master [regsub {_ASAP7.*} [dict get $::master_of $end_inst] {}]
    if {$end_pin eq "SI" && $start_kind eq "register"} {
        set leaf [expr {[clock_net $start_inst] eq [clock_net $end_inst] ? "within leaf" : "between leaves"}]
        return [list scan_link $leaf]
    }
    if {$end_pin eq "D" && $start_kind eq "register" && [is_register $end_inst]} {
        set leaf [expr {[clock_net $start_inst] eq [clock_net $end_inst] ? "within leaf" : "between leaves"}]
        return [list reg_to_reg $leaf]
    }
    return [list other "$start_kind to $end_master/$end_pin"]
}

# ----------------------------------------------------------------------
# Hold paths at FF, one for each endpoint
# ----------------------------------------------------------------------

set end_of {}
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $end_of $name] || [$end slack] < [[dict get $end_of $name] slack]} {
        dict set end_of $name $end
    }
}

if {![dict size $end_of]} {
    error "report_hold: no hold path at FF in $stage"
}

set class_of_end {}
set all_ends {}
dict for {name end} $end_of {
    set found [end_class $end]
    dict set class_of_end $name $found
    dict incr all_ends [lindex $found 0]
}
puts "report_hold: [dict size $end_of] endpoints timed for hold at FF"

# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------

# The repair names its hold buffers hold<N>, and the SRAM inputs' own
# are sram_hold<N>; HB* masters would be the kit's own hold cells, which
# the flow's dont_use keeps out
set hold_buffers {}
set hold_masters {}
foreach name [dict keys $master_of] {
    set master [dict get $master_of $name]
    if {[regexp {^(sram_)?hold[0-9]+$} $name] || [string match HB* $master]} {
        dict set hold_buffers $name 1
        dict incr hold_masters $master
    }
}
if {![dict size $hold_buffers]} {
    error "report_hold: no hold buffer found in $stage"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Sink pins of a buffer, through any further buffers
proc chain_sinks {inst} {
    set sinks {}
    set pending [list [output_net $inst]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq ""} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match BUF* [[$load getMaster] getName]]} {
                lappend pending [output_net $load]
                continue
            }
            lappend sinks "[plain_name $load]/[[$iterm getMTerm] getName]"
        }
    }
    lsort -unique $sinks
}

# Endpoints behind a sink: itself, or those reached through its logic
set ends_behind {}
set unknown_sinks {}
proc sink_ends {sink} {
    if {[dict exists $::ends_behind $sink]} {
        return [dict get $::ends_behind $sink]
    }
    if {[dict exists $::end_of $sink]} {
        set names [list $sink]
    } else {
        set names {}
        set pin [sta::find_pin $sink]
        if {$pin eq "NULL" || $pin eq ""} {
            dict set ::unknown_sinks $sink 1
        } else {
            foreach end [find_timing_paths -path_delay min -scenes fast -through $pin \
                             -group_path_count 200 -endpoint_path_count 1] {
                set name [get_full_name [get_property $end endpoint]]
                if {[dict exists $::end_of $name]} {
                    lappend names $name
                }
            }
        }
    }
    dict set ::ends_behind $sink [lsort -unique $names]
    return [dict get $::ends_behind $sink]
}

set buffer_class {}
set class_buffers {}
set class_mix {}
set buffered_ends {}
set logic_sinks {}
foreach name [lsort -dictionary [dict keys $hold_buffers]] {
    set worst ""
    set worst_slack ""
    set classes {}
    foreach sink [chain_sinks [dict get $inst_of $name]] {
        if {![dict exists $end_of $sink]} {
            dict set logic_sinks $sink 1
        }
        foreach end_name [sink_ends $sink] {
            set class [lindex [dict get $class_of_end $end_name] 0]
            dict set classes $class 1
            dict set buffered_ends $end_name 1
            set slack [[dict get $end_of $end_name] slack]
            if {$worst_slack eq "" || $slack < $worst_slack} {
                set worst_slack $slack
                set worst $end_name
            }
        }
    }
    set class [expr {$worst eq "" ? "untimed" : [lindex [dict get $class_of_end $worst] 0]}]
    dict set buffer_class $name [list $class $worst [lsort [dict keys $classes]]]
    dict incr class_buffers $class
    if {[dict size $classes] > 1} {
        dict incr class_mix "$class: [join [lsort [dict keys $classes]] { + }]"
    }
}
puts "report_hold: [dict size $hold_buffers] hold buffers, [dict size $buffered_ends] endpoints behind them"

# ----------------------------------------------------------------------
# Buffered paths with the buffers taken out
# ----------------------------------------------------------------------

# Launch is the early clock at the launching register (or the port's
# arrival), capture the late clock at the endpoint. The buffers' cell
# delays are taken off the arrival; their wires and the load they took
# off the driver are left in.
proc path_detail {end_name} {
    set end [dict get $::end_of $end_name]
    set start_name [get_full_name [get_property $end startpoint]]
    lassign [split_pin $start_name] start_inst start_pin

    set buffers 0
    set buffer_delay 0.0
    set previous ""
    set first_arrival ""
    foreach point [get_property $end points] {
        set pin_name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$first_arrival eq ""} {
            set first_arrival $arrival
        }
        lassign [split_pin $pin_name] inst pin
        if {$previous ne "" && [dict exists $::hold_buffers $inst] && [lindex $previous 0] eq "$inst/A"} {
            incr buffers
            set buffer_delay [expr {$buffer_delay + $arrival - [lindex $previous 1]}]
        }
        set previous [list $pin_name $arrival]
    }

    if {$start_inst eq ""} {
        set launch $first_arrival
    } else {
        set launch [clock_arrival [launch_clock_pin $start_inst] early]
    }
    set capture [expr {[ps [$end target_clk_arrival]] - [ps [$end target_clk_time]]}]
    set arrival [ps [$end data_arrival_time]]
    set required [ps [$end data_required_time]]
    set margin [ps [$end margin]]
    set crpr [ps [$end check_crpr]]
    set slack [ps [$end slack]]
    set uncertainty [expr {$required - [ps [$end target_clk_arrival]] - $margin - $crpr}]
    set clock [get_name [get_property $end endpoint_clock]]
    lassign [split_pin $end_name] end_inst
    set middle ""
    if {$end_inst ne "" && [dict exists $::inst_of $end_inst] && [[dict get $::inst_of $end_inst] findITerm CLK] ne "NULL"} {
        set early [clock_arrival $end_inst/CLK early]
        set late [clock_arrival $end_inst/CLK late]
        if {$early ne "" && $late ne ""} {
            set middle [expr {($early + $late) / 2.0}]
        }
    }
    set data [expr {$launch eq "" ? "" : $arrival - $launch}]
    set skew [expr {$launch eq "" ? "" : $capture - $launch}]
    dict create endpoint $end_name startpoint $start_name clock $clock middle $middle \
        launch $launch capture $capture \
        skew $skew crpr $crpr hold $margin uncertainty $uncertainty data $data \
        buffers $buffers buffer_delay $buffer_delay slack $slack \
        without [expr {$slack - $buffer_delay}]
}

set detail_of {}
set class_ends {}
foreach end_name [dict keys $buffered_ends] {
    set detail [path_detail $end_name]
    dict set detail_of $end_name $detail
    dict lappend class_ends [lindex [dict get $class_of_end $end_name] 0] $end_name
}

proc by_without {a b} {
    set x [dict get $::detail_of $a without]
    set y [dict get $::detail_of $b without]
    expr {$x < $y ? -1 : $x > $y}
}

proc worst_ends {names count} {
    lrange [lsort -command by_without $names] 0 [expr {$count - 1}]
}

proc details {names key} {
    lmap name $names {dict get $::detail_of $name $key}
}

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

# Liberty hold of one pin class, as the timer reads the table at FF
proc liberty_hold {macro clock_pin data_pin} {
    set from [sta::find_pin $macro/$clock_pin]
    set to [sta::find_pin $macro/$data_pin]
    if {$from eq "NULL" || $to eq "NULL" || $from eq "" || $to eq ""} {
        return ""
    }
    with_output_to_variable text {report_dcalc -from $from -to $to -scene fast -min -digits 3}
    set values {}
    set in_hold 0
    foreach line [split $text "\n"] {
        if {[regexp {^Arc type: (\S+)} $line -> type]} {
            set in_hold [expr {$type eq "hold"}]
        }
        if {$in_hold && [regexp {^Table value = ([-0-9.]+)} $line -> value]} {
            lappend values $value
        }
    }
    highest $values
}

set sram_rows {}
foreach macro [lsort -dictionary $macros] {
    set inst [dict get $inst_of $macro]
    set master [dict get $master_of $macro]

    set clock_pins {}
    set tap ""
    set driven ""
    set reach ""
    foreach pin {clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        lappend clock_pins $pin [clock_arrival $macro/$pin late]
        if {$tap eq "" && [$iterm getNet] ne "NULL"} {
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    set buffer [plain_name [$driver getInst]]
                    set tap [clock_arrival $buffer/A late]
                    set driven [clock_arrival $buffer/[[$driver getMTerm] getName] late]
                    lassign [$driver getAvgXY] found driver_x driver_y
                    lassign [$iterm getAvgXY] found pin_x pin_y
                    set reach [um [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
                }
            }
        }
    }

    # Setup room on the inputs at SS, hold on the read data at FF
    set input_setup {}
    set output_hold {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name in {clk wclk rclk}} {
            continue
        }
        set pin [sta::find_pin $macro/$pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < 1e20} {
                lappend output_hold $slack
            }
        } else {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < 1e20} {
                lappend input_setup $slack
            }
        }
    }

    set ends {}
    foreach class $sram_classes {
        if {![dict exists $class_ends $class]} {
            continue
        }
        foreach name [dict get $class_ends $class] {
            if {[string first $macro/ $name] == 0} {
                lappend ends $name
            }
        }
    }
    set buffers 0
    dict for {name entry} $buffer_class {
        if {[string first $macro/ [lindex $entry 1]] == 0} {
            incr buffers
        }
    }

    set data_pin [expr {$master eq "fakeram_256x64" ? "wd_in\[0\]" : "wdata_in\[0\]"}]
    set write_clock [expr {$master eq "fakeram_256x64" ? "clk" : "wclk"}]
    set hold [liberty_hold $macro $write_clock $data_pin]
    set timed_hold [mean [details $ends hold]]
    set worst_without [lowest [details $ends without]]

    lappend sram_rows [dict create macro $macro master $master clock_pins $clock_pins \
        tap $tap driven $driven reach $reach ends [llength $ends] buffers $buffers liberty_hold $hold timed_hold $timed_hold \
        launch [mean [details $ends launch]] capture [mean [details $ends capture]] \
        skew [mean [details $ends skew]] skew_max [highest [details $ends skew]] \
        worst_without $worst_without input_setup [lowest $input_setup] \
        output_hold [lowest $output_hold]]
}

# ----------------------------------------------------------------------
# Scan links
# ----------------------------------------------------------------------

# Every link of every chain, by whether both flops share a leaf net. Some
# links pass through the repair's inverters, so inverters are passed too.
proc link_driver {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return [list inst [plain_name $driver]]
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

set scan_links [dict create "from port" 0 "within leaf" 0 "between leaves" 0 other 0]
set leaf_nets {}
set chain_heads {}
set next_flop {}
dict for {name master} $master_of {
    if {![string match SDFH* $master]} {
        continue
    }
    set inst [dict get $inst_of $name]
    dict set leaf_nets [clock_net $name] 1
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        dict incr scan_links other
        continue
    }
    lassign [link_driver $net] kind source
    if {$kind eq "port"} {
        dict incr scan_links "from port"
        dict set chain_heads $source $name
    } elseif {$kind eq "inst" && [is_register $source]} {
        dict incr scan_links [expr {[clock_net $source] eq [clock_net $name] ? "within leaf" : "between leaves"}]
        dict set next_flop $source $name
    } else {
        dict incr scan_links other
    }
}

# Leaves of each chain: the links between leaves now, and the fewest
# that an order leaf by leaf would leave with the same flops
set chain_rows {}
foreach port [lsort -dictionary [dict keys $chain_heads]] {
    set flop [dict get $chain_heads $port]
    set leaves {}
    set changes 0
    set flops 0
    set previous ""
    while {$flop ne "" && $flops <= [dict size $master_of]} {
        set leaf [clock_net $flop]
        dict set leaves $leaf 1
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
        incr flops
        set flop [expr {[dict exists $next_flop $flop] ? [dict get $next_flop $flop] : ""}]
    }
    lappend chain_rows [dict create port $port flops $flops leaves [dict size $leaves] \
        between $changes fewest [expr {[dict size $leaves] - 1}]]
}

set scan_split {}
foreach name [expr {[dict exists $class_ends scan_link] ? [dict get $class_ends scan_link] : {}}] {
    dict lappend scan_split [lindex [dict get $class_of_end $name] 1] $name
}
set scan_split_buffers {}
dict for {name entry} $buffer_class {
    if {[lindex $entry 0] eq "scan_link"} {
        dict incr scan_split_buffers [lindex [dict get $class_of_end [lindex $entry 1]] 1]
    }
}

# ----------------------------------------------------------------------
# Input ports
# ----------------------------------------------------------------------

# Each clock's mean arrival at FF, and the register that the SDC's port
# budgets take as their reference
set clock_means {}
foreach clock {clk ring_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    set name [expr {$reference eq $clock ? "" : [get_full_name $reference]}]
    dict set clock_means $clock [dict create mean [mean_clock_arrival $clock fast] reference $name \
        early [expr {$name eq "" ? "" : [clock_arrival $name early]}] \
        late [expr {$name eq "" ? "" : [clock_arrival $name late]}]]
}

set input_rows {}
foreach interface $interfaces {
    set class input_$interface
    set ports [llength [get_ports -quiet ${interface}_* -filter "direction == input"]]
    set ends [expr {[dict exists $class_ends $class] ? [dict get $class_ends $class] : {}}]
    set offsets {}
    set delays {}
    foreach name $ends {
        set row [dict get $detail_of $name]
        set clock [dict get $clock_means [dict get $row clock]]
        if {[dict get $row middle] ne ""} {
            lappend offsets [expr {[dict get $row middle] - [dict get $clock mean]}]
        }
        if {[dict get $clock early] ne ""} {
            lappend delays [expr {[dict get $row launch] - [dict get $clock early]}]
        }
    }
    lappend input_rows [dict create interface ${interface}_ ports $ports ends [llength $ends] \
        buffers [expr {[dict exists $class_buffers $class] ? [dict get $class_buffers $class] : 0}] \
        delay_low [lowest $delays] delay_high [highest $delays] \
        offset_low [lowest $offsets] offset_mean [mean $offsets] offset_high [highest $offsets] \
        skew_mean [mean [details $ends skew]] worst_without [lowest [details $ends without]] \
        setup [lowest [lmap name $ends {get_property [sta::find_pin $name] slack_max}]]]
}

# ----------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------

# Loads of a tie cell by kind: SRAM pin group, register pin, gate input
proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        return [list "SRAM pin" "$master/[bus_base $pin]"]
    }
    set short [regsub {_ASAP7.*} $master {}]
    if {[regexp {^(SDF|DFF|ICG)} $master]} {
        return [list "register pin" "$short/$pin"]
    }
    return [list "gate input" "$short/$pin"]
}

set tied_pins {}
set tie_loads {}
set tie_fanout {}
set tie_masters {}
foreach name [dict keys $master_of] {
    set master [dict get $master_of $name]
    if {![string match TIE* $master]} {
        continue
    }
    dict incr tie_masters $master
    set inst [dict get $inst_of $name]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
        dict incr tie_fanout "$master 0"
        continue
    }
    lassign [$output getAvgXY] found tie_x tie_y
    set fanout 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        incr fanout
        lassign [load_kind $iterm] kind group
        lassign [$iterm getAvgXY] found x y
        set distance [um [expr {abs($x - $tie_x) + abs($y - $tie_y)}]]
        set load_master [[[$iterm getInst] getMaster] getName]
        set lib_pin [lindex [get_lib_pins -quiet */$load_master/[[$iterm getMTerm] getName]] 0]
        set capacitance [expr {$lib_pin eq "" ? 0.0 : [get_property $lib_pin capacitance]}]
        set load_name [plain_name [$iterm getInst]]
        lappend tie_loads [dict create tie $name load $load_name/[[$iterm getMTerm] getName] master $master \
            kind $kind group $group distance $distance x [um $x] y [um $y] capacitance $capacitance \
            net [$net getName]]
        if {$kind eq "SRAM pin"} {
            dict incr tied_pins "$load_name [lindex [split $group /] 1] $master"
        }
    }
    foreach bterm [$net getBTerms] {
        incr fanout
        lappend tie_loads [dict create tie $name load [$bterm getName] master $master kind port \
            group [$bterm getName] distance 0.0 \
            x [um $tie_x] y [um $tie_y] capacitance 0.0 net [$net getName]]
    }
    dict incr tie_fanout "$master $fanout"
}

# Limit of one tie: the Liberty's max_fanout or max_capacitance on the
# tie output, else the max_capacitance of the x1 inverter of its flavour
proc liberty_cell_text {cell} {
    foreach path $::env(SLOW_LIBS) {
        set channel [open $path rb]
        if {[string match *.gz $path]} {
            zlib push gunzip $channel
        }
        set text [read $channel]
        close $channel
        set start [string first "cell ($cell)" $text]
        if {$start >= 0} {
            set stop [string first "\n  cell (" $text [expr {$start + 1}]]
            return [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
        }
    }
    return ""
}

set tie_limits {}
foreach master [dict keys $tie_masters] {
    set text [liberty_cell_text $master]
    if {[regexp {max_fanout\s*:\s*([0-9.]+)} $text -> value]} {
        dict set tie_limits $master [list fanout $value "Liberty max_fanout of $master"]
    } elseif {[regexp {max_capacitance\s*:\s*([0-9.]+)} $text -> value]} {
        dict set tie_limits $master [list capacitance $value "Liberty max_capacitance of $master"]
    } else {
        set flavour [lindex [split $master _] end]
        set inverter INVx1_ASAP7_75t_$flavour
        if {![regexp {max_capacitance\s*:\s*([0-9.]+)} [liberty_cell_text $inverter] -> value]} {
            error "report_hold: no limit for $master and no max_capacitance on $inverter"
        }
        dict set tie_limits $master [list capacitance $value \
            "none on $master in the Liberty; max_capacitance of $inverter at SS stands in"]
    }
}

# Wire capacitance per micron of tie to load, from the tie nets as timed
set wire_capacitance 0.0
set wire_length 0.0
set slow [sta::find_scene slow]
set tie_nets {}
foreach load $tie_loads {
    dict set tie_nets [dict get $load net] 1
    set wire_length [expr {$wire_length + [dict get $load distance]}]
}
foreach name [dict keys $tie_nets] {
    set net [sta::find_net [string map {\\ {}} $name]]
    if {$net eq "NULL" || $net eq ""} {
        error "report_hold: tie net $name is not in the timer"
    }
    set wire_capacitance [expr {$wire_capacitance + [$net wire_capacitance $slow max]}]
}
set capacitance_per_um [expr {$wire_length > 0 ? [sta::capacitance_sta_ui $wire_capacitance] / $wire_length : 0.0}]

# Shared tie cells: loads of one master within a distance of the first
# load of the group, while the limit allows. The SRAM pins lie on one
# edge, on M4 at 0.144 um (register file) or 0.288 um (RAM), and rows
# start 2 um off that edge. 5 um covers that halo and a group of 8 pins
# at either pitch, and stays under the 12 um of the shortest tie net to
# an SRAM pin today. 2 and 10 um are reported beside it.
set tie_distance 5.0
set tie_distances {2.0 5.0 10.0}

proc shared_ties {loads limit_kind limit distance_limit} {
    set loads [lsort -real -index 1 [lsort -real -index 2 $loads]]
    set free [lrepeat [llength $loads] 1]
    set ties 0
    for {set seed 0} {$seed < [llength $loads]} {incr seed} {
        if {![lindex $free $seed]} {
            continue
        }
        lassign [lindex $loads $seed] capacitance seed_x seed_y
        set near {}
        for {set other $seed} {$other < [llength $loads]} {incr other} {
            if {![lindex $free $other]} {
                continue
            }
            lassign [lindex $loads $other] load_cap x y
            if {$x - $seed_x > $distance_limit} {
                break
            }
            set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
            if {$distance <= $distance_limit} {
                lappend near [list $distance $other $load_cap]
            }
        }
        set used 0.0
        set count 0
        foreach entry [lsort -real -index 0 $near] {
            lassign $entry distance other load_cap
            set cost [expr {$load_cap + $distance * $::capacitance_per_um}]
            if {$limit_kind eq "fanout" ? $count + 1 > $limit : $used + $cost > $limit} {
                if {$count > 0} {
                    break
                }
            }
            lset free $other 0
            set used [expr {$used + $cost}]
            incr count
        }
        incr ties
    }
    return $ties
}

set tie_rows {}
foreach master [lsort [dict keys $tie_masters]] {
    lassign [dict get $tie_limits $master] limit_kind limit source
    set by_group {}
    set points {}
    foreach load $tie_loads {
        if {[dict get $load master] ne $master} {
            continue
        }
        dict lappend by_group "[dict get $load kind]|[dict get $load group]" [dict get $load distance]
        lappend points [list [dict get $load capacitance] [dict get $load x] [dict get $load y]]
    }
    set groups {}
    dict for {key distances} $by_group {
        lassign [split $key |] kind group
        lappend groups [dict create kind $kind group $group loads [llength $distances] \
            distance_low [lowest $distances] distance_median [median $distances] \
            distance_high [highest $distances]]
    }
    lappend tie_rows [dict create master $master cells [dict get $tie_masters $master] \
        loads [llength $points] groups $groups limit_kind $limit_kind limit $limit \
        limit_source $source shared [shared_ties $points $limit_kind $limit $tie_distance] \
        shared_by_distance [concat {*}[lmap distance $tie_distances {
            list $distance [shared_ties $points $limit_kind $limit $distance]}]]]
}

# ----------------------------------------------------------------------
# Text report
# ----------------------------------------------------------------------

set out [open $report_dir/hold_classes$suffix.txt w]

proc rule {channel title} {
    puts $channel ""
    puts $channel $title
    puts $channel [string repeat - [string length $title]]
}

puts $out "Hold buffers and tie cells of $stage.odb"
puts $out "Timing at FF on the $parasitics; worst hold slack at FF [fmt $worst_hold_fast] ps"
puts $out "Cells: [dict size $master_of] without fillers and taps"

rule $out "Hold buffers"
puts $out "Instances named hold<N> or sram_hold<N>, or of an HB* master: [dict size $hold_buffers]"
foreach master [lsort [dict keys $hold_masters]] {
    puts $out [format "  %-24s %6d" $master [dict get $hold_masters $master]]
}
puts $out "Chain sinks that are logic inputs, traced to their endpoints: [dict size $logic_sinks]"
puts $out "Chain sinks that the timer does not know: [dict size $unknown_sinks]"

rule $out "Buffers by the class of their worst endpoint"
puts $out "Endpoints are those behind at least one hold buffer; all counts every"
puts $out "endpoint of the class timed for hold. Slack without buffers is the"
puts $out "worst endpoint's slack less the buffers' cell delays on its path."
puts $out ""
set header [format "%-16s %8s %10s %8s %10s %10s" class buffers endpoints all "w/o worst" "w/o median"]
if {$base_stage ne ""} {
    append header [format " %8s %8s" "at $base_stage" later]
}
puts $out $header
foreach class $class_order {
    set buffers [expr {[dict exists $class_buffers $class] ? [dict get $class_buffers $class] : 0}]
    set ends [expr {[dict exists $class_ends $class] ? [dict get $class_ends $class] : {}}]
    set all [expr {[dict exists $all_ends $class] ? [dict get $all_ends $class] : 0}]
    if {!$buffers && ![llength $ends] && !$all} {
        continue
    }
    set line [format "%-16s %8d %10d %8d %10s %10s" $class $buffers [llength $ends] $all \
        [fmt [lowest [details $ends without]]] [fmt [median [details $ends without]]]]
    if {$base_stage ne ""} {
        set earlier 0
        dict for {name entry} $buffer_class {
            if {[lindex $entry 0] eq $class && [dict exists $base_buffers $name]} {
                incr earlier
            }
        }
        append line [format " %8d %8d" $earlier [expr {$buffers - $earlier}]]
    }
    puts $out $line
}
puts $out [format "%-16s %8d %10d" total [dict size $hold_buffers] [dict size $buffered_ends]]

rule $out "Endpoints by slack without buffers"
puts $out "Buffered endpoints of each class, by their slack at FF without the"
puts $out "buffers' delay, in ps. The repair aims at $route_hold_margin ps on the global"
puts $out "routes and at $eco_hold_margin ps on the extracted routes."
puts $out ""
set bins {-1e9 -30 -20 -10 0 10 1e9}
puts $out [format "%-16s %7s %7s %7s %7s %7s %7s" class "< -30" "-30.." "-20.." "-10.." "0.." ">= 10"]
set bin_json {}
foreach class $class_order {
    if {![dict exists $class_ends $class]} {
        continue
    }
    set counts [lrepeat 6 0]
    foreach value [details [dict get $class_ends $class] without] {
        for {set bin 0} {$bin < 6} {incr bin} {
            if {$value >= [lindex $bins $bin] && $value < [lindex $bins $bin+1]} {
                lset counts $bin [expr {[lindex $counts $bin] + 1}]
            }
        }
    }
    puts $out [format "%-16s %7d %7d %7d %7d %7d %7d" $class {*}$counts]
    lappend bin_json $class [json_list $counts]
}

rule $out "Buffers whose chain feeds several classes"
if {![dict size $class_mix]} {
    puts $out "None."
}
dict for {mix count} $class_mix {
    puts $out [format "  %6d  %s" $count $mix]
}

rule $out "Worst paths of each class at FF, buffers taken out"
puts $out "Times in ps. Launch is the early clock at the launching register, or"
puts $out "the port's arrival; capture the late clock at the endpoint; skew their"
puts $out "difference before CRPR. Data runs from the launch to the endpoint."
foreach class $class_order {
    if {![dict exists $class_ends $class]} {
        continue
    }
    puts $out ""
    puts $out "$class"
    puts $out [format "  %7s %7s %6s %6s %6s %6s %6s %3s %6s %6s  %s" \
        launch capture skew crpr hold data slack buf delay "w/o" "endpoint <- startpoint"]
    foreach name [worst_ends [dict get $class_ends $class] 5] {
        set row [dict get $detail_of $name]
        puts $out [format "  %7s %7s %6s %6s %6s %6s %6s %3d %6s %6s  %s <- %s" \
            [fmt [dict get $row launch]] [fmt [dict get $row capture]] [fmt [dict get $row skew]] \
            [fmt [dict get $row crpr]] [fmt [dict get $row hold]] [fmt [dict get $row data]] \
            [fmt [dict get $row slack]] [dict get $row buffers] [fmt [dict get $row buffer_delay]] \
            [fmt [dict get $row without]] $name [dict get $row startpoint]]
    }
}

rule $out "SRAM pins"
puts $out "For each macro, the late clock at FF on the net that its clock buffer"
puts $out "taps, at the buffer's output and at the macro's pins, and the buffer's"
puts $out "distance to the pins in um. Launch is the mean early clock of the"
puts $out "registers that launch into its buffered pins, and skew is taken against"
puts $out "them (mean and largest). Lib is the Liberty hold of the write data pins"
puts $out "and timed the hold that the timer applied. Setup is the worst slack at SS"
puts $out "on the macro's inputs, rd hold the worst hold slack behind its read data."
puts $out ""
puts $out [format "%-36s %-5s %5s %4s %6s %6s %5s %7s %7s %6s %6s %5s %5s %6s %6s %6s" \
    macro clock ends buf tap buffer dist capture launch skew "max" lib timed "w/o" setup "rd hold"]
foreach row $sram_rows {
    set capture [lindex [dict get $row clock_pins] 1]
    puts $out [format "%-36s %-5s %5d %4d %6s %6s %5s %7s %7s %6s %6s %5s %5s %6s %6s %6s" \
        [dict get $row macro] [lindex [dict get $row clock_pins] 0] [dict get $row ends] \
        [dict get $row buffers] [fmt [dict get $row tap]] [fmt [dict get $row driven]] [fmt [dict get $row reach]] \
        [fmt $capture] [fmt [dict get $row launch]] \
        [fmt [dict get $row skew]] [fmt [dict get $row skew_max]] [fmt [dict get $row liberty_hold]] \
        [fmt [dict get $row timed_hold]] [fmt [dict get $row worst_without]] \
        [fmt [dict get $row input_setup]] [fmt [dict get $row output_hold]]]
}
set liberty_holds [lsort -unique [lmap row $sram_rows {dict get $row liberty_hold}]]
set timed_holds [lmap row $sram_rows {dict get $row timed_hold}]
puts $out ""
puts $out "Liberty hold [join [lmap value $liberty_holds {fmt $value}] {, }] ps; with the SDC's 10% check"
puts $out "derate [join [lmap value $liberty_holds {fmt [expr {$value * 1.1}]}] {, }] ps. The timer applied\
    [fmt [lowest [lsearch -all -inline -not $timed_holds {}]]] to [fmt [highest [lsearch -all -inline -not $timed_holds {}]]] ps:\
    the SDC derates the checks late only."

rule $out "Scan links"
puts $out "Every SI pin of a scan flop, by its driver through buffers:"
dict for {kind count} $scan_links {
    puts $out [format "  %-16s %6d" $kind $count]
}
puts $out "Clock nets that reach scan flops: [dict size $leaf_nets]"
puts $out ""
puts $out "Links between leaves of each chain now, and the fewest with its flops"
puts $out "ordered leaf by leaf:"
puts $out [format "  %-14s %6s %7s %8s %7s" "scan input" flops leaves between fewest]
foreach row $chain_rows {
    puts $out [format "  %-14s %6d %7d %8d %7d" [dict get $row port] [dict get $row flops] \
        [dict get $row leaves] [dict get $row between] [dict get $row fewest]]
}
puts $out [format "  %-14s %6d %7s %8d %7d" total [tcl::mathop::+ {*}[lmap row $chain_rows {dict get $row flops}]] "" \
    [tcl::mathop::+ {*}[lmap row $chain_rows {dict get $row between}]] \
    [tcl::mathop::+ {*}[lmap row $chain_rows {dict get $row fewest}]]]
puts $out ""
puts $out "Skew is the capture flop's late clock less the launch flop's early"
puts $out "clock; net of CRPR takes the common part of their paths back."
puts $out ""
puts $out [format "%-16s %8s %10s %16s %16s %10s" link buffers endpoints "skew low..high" "net of CRPR" "w/o worst"]
foreach kind {"within leaf" "between leaves"} {
    set ends [expr {[dict exists $scan_split $kind] ? [dict get $scan_split $kind] : {}}]
    set buffers [expr {[dict exists $scan_split_buffers $kind] ? [dict get $scan_split_buffers $kind] : 0}]
    set skews [details $ends skew]
    set net [lmap name $ends {expr {[dict get $detail_of $name skew] + [dict get $detail_of $name crpr]}}]
    puts $out [format "%-16s %8d %10d %16s %16s %10s" $kind $buffers [llength $ends] \
        "[fmt [lowest $skews]]..[fmt [highest $skews]]" "[fmt [lowest $net]]..[fmt [highest $net]]" \
        [fmt [lowest [details $ends without]]]]
}

rule $out "Input ports"
puts $out "Each port launches at the early clock of the SDC's reference register"
puts $out "plus its min input delay. Delay is the port's arrival less that clock,"
puts $out "so the min input delay with the driving cell's delay. Offset is the"
puts $out "capturing register's clock (midway between early and late) less the"
puts $out "tree's mean arrival; skew is its late clock less the port's arrival."
puts $out ""
puts $out [format "%-9s %7s %7s %7s %-30s %-s" clock "mean" early late reference ""]
dict for {clock row} $clock_means {
    puts $out [format "%-9s %7s %7s %7s %-30s" $clock [fmt [dict get $row mean]] \
        [fmt [dict get $row early]] [fmt [dict get $row late]] [dict get $row reference]]
}
puts $out ""
puts $out [format "%-10s %6s %8s %9s %12s %20s %7s %10s %7s" interface ports buffers endpoints \
    delay "offset low/mean/high" skew "w/o worst" setup]
foreach row $input_rows {
    puts $out [format "%-10s %6d %8d %9d %12s %20s %7s %10s %7s" [dict get $row interface] [dict get $row ports] \
        [dict get $row buffers] [dict get $row ends] \
        "[fmt [dict get $row delay_low]]..[fmt [dict get $row delay_high]]" \
        "[fmt [dict get $row offset_low]] [fmt [dict get $row offset_mean]] [fmt [dict get $row offset_high]]" \
        [fmt [dict get $row skew_mean]] [fmt [dict get $row worst_without]] [fmt [dict get $row setup]]]
}
puts $out "Setup is the worst slack at SS of the buffered endpoints, buffers in."

rule $out "Register to register and other endpoints"
foreach class {reg_to_reg other} {
    if {![dict exists $class_ends $class]} {
        continue
    }
    set notes {}
    foreach name [dict get $class_ends $class] {
        dict lappend notes [lindex [dict get $class_of_end $name] 1] $name
    }
    puts $out "$class"
    dict for {note names} $notes {
        set skews [details $names skew]
        puts $out [format "  %-40s %6d endpoints, skew %s to %s ps, w/o worst %s ps" $note [llength $names] \
            [fmt [lowest $skews]] [fmt [highest $skews]] [fmt [lowest [details $names without]]]]
    }
}

rule $out "Tie cells"
puts $out "Distance is from the tie's output to the load pin, Manhattan, in um."
puts $out "Wire on the tie nets: [fmt [expr {$capacitance_per_um * 1000}]] aF/um as timed at SS."
foreach row $tie_rows {
    puts $out ""
    puts $out "[dict get $row master]: [dict get $row cells] cells, [dict get $row loads] loads"
    puts $out [format "  %-14s %-34s %6s %8s %8s %8s" kind "master/pin" loads "dist min" median max]
    foreach group [lsort -index 5 -integer -decreasing [lmap item [dict get $row groups] {
            list [dict get $item kind] [dict get $item group] [dict get $item distance_low] \
                [dict get $item distance_median] [dict get $item distance_high] [dict get $item loads]}]] {
        lassign $group kind name low middle high loads
        puts $out [format "  %-14s %-34s %6d %8s %8s %8s" $kind $name $loads [fmt $low] [fmt $middle] [fmt $high]]
    }
    puts $out "  Limit: [dict get $row limit_kind] [dict get $row limit] ([dict get $row limit_source])"
    puts $out "  Shared within $tie_distance um and the limit: [dict get $row shared] cells for [dict get $row loads] loads"
    puts $out "  Within [join [lmap {distance count} [dict get $row shared_by_distance] {string cat $distance " um " $count}] {, }]"
}
puts $out ""
puts $out "Tied SRAM pins by macro:"
foreach key [lsort -dictionary [dict keys $tied_pins]] {
    lassign $key macro pin master
    puts $out [format "  %-38s %-10s %-20s %3d" $macro $pin $master [dict get $tied_pins $key]]
}
puts $out ""
puts $out "Fanout of each tie cell:"
foreach key [lsort [dict keys $tie_fanout]] {
    puts $out [format "  %-24s fanout %3s: %6d" {*}$key [dict get $tie_fanout $key]]
}
close $out

# ----------------------------------------------------------------------
# JSON and buffer list
# ----------------------------------------------------------------------

proc json_path {row} {
    set pairs {}
    foreach key {endpoint startpoint} {
        lappend pairs $key [json_string [dict get $row $key]]
    }
    foreach key {launch capture skew crpr hold uncertainty data buffers buffer_delay slack without} {
        lappend pairs $key [json_number [dict get $row $key]]
    }
    json_object $pairs
}

set class_json {}
foreach class $class_order {
    set ends [expr {[dict exists $class_ends $class] ? [dict get $class_ends $class] : {}}]
    set buffers [expr {[dict exists $class_buffers $class] ? [dict get $class_buffers $class] : 0}]
    set all [expr {[dict exists $all_ends $class] ? [dict get $all_ends $class] : 0}]
    lappend class_json $class [json_object [list \
        buffers $buffers endpoints [llength $ends] endpoints_all $all \
        worst [json_list [lmap name [worst_ends $ends 5] {json_path [dict get $detail_of $name]}]]]]
}

set sram_json [lmap row $sram_rows {
    set pairs [list macro [json_string [dict get $row macro]] master [json_string [dict get $row master]]]
    lappend pairs clock_pins [json_object [concat {*}[lmap {key value} [dict get $row clock_pins] {list $key [json_number $value]}]]]
    foreach key {ends buffers tap driven reach liberty_hold timed_hold launch capture skew skew_max worst_without input_setup output_hold} {
        lappend pairs $key [json_number [dict get $row $key]]
    }
    json_object $pairs
}]

set input_json [lmap row $input_rows {
    set pairs [list interface [json_string [dict get $row interface]]]
    foreach key {ports buffers ends delay_low delay_high offset_low offset_mean offset_high skew_mean worst_without setup} {
        lappend pairs $key [json_number [dict get $row $key]]
    }
    json_object $pairs
}]

set tie_json [lmap row $tie_rows {
    json_object [list master [json_string [dict get $row master]] cells [dict get $row cells] \
        loads [dict get $row loads] limit_kind [json_string [dict get $row limit_kind]] \
        limit [json_number [dict get $row limit]] limit_source [json_string [dict get $row limit_source]] \
        shared [dict get $row shared] \
        shared_by_distance [json_object [concat {*}[lmap {distance count} [dict get $row shared_by_distance] {
            list $distance $count}]]] \
        groups [json_list [lmap item [dict get $row groups] {
            json_object [list kind [json_string [dict get $item kind]] group [json_string [dict get $item group]] \
                loads [dict get $item loads] distance_low [json_number [dict get $item distance_low]] \
                distance_median [json_number [dict get $item distance_median]] \
                distance_high [json_number [dict get $item distance_high]]]}]]]
}]

set scan_json [json_object [list links [json_counts $scan_links] leaf_nets [dict size $leaf_nets] \
    chains [json_list [lmap row $chain_rows {
        json_object [list port [json_string [dict get $row port]] flops [dict get $row flops] \
            leaves [dict get $row leaves] between [dict get $row between] fewest [dict get $row fewest]]}]] \
    buffers [json_counts $scan_split_buffers] \
    endpoints [json_counts [dict map {kind names} $scan_split {llength $names}]]]]

set json [open $report_dir/hold_classes$suffix.json w]
puts $json [json_object [list \
    stage [json_string $stage] parasitics [json_string $parasitics] \
    hold_fast_ps [json_number $worst_hold_fast] cells [dict size $master_of] \
    hold_buffers [dict size $hold_buffers] hold_masters [json_counts $hold_masters] \
    buffered_endpoints [dict size $buffered_ends] logic_sinks [dict size $logic_sinks] \
    unknown_sinks [dict size $unknown_sinks] \
    classes [json_object $class_json] mix [json_counts $class_mix] \
    without_bins_ps [json_list {-30 -20 -10 0 10}] without_counts [json_object $bin_json] \
    sram [json_list $sram_json] scan $scan_json \
    clocks [json_object [concat {*}[lmap {clock row} $clock_means {
        list $clock [json_object [list mean [json_number [dict get $row mean]] \
            reference [json_string [dict get $row reference]] early [json_number [dict get $row early]] \
            late [json_number [dict get $row late]]]]}]]] \
    inputs [json_list $input_json] \
    tie_loads [json_list [lmap load $tie_loads {
        json_object [list tie [json_string [dict get $load tie]] load [json_string [dict get $load load]] \
            kind [json_string [dict get $load kind]] group [json_string [dict get $load group]] \
            distance [json_number [dict get $load distance]]]}]] \
    tie_distance_um [json_number $tie_distance] tie_wire_af_per_um [json_number [expr {$capacitance_per_um * 1000}]] \
    ties [json_list $tie_json]]]
close $json

set listing [open $report_dir/hold_buffers$suffix.txt w]
dict for {name entry} $buffer_class {
    puts $listing [list $name [dict get $master_of $name] {*}[lrange $entry 0 1]]
}
close $listing

puts "report_hold: wrote $report_dir/hold_classes$suffix.txt and .json"
