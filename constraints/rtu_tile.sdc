# Archerfish-RTU lane tile, modes func and shift (ps, fF)

# Mode
# SIGNOFF_MODE (Tcl or environment variable) is func or shift. The layout flow leaves it unset and gets the func
# clock with scan_en free, so that shift paths are repaired for hold as well.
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

# Clock
if {$constraint_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 909
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable
if {$constraint_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en] ;# functional mode: scan muxes on their data inputs
} elseif {$constraint_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en] ;# shift mode: every flop takes its scan input
}

# Port drivers and loads
# SDC_FOR_VIEWS = 1 leaves the drivers out while the tile's Liberty views are written, because the view would
# otherwise count the clock port's driver into every arc.
if {!([info exists ::SDC_FOR_VIEWS] && $::SDC_FOR_VIEWS) && !([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS))} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# No max fanout is set. The specification's fanout limit counts loads through buffers on the broadcast registers,
# which only cloning can meet, and a script of our own checks it.

# Port delays count from the mean clock arrival at the registers. The top clocks the tile early by its insertion
# delay, so its neighbours' registers share that arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Output hold in the layout flow
# For an output's hold check the layout flow's timer takes the reference register's late clock arrival, where
# sign-off's timer takes its early one (34 ps sooner at the top's FF corner in R25), so hold repair padded every
# output for the gap. In the flow's sessions of both corners, the minimum output delays are raised by the
# reference's early-to-late spread at FF, which puts the flow's hold requirement where sign-off's is. Sign-off's
# modes and the one-corner sessions that write views keep 0.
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
set output_hold [flow_output_hold_offset $outside]

# Lane inputs
# The second west-strip rank drives them from a few um away: about 80 ps of scan-flop clock-to-output at SS and
# 70 ps for the strip's buffer and wire.
set lane_inputs [get_ports lane_*]
set_input_delay {*}$outside -max 150 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

# Matrix inputs
# They come from the SRAM with no register between: 240 ps of SRAM clock-to-output at SS (218 ps and 10% for its
# typical-only view), 40 ps of decompress and 345 ps of repeated trunk over half the column.
set matrix_inputs [get_ports mat_*]
set_input_delay {*}$outside -max 625 $matrix_inputs
set_input_delay {*}$outside -min 0 $matrix_inputs

# Reset
# rst_n comes from the top's reset distribution register in the middle band, up to half the column away: about
# 80 ps of clock-to-output and 345 ps of repeated wire, as for the trunk.
set reset_input [get_ports rst_n]
set_input_delay {*}$outside -max 425 $reset_input
set_input_delay {*}$outside -min 0 $reset_input

# Results
# The egress register in the east strip is a few um away: about 22 ps of its setup and 78 ps for the strip's buffer
# and wire.
set result_outputs [get_ports out_*]
set_output_delay {*}$outside -max 100 $result_outputs
set_output_delay {*}$outside -min $output_hold $result_outputs

# Scan chains
# Chain ends meet the west-strip ranks, the east-strip egress or the top's scan pins, some of them half a column away.
# They get a quarter of the period each way, as at the top.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max [expr {0.25 * $core_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {0.25 * $core_period}] $scan_outputs
set_output_delay {*}$outside -min $output_hold $scan_outputs

# scan_en changes only between test phases, with the clock stopped or slow, so it claims no time outside.
# Sign-off holds it by case analysis, and the layout flow times its tree against clk.
set scan_enable [get_ports scan_en]
set_input_delay {*}$outside -max 0 $scan_enable
set_input_delay {*}$outside -min 0 $scan_enable
