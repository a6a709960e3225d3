# Detailed route stage: fillers, the route on tracks with its antenna cure,
# then rounds of repair on extracted wires, each routed again, and the last
# markers mended

source flow/lib.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

read_kit $corners $macro_lefs $macro_libs
read_stage grt
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_timing_setup
aim_timing_at_signoff
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
read_extraction_rules [kit_path rcx_patterns.rules]

# Fillers go in before the route, so that their supply pins are joined and
# the router sees the rows full.
filler_placement $fill_cells
global_connect

global_route -congestion_report_file [build_path congestion_route.rpt]
detailed_route -output_drc [build_path route_drc.rpt] -verbose 1
with_hold_cells {
  repair_on_extracted_wires $route_setup_margin $hold_margin [kit_path rcx_patterns.rules]
}
set markers [mend_route_markers]
puts "route: $markers markers left"

# reports
extract_wires_for_timing [kit_path rcx_patterns.rules]
report_placed_design [build_path route.rpt]
write_stage route

# checks, after the database is written so that a miss can be looked at
if {$markers > 0} {
  error "$markers routing markers left, see [build_path route_drc.rpt]"
}
set faults [count_wiring_faults]
if {$faults > 0} {
  error "$faults wiring faults"
}
check_placement -verbose
check_supplies
