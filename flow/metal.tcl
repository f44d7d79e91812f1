# ----------------------------------------------------------------------
# metal.tcl  Metal-only change: spare and tie connections
# ----------------------------------------------------------------------
#
# Makes the metal revision's netlist edits on the late change's routed
# layout: revision bits move to their other tie, patch cells are spares
# (scripts/metal_map.py), and no cell is added, removed, moved or resized.
# Every net whose pins change loses its wiring and is listed for the
# routing stage (flow/metal_route.tcl), which routes those nets alone.

source flow/settings.tcl

set base_dir $::env(METAL_BASE_DIR)
read_libraries
read_db $base_dir/final.odb

set block [ord::get_db_block]

set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# ----------------------------------------------------------------------
# Edit helpers
# ----------------------------------------------------------------------

set touched {}
set spare_of {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# Names in the edits file are the netlist's, without escapes
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    if {[dict exists $::spare_of $name]} {
        set name [dict get $::spare_of $name]
    }
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "metal: no instance $name in the layout"
    }
    return $inst
}

# Runs a script with dont_touch lifted from some cells and nets, and set
# again on those that had it
proc untouched {objects script} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            lappend held $object
            $object setDoNotTouch 0
        }
    }
    uplevel 1 $script
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# A pin leaves its net for another; both are routed again
proc join_net {iterm net} {
    set old [$iterm getNet]
    untouched [list [$iterm getInst] $old $net] {
        if {$old ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    touch $old
    touch $net
}

# The output net of a spare, made on first use
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [db_name "metal_[$inst getName]_$pin"]]
        untouched [list $inst] {
            $iterm connect $net
        }
        touch $net
    }
    return $net
}

proc resolve {kind args} {
    switch $kind {
        pin {
            lassign $args name pin
            set net [[[find_inst $name] findITerm $pin] getNet]
        }
        new {
            lassign $args name pin
            set net [output_net [find_inst $name] $pin]
        }
        port {
            set net [[$::block findBTerm [lindex $args 0]] getNet]
        }
        const {
            error "metal: a constant input needs a tie of its own, which a metal change does not add"
        }
    }
    if {$net eq "NULL"} {
        error "metal: reference $kind $args has no net"
    }
    return $net
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# A revision bit's net and the other tie's loadless net swap ties, and
# the bit's net takes its new name
set revision_moves 0
proc metal_revision {wrapper before after net_name} {
    set pins {high H low L}
    set old_tie [find_inst "$wrapper.tie_$before"]
    set new_tie [find_inst "$wrapper.tie_$after"]
    set old_pin [$old_tie findITerm [dict get $pins $before]]
    set new_pin [$new_tie findITerm [dict get $pins $after]]
    set net [$old_pin getNet]
    set spare [$new_pin getNet]
    if {$net eq "NULL" || $spare eq "NULL"} {
        error "metal: $wrapper has a tie without its net"
    }
    foreach object [list $old_tie $new_tie $net $spare] {
        $object setDoNotTouch 0
    }
    $old_pin disconnect
    $new_pin disconnect
    $new_pin connect $net
    $old_pin connect $spare
    $net rename [db_name $net_name]
    foreach object [list $old_tie $new_tie $net $spare] {
        $object setDoNotTouch 1
    }
    touch $net
    incr ::revision_moves
}

# A patch cell is a spare, which keeps its place, master and dont_touch
proc metal_spare {name spare} {
    set inst [$::block findInst [db_name $spare]]
    if {$inst eq "NULL" || ![string match spare_* [$inst getName]]} {
        error "metal: $spare is no spare"
    }
    dict set ::spare_of $name $spare
}

proc eco_connect {name pin args} {
    join_net [[find_inst $name] findITerm $pin] [resolve {*}$args]
}

proc eco_rewire {name pin args} {
    join_net [[find_inst $name] findITerm $pin] [resolve {*}$args]
}

# Every load of a net moves to the net of a reference
proc eco_redrive {name pin args} {
    set old [[[find_inst $name] findITerm $pin] getNet]
    set net [resolve {*}$args]
    if {$net eq $old} {
        return
    }
    foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
            join_net $iterm $net
        }
    }
    untouched [list $old $net] {
        foreach bterm [$old getBTerms] {
            $bterm disconnect
            $bterm connect $net
        }
    }
    touch $old
    touch $net
}

proc eco_port {name args} {
    set bterm [$::block findBTerm $name]
    set net [resolve {*}$args]
    touch [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    touch $net
}

source $::env(METAL_REVISION)
source $::env(METAL_EDITS)
puts "metal: $revision_moves revision bits moved, [dict size $spare_of] spares used"

# ----------------------------------------------------------------------
# Old drivers
# ----------------------------------------------------------------------

# A net whose loads all moved keeps its driver and no wire, as the
# unused tie of each pair does, and the cell stays where it was
set opened {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads == 0 && $driver ne ""} {
        lappend opened "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]"
    }
}
puts "metal: [llength $opened] old drivers left with no load: $opened"

# ----------------------------------------------------------------------
# Checks and the nets to route
# ----------------------------------------------------------------------

# No cell added, removed, moved, flipped or resized
if {[llength [$block getInsts]] != $cells_before} {
    error "metal: the cell count changed"
}
foreach inst [$block getInsts] {
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $now} {
        error "metal: [$inst getName] is not as it was"
    }
}

# A net wired above M4 in the late change would lose those wires
set high {}
foreach line [split [read [set channel [open $::env(METAL_HIGH_NETS)]]] "\n"] {
    if {$line ne ""} {
        dict set high [string map {\\ ""} $line] 1
    }
}
close $channel
foreach name [dict keys $touched] {
    if {[dict exists $high [string map {\\ ""} $name]]} {
        error "metal: $name is wired above M4 in the late change, and the change would route it again"
    }
}

set routed [open $build_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $routed $name
}
close $routed
puts "metal: [dict size $touched] nets to route again"

write_def $build_dir/patched.def
write_db $build_dir/patched.odb
