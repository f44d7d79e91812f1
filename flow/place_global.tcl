# ----------------------------------------------------------------------
# place_global.tcl  Timing-driven global placement
# ----------------------------------------------------------------------

source flow/settings.tcl

load_checkpoint scan_swap

global_placement -timing_driven -routability_driven -density $place_density

# Pass-through stages where the floorplan plan puts them: stage one just
# below the north row and stage two just above the south row, each bit in
# its pins' column; the later placement steps make them legal. Left to
# the placer, the two stages stood together mid-band, with 1.7% more
# global-route wire and 178 more hold buffers (specification, 11.5).
if {$pass_through_rows eq "planned"} {
    set block [ord::get_db_block]
    set north_low [dbu $pass_through_north_y]
    set south_high [dbu $pass_through_south_y]
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^pass_through\.(stage_one|pt_out)\\?\[(\d+)\\?\]} $name -> stage bit]} {
            continue
        }
        set pin [$block findBTerm [expr {$stage eq "stage_one" ? "pt_in\[$bit\]" : "pt_out\[$bit\]"}]]
        lassign [$pin getFirstPinLocation] found pin_x pin_y
        set y [expr {$stage eq "stage_one" ? $north_low - [dbu 1.0] : $south_high + [dbu 0.5]}]
        $inst setLocation $pin_x $y
        incr moved
    }
    puts "place_global: $moved pass-through registers moved to the planned rows"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_checkpoint place_global def
