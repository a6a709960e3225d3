# Global route stage: routes on the gcell grid, then repair of slew, load,
# setup at the slow corner and hold at the fast one on the routed estimates,
# with the routes of the cells that moved brought up to date

source flow/lib.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

read_kit $corners $macro_lefs $macro_libs
read_stage cts
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_timing_setup
aim_timing_at_signoff
# The top's estimates follow the extraction rules: by the kit's wire values
# its clock distribution's wide wires read far slower than once extracted.
if {[info exists estimate_by_extraction_rules] && $estimate_by_extraction_rules} {
  read_extraction_rules [kit_path rcx_patterns.rules]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}

# A route that ends with overflow stops the stage, with the congestion
# report left for the picture.
global_route -congestion_report_file [build_path congestion.rpt]

# At the top, long parallel nets in the strips and over the tiles lose most
# of their time to coupling, so setup repair may keep the tracks beside them
# free.
space_late_nets
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
limit_slvt $slvt_limit
repair_timing -setup -skip_vt_swap
with_hold_cells {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file [build_path congestion_repair.rpt]

# reports
estimate_parasitics -global_routing
report_placed_design [build_path grt.rpt]
write_stage grt

# checks
check_placement -verbose
check_supplies
check_unconstrained [build_path unconstrained_grt.rpt]
