# ----------------------------------------------------------------------
# report_exceptions.tcl  Endpoints covered by each timing exception
# ----------------------------------------------------------------------

source flow/settings.tcl

set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
set netlist $build_dir/final.v
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
}
set report_dir $build_dir/exceptions
file mkdir $report_dir

# ----------------------------------------------------------------------
# Netlist and Liberty
# ----------------------------------------------------------------------

# The kit's clock gates give the falling-edge arc to GCLK a when
# condition. Under the shift mode's case analysis OpenSTA then disables
# the plain arc too, so no rising edge reaches the registers behind a
# gate. Their Liberty is read from a copy without that condition.
set liberty_dir $report_dir/liberty
file mkdir $liberty_dir
foreach lib $::env(SLOW_LIBS) {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set file [open $lib]
        set text [read $file]
        close $file
        set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
        if {[regsub -all $pattern $text {\1} text] == 0} {
            error "no clock gate condition found in $lib"
        }
        set lib $liberty_dir/[file tail $lib]
        set file [open $lib w]
        puts -nonewline $file $text
        close $file
    }
    read_liberty $lib
}
read_layers
read_verilog $netlist
link_design $design

# ----------------------------------------------------------------------
# Constraints, exceptions held back
# ----------------------------------------------------------------------

# The path exceptions and case analysis are recorded with their SDC line
# and applied later, so that each one's endpoints can be found on paths
# that no other exception has cut yet.
set held_commands {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path}
set held {}
foreach command $held_commands {
    rename ::$command ::held_$command
    proc ::$command {args} [format {
        set frame [info frame -1]
        set line ?
        if {[dict exists $frame line]} {
            set line [dict get $frame line]
        }
        lappend ::held [list %s $line $args]
    } $command]
}

# Port budgets from the mean arrival of the built tree, as after the
# clock tree stage
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

foreach command $held_commands {
    rename ::$command {}
    rename ::held_$command ::$command
}

# ----------------------------------------------------------------------
# Endpoint classes
# ----------------------------------------------------------------------

proc endpoint_class {pin} {
    if {[$pin is_top_level_port]} {
        return "output port"
    }
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        return "macro pin"
    }
    set port [get_property $pin lib_pin_name]
    set master [get_property $inst ref_name]
    if {$port eq "SE"} {
        return "scan enable"
    }
    if {$port eq "SI"} {
        return "scan input"
    }
    if {[string match ICG* $master]} {
        return "clock gate enable"
    }
    if {[regexp $::sync_first_stage [get_full_name $inst]]} {
        return "synchronizer first stage"
    }
    return "register D"
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return none
    }
    get_name $clock
}

# {pin side} -> {class launch capture kind startpoint} of the worst path.
# Arrivals are searched afresh each time, because after one search
# without a filter, a filter of -from a clock and -through the port that
# starts the path finds nothing.
proc path_ends {side args} {
    sta::arrivals_invalid
    set found {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 {*}$args] {
        set pin [$end pin]
        set start [get_full_name [sta::get_property $end startpoint]]
        set launch [clock_name [sta::get_property $end startpoint_clock]]
        set capture [clock_name [$end target_clk]]
        if {[$end is_path_delay]} {
            set kind path_delay
        } elseif {[$end is_unconstrained]} {
            set kind unconstrained
        } else {
            set kind check
        }
        dict set found [list [get_full_name $pin] [$end min_max]] \
            [list [endpoint_class $pin] $launch $capture $kind $start]
    }
    return $found
}

# Distinct pins in a path_ends result
proc pin_count {ends} {
    llength [lsort -unique [lmap key [dict keys $ends] { lindex $key 0 }]]
}

# Pins by class and clock pair, one row each
proc class_rows {ends} {
    set rows {}
    dict for {key value} $ends {
        lassign $value class launch capture
        dict set rows [list $class "$launch -> $capture"] [lindex $key 0] 1
    }
    set lines {}
    foreach row [lsort [dict keys $rows]] {
        lappend lines [format "    %-26s %-24s %7d" {*}$row [dict size [dict get $rows $row]]]
    }
    return $lines
}

# Only the path selection options of an exception
proc path_filter {arguments} {
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        }
    }
    return $filter
}

# The SDC line as written, with its continuations
proc sdc_text {line} {
    if {![string is integer -strict $line]} {
        return "line unknown"
    }
    set file [open $::sdc_file]
    set lines [split [read $file] "\n"]
    close $file
    set text ""
    for {set at [expr {$line - 1}]} {$at < [llength $lines]} {incr at} {
        set part [string trim [lindex $lines $at]]
        if {[string index $part end] ne "\\"} {
            return "line $line: $text$part"
        }
        append text [string range $part 0 end-1]
    }
    return "line $line: $text"
}

set report [open $report_dir/$sdc_mode.txt w]
proc say {text} {
    puts $text
    puts $::report $text
}

say "Mode $sdc_mode, netlist $netlist, constraints $sdc_file"
say "Endpoints of each exception's paths at SS, setup and hold, before any false path"

# ----------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------

foreach entry $held {
    lassign $entry command line arguments
    if {$command ne "set_case_analysis"} {
        continue
    }
    set timed_before [path_ends min_max]
    set touched [path_ends min_max -through [lindex $arguments 1]]
    set_case_analysis {*}$arguments
    set timed_after [path_ends min_max]
    set stopped [dict filter $timed_before script {key value} { expr {![dict exists $timed_after $key]} }]
    say ""
    say [sdc_text $line]
    say "  endpoints with a path through it: [pin_count $touched]"
    foreach row [class_rows $touched] { say $row }
    say "  endpoints no longer timed: [pin_count $stopped]"
    foreach row [class_rows $stopped] { say $row }
}

# ----------------------------------------------------------------------
# Path exceptions
# ----------------------------------------------------------------------

# Delay limits first, as they cut no path and time some that had no clock
foreach entry $held {
    lassign $entry command line arguments
    if {$command in {set_max_delay set_min_delay}} {
        $command {*}$arguments
    }
}

set listing [open $report_dir/$sdc_mode.tsv w]
puts $listing [join {line command endpoint side class launch capture kind startpoint} \t]
set covered_total 0
set failures 0
set timed [path_ends min_max]
foreach entry $held {
    lassign $entry command line arguments
    if {$command eq "set_case_analysis"} {
        continue
    }
    set ends [path_ends min_max {*}[path_filter $arguments]]
    set count [pin_count $ends]
    dict for {key value} $ends {
        puts $listing [join [list $line $command {*}$key {*}$value] \t]
    }
    incr covered_total $count
    say ""
    say [sdc_text $line]
    say "  endpoints: $count"
    foreach row [class_rows $ends] { say $row }

    # Only the reset synchronizers may have a path inside one clock
    # under an exception
    set inside [dict filter $ends script {key value} {
        lassign $value class launch capture
        expr {$launch eq $capture && $class ne "synchronizer first stage"}
    }]
    if {[dict size $inside]} {
        say "  paths inside one clock: [pin_count $inside]"
        incr failures [pin_count $inside]
    }
}
close $listing
say ""
say "Timed endpoints [pin_count $timed], excepted endpoints summed over exceptions $covered_total"

foreach entry $held {
    lassign $entry command line arguments
    if {$command ni {set_case_analysis set_max_delay set_min_delay}} {
        $command {*}$arguments
    }
}

# ----------------------------------------------------------------------
# Paths inside each clock
# ----------------------------------------------------------------------

# Every endpoint that a clock captures, the synchronizers' first stages
# aside, must keep a normal check from that same clock with all the
# exceptions in place
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    foreach side {max min} {
        set wanted {}
        dict for {key value} $timed {
            lassign $key pin min_max
            lassign $value class launch capture
            if {$min_max eq $side && $capture eq $clock && $class ne "synchronizer first stage"} {
                dict set wanted $pin $class
            }
        }
        set inside [path_ends $side -from [get_clocks $clock] -to [get_clocks $clock]]
        set rows {}
        set missing {}
        dict for {pin class} $wanted {
            set key [list $pin $side]
            set normal [expr {[dict exists $inside $key] && [lindex [dict get $inside $key] 3] eq "check"}]
            dict incr rows $class 0
            if {$normal} {
                dict incr rows $class
            } else {
                lappend missing "$pin ($class)"
            }
        }
        say ""
        say "$clock to $clock, [dict get {max setup min hold} $side]: [dict size $wanted] endpoints, [llength $missing] without a normal check"
        foreach class [lsort [dict keys $rows]] {
            set total [llength [dict keys [dict filter $wanted value $class]]]
            say [format "    %-26s %7d endpoints %7d with a normal check" $class $total [dict get $rows $class]]
        }
        foreach pin [lrange $missing 0 19] { say "  without: $pin" }
        incr failures [llength $missing]
    }
}

close $report
if {$failures} {
    puts "EXCEPTIONS FAIL $sdc_mode: $failures endpoints with paths inside their clock excepted"
    exit 1
}
puts "EXCEPTIONS PASS $sdc_mode"
