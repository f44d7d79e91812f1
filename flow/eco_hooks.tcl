# ----------------------------------------------------------------------
# eco_hooks.tcl  Nets kept by name for the late change
# ----------------------------------------------------------------------

# The late change gates the count compare, the completion, the context
# length written at D3 and the count and drop decisions. Synthesis keeps
# these nets by name in the base and in the changed netlist, so that each
# can be driven anew in the routed layout and its loads follow without
# new cells. Completion status bit 10 is no hook: in the base it is the
# clear flag itself, which other logic reads too.
set eco_hooks {
    contexts.count_reached
    contexts.complete
    contexts.written_word[*]
    header_pipeline.counted
    header_pipeline.dropped
    header_pipeline.count_write
}

# The late change's overrun compare reads the context word after the
# bypasses, late in L2, and a compare built as a ripple chain missed setup
# by 180 ps in the routed layout. Synthesis is held to a short path there;
# the base has no such register, so this binds the late change alone.
set overrun_pins [get_pins -quiet {contexts.d3_overrun*/D}]
puts "eco_hooks: [llength $overrun_pins] overrun register inputs held to a short path"
if {[llength $overrun_pins]} {
    set_max_delay 600 -to $overrun_pins
}
