# ----------------------------------------------------------------------
# rxpe.sdc  Timing constraints, modes func and shift
# ----------------------------------------------------------------------
# Times in ps, loads in fF. The mode comes from SIGNOFF_MODE (Tcl or
# environment) and is func where neither is set.

set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "rxpe.sdc: unknown mode $sdc_mode"
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set core_period 909
set ring_period 5000
if {$sdc_mode eq "shift"} {
    set core_period 10000
    set ring_period 10000
}

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift mode: every scan flop takes SI, and clock gates stay open
if {$sdc_mode eq "shift"} {
    # Scan enable is held high for the whole shift so that only chain paths are timed
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Boundary drive and load
# ----------------------------------------------------------------------

# The hand-off views set sdc_driving_cell to 0, because a timing model
# would count the clock port's driving cell into every arc
if {![info exists ::sdc_driving_cell] || $::sdc_driving_cell} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10%
# either way and their setup times 10% more. An early derate on the
# checks would shrink their hold times, so there is none.
set sram_masters [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_check $sram_masters

# ----------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

proc set_port_budget {outside budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget [get_ports $inputs]
        set_input_delay {*}$outside -min 0       [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget [get_ports $outputs]
        set_output_delay {*}$outside -min 0       [get_ports $outputs]
    }
}

set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Chains 0 to 15 shift on clk, chain 16 on ring_clk
set core_scan_in  {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set ring_scan_in  {scan_in[16]}
set ring_scan_out {scan_out[16]}

set ingress_in    {ing_tvalid ing_tdata ing_tkeep ing_tlast ing_tuser}
set ingress_out   {ing_tready}
set host_in       {hw_awready hw_wready hw_bvalid hw_bresp}
set host_out      {hw_awvalid hw_awaddr hw_awlen hw_awsize hw_awburst hw_wvalid hw_wdata hw_wstrb hw_wlast hw_bready}
set cpl_in        {cpl_ready}
set cpl_out       {cpl_valid cpl_data}
set miss_in       {miss_req_ready miss_rsp_valid miss_rsp_tag miss_rsp_page miss_rsp_error}
set miss_out      {miss_req_valid miss_req_handle miss_req_page miss_req_tag miss_rsp_ready}
set pt_in_ports   {pt_in}
set pt_out_ports  {pt_out}
set ring_in       {ring_in_valid ring_in_data}
set ring_out      {ring_out_valid ring_out_data}

if {$sdc_mode eq "func"} {

    # clk: ingress
    set_port_budget $core_outside 410 $ingress_in $ingress_out

    # clk: host write
    set_port_budget $core_outside 455 $host_in $host_out

    # clk: completions
    set_port_budget $core_outside 365 $cpl_in $cpl_out

    # clk: miss port
    set_port_budget $core_outside 500 $miss_in $miss_out

    # clk: pass-through, each side
    set_port_budget $core_outside 365 $pt_in_ports $pt_out_ports

    # clk: scan, half the period
    set_port_budget $core_outside [expr {0.5 * $core_period}] $core_scan_in $core_scan_out

    # ring_clk: register ring
    set_port_budget $ring_outside 2000 $ring_in $ring_out

    # ring_clk: scan chain 16, half the period
    set_port_budget $ring_outside [expr {0.5 * $ring_period}] $ring_scan_in $ring_scan_out

    # scan_en also enables the ring_clk chain, so it gets that chain's
    # budget on ring_clk as well. The copy of each clock reaching the other
    # domain's flops and clock gates is a crossing of a signal that is
    # static in this mode, so it keeps a bound of one ring_clk period
    # instead of the 909 ps of the data crossings below, and has no hold
    # check.
    set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
    set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
    set_max_delay $ring_period -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

} else {

    # clk: every interface at 40% of the shift period
    set_port_budget $core_outside [expr {0.4 * $core_period}] \
        [concat $ingress_in $host_in $cpl_in $miss_in $pt_in_ports $core_scan_in] \
        [concat $ingress_out $host_out $cpl_out $miss_out $pt_out_ports $core_scan_out]

    # ring_clk: register ring and scan chain 16 at 40% of the shift period
    set_port_budget $ring_outside [expr {0.4 * $ring_period}] \
        [concat $ring_in $ring_scan_in] [concat $ring_out $ring_scan_out]
}

# ----------------------------------------------------------------------
# Asynchronous inputs and clock crossings
# ----------------------------------------------------------------------

# The resets are asynchronous and enter two-flop synchronizers. Each is
# clocked by its own domain at no outside delay, so that every endpoint
# is constrained, and its path is bounded to one core period without a
# hold check
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk are asynchronous. The crossings start at the
# handshakes' request and acknowledge registers and at the words held
# with them, and end in synchronizers or in registers loaded after the
# synchronized request. Each is bounded to one core period and has no
# hold check. The bound names the launching registers, so that a path
# between the clocks from anywhere else is not covered by it.
set core_crossing_starts [get_cells {ring.core_half.status_send.request* ring.core_half.config_receive.acknowledge* ring.core_half.status_data* ring.core_half.reset_notice*}]
set ring_crossing_starts [get_cells {ring.ring_half.config_send.request* ring.ring_half.status_receive.acknowledge* ring.ring_half.config_data*}]
set_max_delay 909 -ignore_clock_latency -from $core_crossing_starts -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from $ring_crossing_starts -to [get_clocks clk]
set_false_path -hold -from $core_crossing_starts -to [get_clocks ring_clk]
set_false_path -hold -from $ring_crossing_starts -to [get_clocks clk]
