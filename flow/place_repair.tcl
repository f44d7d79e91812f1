# ----------------------------------------------------------------------
# place_repair.tcl  Design and timing repair after global placement
# ----------------------------------------------------------------------

source flow/settings.tcl

load_checkpoint spares

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Slew, load and fanout
repair_design

# Setup, on every Vt flavour. The scan enable tree is timed here against
# its func-mode budget; slew and load alone built it in scan_stitch.
repair_timing -setup -setup_margin $setup_margin

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_checkpoint place_repair
