# ----------------------------------------------------------------------
# save_congestion.tcl  Congestion picture of a placed DEF
# ----------------------------------------------------------------------
# openroad cannot read the layout tool's .odb or its routes, so it reads
# the DEF and routes it again for the picture. The overflow figures come
# from groute.tcl.

source flow/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build_dir/place_detail.def

# The clock has no tree before clock tree synthesis, and routing its
# 9,000 sinks as one net takes minutes, so nets that large are left out
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -critical_nets_percentage 0 -skip_large_fanout_nets 1000

# The heat map fills only inside the viewer, and only once it is read
file mkdir $build_dir/reports
gui::show [list apply {{csv picture} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::dump_heatmap Routing $csv
    save_image -resolution 0.3 $picture
}} $build_dir/reports/groute_heatmap.csv $build_dir/groute.png] false
