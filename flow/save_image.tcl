# ----------------------------------------------------------------------
# save_image.tcl  Layout picture of a DEF checkpoint
# ----------------------------------------------------------------------
# openroad reads the DEF, since it cannot read the layout tool's .odb.

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place_detail"}]
set build_dir $::env(BUILD_DIR)
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$build_dir/$stage.png"}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build_dir/$stage.def

# Layers left out of a routed picture, which is unreadable with all of them
set hidden {}
if {[info exists ::env(IMAGE_HIDE)]} {
    foreach layer $::env(IMAGE_HIDE) {
        lappend hidden -display_option [list Layers/$layer false]
    }
}

# A window in microns, as x1 y1 x2 y2
set window {}
if {[info exists ::env(IMAGE_AREA)]} {
    set window [list -area $::env(IMAGE_AREA)]
}

# Cells and signal wires, without the supply grid
save_image -resolution $resolution {*}$hidden {*}$window \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $image_file
