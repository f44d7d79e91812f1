# ----------------------------------------------------------------------
# check_placed.tcl  Constraints, macros, supply and Vt mix when placed
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/macros.tcl

read_libraries
read_db $build_dir/place_detail.odb

set block  [ord::get_db_block]
set faults {}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every name that the SDC looks up must match something, each pattern
# of a list on its own
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {"-quiet" in $args || "-of_objects" in $args} {
            return $found
        }
        set flags {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word eq "-filter"} {
                lappend flags $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend flags $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [::checked_QUERY {*}$flags -quiet $pattern]]} {
                lappend ::unmatched "QUERY $pattern"
            }
        }
        return $found
    }]
}
read_sdc $sdc_file
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::checked_$query ::$query
}
foreach lookup $unmatched {
    lappend faults "constraint matches nothing: $lookup"
}

source $platform_dir/setRC.tcl
estimate_parasitics -placement

# No port without a delay, no endpoint without a constraint, no loop
# The spare flip-flops are unclocked by design (design specification,
# section 13.1), and only they may be listed as unclocked
check_setup -verbose > $build_dir/check_setup.txt
set report [open $build_dir/check_setup.txt]
set warnings {}
foreach line [split [read $report] "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> warning]} {
        lappend warnings [list $warning {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> item] && [llength $warnings]} {
        lset warnings end 1 [concat [lindex $warnings end 1] [list $item]]
    }
}
close $report
foreach entry $warnings {
    lassign $entry warning items
    set others [lsearch -all -inline -not -regexp $items {^spare_\d+_SDFH\w*/CLK$}]
    if {[string match *unclocked* $warning] && [llength $items] && ![llength $others]} {
        puts "check_placed: [llength $items] spare flip-flops unclocked, as planned"
        continue
    }
    lappend faults "constraints: $warning"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set allowed [concat {*}[dict values $macro_orient]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni $allowed} {
        lappend faults "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [plain_name $other]"
        }
    }
}
if {[llength $macros] != 22} {
    lappend faults "[llength $macros] macros, the plan has 22"
}

# ----------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend faults "$unconnected supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply $net: $message"
    }
}

# ----------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {$slvt > $slvt_share_limit * $cells} {
    lappend faults [format "%d of %d cells are SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

foreach fault $faults {
    puts "check_placed: FAIL $fault"
}
if {[llength $faults]} {
    error "check_placed: [llength $faults] faults"
}
puts "check_placed: constraints, macros, supply and threshold mix pass"
