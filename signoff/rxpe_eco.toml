# ----------------------------------------------------------------------
# rxpe_eco.toml  Sign-off configuration of the late change
# ----------------------------------------------------------------------

name     = "rxpe_eco"
include  = "signoff/rxpe.limits.toml"
design   = "build/eco/design.json"
patience = 2

[files]
synth = "build/eco/synth.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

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
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/src/rtl/macros/fakeram_256x64.sv"]

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["hw_awsize", "hw_awburst"]
reason = "every burst is of 64-byte beats (size 6) and incrementing (burst 1), as the interface states"

[[allow]]
what   = "unread_input"
names  = ["ing_tkeep", "ing_tuser[119]", "ing_tuser[120]", "ing_tuser[121]", "ing_tuser[122]",
          "ing_tuser[123]", "ing_tuser[124]", "ing_tuser[125]", "ing_tuser[126]", "ing_tuser[127]",
          "ing_tuser[128]", "ing_tuser[129]", "ing_tuser[130]", "ing_tuser[131]", "ing_tuser[132]",
          "ing_tuser[133]", "ing_tuser[134]", "ing_tuser[135]", "ing_tuser[136]", "ing_tuser[137]",
          "ing_tuser[138]", "ing_tuser[139]", "ing_tuser[140]", "ing_tuser[141]", "ing_tuser[142]",
          "ing_tuser[143]", "ing_tuser[144]", "ing_tuser[145]", "ing_tuser[146]", "ing_tuser[147]",
          "ing_tuser[148]", "ing_tuser[149]", "ing_tuser[150]", "ing_tuser[151]", "ing_tuser[152]",
          "ing_tuser[153]", "ing_tuser[154]", "ing_tuser[155]", "ing_tuser[156]", "ing_tuser[157]",
          "ing_tuser[158]", "ing_tuser[159]"]
reason = "the header's packet length governs the beat, so tkeep is not used, and header bits 159 to 119 are reserved"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# Shift mode holds scan_en at 1, so the resets reach the synchronizers
# only through the scan muxes' functional inputs
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["ring.ring_half.config_send.request",
          "ring.core_half.config_receive.acknowledge",
          "ring.core_half.status_send.request",
          "ring.ring_half.status_receive.acknowledge"]
reason = "four-phase request and acknowledge between the ring and core halves, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["ring.core_half.reset_notice"]
reason = "level held from a core reset until the ring half answers it, into a two-flop synchronizer of the ring clock"

[[crossing]]
scheme = "qualified"
from   = ["ring.ring_half.config_data", "ring.core_half.status_data"]
reason = "words held from request to acknowledge, and captured on the enable that follows the synchronized request"

# ----------------------------------------------------------------------
# Frozen against the routed base
# ----------------------------------------------------------------------

[frozen]
start  = "build/rxpe/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["contexts.d3_overrun*", "contexts.d3_errored*", "header_pipeline.overrun_seen*",
          "header_pipeline.l2_last_byte*",
          "_048324_", "_066797_", "_066798_", "_066799_", "_066800_", "_066801_", "_066802_",
          "_066803_", "_066804_", "_066805_", "_066806_", "_066807_", "_066808_", "_070633_",
          "_070634_", "rebuffer132", "rebuffer5178", "rebuffer5500", "rebuffer5514"]
reason = """The late change's 15 new registers join existing clock leaves (design specification,
section 9.3). The 19 base cells listed, 15 gates and 4 repair buffers, drive nothing once the
change's hook nets are driven anew and are swept. Their names were read from the base and
late-change layouts of run 014a, as the frozen check compares them."""

# ----------------------------------------------------------------------
# Change budget
# ----------------------------------------------------------------------

# At most 250 cells added or resized and 400 moved
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_resized"
max    = 250

[[goal]]
figure = "cells_moved"
max    = 400
