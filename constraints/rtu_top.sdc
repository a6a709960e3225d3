# Archerfish-RTU top level, modes func and shift (ps, fF)

# Mode
# SIGNOFF_MODE (Tcl or environment variable) is func or shift. The layout flow leaves it unset and gets the func
# clocks with scan_en and test_mode free, so that shift paths are repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
    set constraint_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set constraint_mode $::env(SIGNOFF_MODE)
} else {
    set constraint_mode ""
}
if {$constraint_mode ni {"" func shift}} {
    error "SIGNOFF_MODE is func or shift, not $constraint_mode"
}

# Clocks
if {$constraint_mode eq "shift"} {
    set core_period 10000
    set config_period 10000
} else {
    set core_period 909
    set config_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Test mode
if {$constraint_mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}] ;# functional mode: scan muxes on their data inputs, reset synchronizers in use
} elseif {$constraint_mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}] ;# shift mode: chains shifting, resets driven from the pins, SRAM output replaced by its write copy
} else {
    # The layout flow holds test_mode at 0. Its bypass paths are timed by sign-off's shift mode at 10 ns.
    set_case_analysis 0 [get_ports test_mode]
    # The layout flow keeps scan_en free so that shift paths are repaired for hold, but it does not time scan_en
    # itself against the 909 ps core clock: the tester holds it for whole shift cycles of 10 ns, and the flow
    # builds its buffer tree by slew and fanout. This exception exists only in the flow, never in a sign-off mode.
    set_false_path -setup -from [get_ports scan_en]
}

# Port drivers and loads
# SDC_FOR_VIEWS = 1 leaves the drivers out while the top's Liberty views are written, because the view would
# otherwise count the clock port's driver into every arc.
if {!([info exists ::SDC_FOR_VIEWS] && $::SDC_FOR_VIEWS) && !([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS))} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# No max fanout is set. The specification's fanout limit counts loads through buffers on the broadcast registers,
# which only cloning can meet, and a script of our own checks it.

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# Output hold in the layout flow
# For an output's hold check the layout flow's timer takes the reference register's late clock arrival, where
# sign-off's timer takes its early one, 34 ps sooner at FF. R25's final stage thus found five output ends 4.3 ps
# short that sign-off passed by 31.7 ps, and hold repair padded every output for the gap. In the flow's sessions of
# both corners, the minimum output delays are raised by the reference's early-to-late spread at FF, which puts the
# flow's hold requirement where sign-off's is. Sign-off's modes and the one-corner sessions that write views keep 0.
proc flow_output_hold_offset {outside} {
    global constraint_mode
    set at [lsearch -exact $outside -reference_pin]
    if {$constraint_mode ne "" || $at < 0} {
        return 0
    }
    # OpenSTA's own sessions (views check, flat timing) have no scene objects and one corner.
    if {[catch {lmap scene [sta::scenes] { $scene name }} scenes] || [llength $scenes] < 2 || "ff" ni $scenes} {
        return 0
    }
    set pin [lindex $outside [expr {$at + 1}]]
    with_output_to_variable text {report_arrival -scene ff -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> first second]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {abs($second - $first)}]
}
set core_output_hold [flow_output_hold_offset $core_outside]
set config_output_hold [flow_output_hold_offset $config_outside]

# Ray-node input, west edge
set ray_inputs [get_ports ray_*]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $ray_inputs
set_input_delay {*}$core_outside -min 0 $ray_inputs

# Matrix fill, north end of the west edge
set fill_inputs [get_ports fill_*]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs

# Results, east edge
set result_outputs [get_ports res_*]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $result_outputs
set_output_delay {*}$core_outside -min $core_output_hold $result_outputs

# Register port, north edge
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$config_outside -max [expr {0.50 * $config_period}] $register_inputs
set_input_delay {*}$config_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$config_outside -max [expr {0.50 * $config_period}] $register_outputs
set_output_delay {*}$config_outside -min $config_output_hold $register_outputs

# Scan chains, north edge
# The last chain holds the configuration domain and shifts on cfg_clk, every other one on clk. In shift mode the tester
# gets a quarter of the period each way. In func mode nothing outside drives or samples the scan ports, so they claim
# a tenth of the period each way for the wire to the pin. The chains pass through the tiles, whose timing views know
# nothing of scan_en, so the functional mode still times the scan pins to and from the tiles at 909 ps.
if {$constraint_mode eq "shift"} {
    set scan_share 0.25
} else {
    set scan_share 0.10
}
set scan_chains [llength [get_ports scan_in*]]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set config_scan_input [get_ports "scan_in\[[expr {$scan_chains - 1}]\]"]
set config_scan_output [get_ports "scan_out\[[expr {$scan_chains - 1}]\]"]
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min $core_output_hold $core_scan_outputs
set_input_delay {*}$config_outside -max [expr {$scan_share * $config_period}] $config_scan_input
set_input_delay {*}$config_outside -min 0 $config_scan_input
set_output_delay {*}$config_outside -max [expr {$scan_share * $config_period}] $config_scan_output
set_output_delay {*}$config_outside -min $config_output_hold $config_scan_output

# scan_en and test_mode are changed only between test phases, with the clocks stopped or slow, so they claim no time
# outside. Sign-off holds both by case analysis, and the layout flow times their trees against clk.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 0 $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls

# Asynchronous resets
# rst_n and cfg_rst_n each pass a two-flop synchronizer in their own domain, or its bypass in test mode. We bound
# the pin-to-flop delay to one core period and drop hold, since no clock launches them. The zero input delays only
# name each pin's domain, so that the timer does not list the synchronizers' first stages as unconstrained, and
# the bound replaces the setup check they would give.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
# Each bound is one period of the synchronizer's own clock: 909 ps for rst_n, and 5 ns for cfg_rst_n, which enters on
# the north edge and reaches its synchronizer in the middle band.
set asynchronous_resets [get_ports {rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 909
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] 5000
set_false_path -hold -from $asynchronous_resets

# Clock-domain crossings
# clk and cfg_clk are asynchronous. What crosses is a synchronizer input (the request flag into the core, the
# acknowledge back) or held data that a synchronized flag qualifies two edges later (the request fields into the
# core, the read data back). We bound both ways to one core period, which keeps the bits of held data well inside
# that wait, and drop hold.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] 909
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] 909
# The read data is held from the core's acknowledge on, and the configuration side takes it only once that
# acknowledge has passed both synchronizer stages, at least two cfg_clk periods later. One cfg_clk period of wire and
# logic therefore cannot reach the capture edge.
set read_data_launch [get_pins -hierarchical u_reg_file.core_rdata*/CLK]
set read_data_capture [get_pins -hierarchical u_reg_port.reg_rdata*/D]
set_max_delay -ignore_clock_latency -from $read_data_launch -to $read_data_capture 5000 ;# read data waits two cfg_clk stages
# Hold is dropped both ways, since every crossing ends at a synchronizer or at data that waits for one.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk] ;# into the core, synchronized or held
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk] ;# back to the port, synchronized or held
