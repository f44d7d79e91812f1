# ----------------------------------------------------------------------
# report_arrivals.tcl  Latest arrival at every cell output, SS
# ----------------------------------------------------------------------

source flow/settings.tcl

set ::clock_tree_built 1
load_checkpoint final
read_spef $build_dir/route.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The late change reuses layout nets only where they arrive early enough
set out [open $build_dir/arrivals.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet "[plain_name $inst]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        set arrival [get_property $pin arrival_max]
        if {$arrival ne "" && [string is double $arrival]} {
            puts $out [format "%s %s %.1f" [plain_name $inst] [[$iterm getMTerm] getName] $arrival]
        }
    }
}
close $out
