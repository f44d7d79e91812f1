# ----------------------------------------------------------------------
# rxpe.toml  Sign-off configuration of the base revision
# ----------------------------------------------------------------------

include = "signoff/rxpe.limits.toml"
design  = "design.json"

[files]
synth = "build/rxpe/synth.v"
def   = "build/rxpe/final.def"
gds   = "build/rxpe/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/rxpe.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/rxpe.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"
