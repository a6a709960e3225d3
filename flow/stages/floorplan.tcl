# Floorplan stage: die, rows, pins, taps, supply grid and scan flops

source flow/lib.tcl
source flow/scan.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

read_kit $corners $macro_lefs $macro_libs
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints $::env(FLOW_SDC)
set_timing_setup

source flow/$::env(FLOW_LEVEL)/floorplan.tcl
swap_scan_flops $scan_exclude

# checks
check_supplies
check_macros
report_floorplan [build_path floorplan.rpt] $utilization

write_stage floorplan
