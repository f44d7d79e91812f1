# ----------------------------------------------------------------------
# save_image.tcl  Layout picture of a DEF checkpoint
# ----------------------------------------------------------------------
# openroad reads the DEF, since it cannot read the layout tool's .odb.

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place_detail"}]
set build_dir $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build_dir/$stage.def

# Cells and signal wires, without the supply grid
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $build_dir/$stage.png
