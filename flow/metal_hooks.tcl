# ----------------------------------------------------------------------
# metal_hooks.tcl  Nets kept by name for metal-only changes
# ----------------------------------------------------------------------

# The count hook's output. Synthesis and the layout keep it by name in
# every revision, so that the metal change finds its patch at the hook's
# inputs: the late change's own hooks were driven anew by its ECO, and
# their names no longer hold their function there.
set metal_hooks {
    contexts.written_count_low
}
