# ----------------------------------------------------------------------
# place_global.tcl  Timing-driven global placement
# ----------------------------------------------------------------------

source flow/settings.tcl

load_checkpoint scan_swap

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_checkpoint place_global def
