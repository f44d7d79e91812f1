# ----------------------------------------------------------------------
# scan_swap.tcl  Every flop becomes its scan twin
# ----------------------------------------------------------------------

source flow/settings.tcl

read_libraries
read_db $build_dir/pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable
}

# Twins by full master name, one for each threshold flavour
set twin_of {}
foreach {plain scan} $scan_twins {
    foreach flavour {L R SL} {
        dict set twin_of ${plain}_ASAP7_75t_$flavour [$db findMaster ${scan}_ASAP7_75t_$flavour]
    }
}

# The twin has two more pins, so it is a new instance that takes over
# the name and nets of the plain flop. Until the chains are stitched,
# each flop shifts its own output back in, so no scan input floats
# during global placement.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $twin_of $name]} {
        set inst_name [$inst getName]
        set twin [odb::dbInst_create $block [dict get $twin_of $name] "${inst_name}_scan"]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        odb::dbInst_destroy $inst
        $twin rename $inst_name

        [$twin findITerm SE] connect $scan_enable
        set output [[$twin findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "${inst_name}_scan_q"]
            [$twin findITerm QN] connect $output
        }
        [$twin findITerm SI] connect $output
        incr swapped
    } elseif {[$master getType] eq "CORE" && [regexp {^(DFF|DHL|DLL|SDF)} $name]} {
        lappend left "[plain_name $inst] ($name)"
    }
}

# A flop without a twin would leave a hole in the chains
if {[llength $left]} {
    error "scan_swap: no scan twin for [llength $left] registers, such as [lindex $left 0]"
}
puts "scan_swap: $swapped flops swapped to scan flops"

# The new flops join the supply nets
global_connect

save_checkpoint scan_swap def
