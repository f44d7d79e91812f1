# ----------------------------------------------------------------------
# finish.tcl  Filler, supply connections and final views
# ----------------------------------------------------------------------

source flow/settings.tcl

set ::clock_tree_built 1
load_checkpoint route_repair

# Every gap in the rows; the taps stay where they are
filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
