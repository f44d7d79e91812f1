# ----------------------------------------------------------------------
# rxpe.toml  Sign-off configuration of the base revision
# ----------------------------------------------------------------------

include = "signoff/rxpe.limits.toml"
design  = "design.json"
patience = 2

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
# Faults
# ----------------------------------------------------------------------

# Protocol model case C2, a fill that readies every entry on its key
[[fault]]
patch = "tests/faults/fill_by_key.patch"
fails = "bench:run/test=cache,seed=11"

# Protocol model case C4, the holding entries matched with the cache write
[[fault]]
patch = "tests/faults/fill_match_early.patch"
fails = "bench:run/test=cache,seed=11"

# Bench, the ingress length error register without its reset, which
# the length_reset case of the resets run shows as an error counted
# after a core reset
[[fault]]
patch = "tests/faults/length_error_reset.patch"
fails = "bench:run/test=resets,seed=8"

# Reset check, the completion queue's head register without its reset
[[fault]]
patch   = "tests/faults/cpl_head_reset.patch"
command = "make xcheck"
says    = "cpl_valid is x"
needs   = ["build/rxpe/final.v"]

# Scan shift, one chain link of the routed netlist tied to 0
[[fault]]
name    = "scan_link"
build   = "sed -i -f tests/faults/scan_link.sed build/rxpe/final.v"
command = "make scan-sim"
says    = "SCAN FAIL 1 of 17 chains"
needs   = ["build/rxpe/final.v", "build/rxpe/scan_chains.txt"]
