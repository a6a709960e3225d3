# Placement stage: global placement, scan stitching, legal placement and
# repair at the slow corner, hold at the fast one

source flow/lib.tcl
source flow/scan.tcl
source flow/fanout.tcl
source flow/repeaters.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

read_kit $corners $macro_lefs $macro_libs
read_stage floorplan
read_constraints $::env(FLOW_SDC)
set_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

# The top's ports keep their buffers through repair, since sign-off wants a
# buffer at every port: hold repair on the ray and fill inputs took their
# places otherwise.
keep_port_buffers

# long nets kept to the upper layers, for the estimates and the routers
if {[info exists upper_nets]} {
  keep_nets_on_layers $upper_layers [nets_at_pins $upper_nets]
}

# first placement, then the chains by location
if {$buffer_ports} {
  buffer_ports -inputs -outputs
  adopt_into_regions
}
global_placement -timing_driven -density $place_density {*}$place_options

if {[info exists broadcast_pins]} {
  pull_drivers_to_macro [nets_at_pins $broadcast_pins] $broadcast_macro
}
if {[info exists band_pins]} {
  pull_cones_to_macro $band_pins $broadcast_macro $band_depth
}
adopt_into_regions

# copies of the broadcast registers where their loads now lie, ahead of the
# chains, which take the copies like any flop
if {[info exists fanout_registers]} {
  clone_broadcast_registers $fanout_registers $fanout_limit
  adopt_into_regions
}
set chains [plan_scan_chains_$top $scan_column]
stitch_scan_chains $chains
adopt_into_regions
write_chains [build_path scan_chains.tsv] $chains

# again with the chains, then legal rows and repair
global_placement -timing_driven -incremental -density $place_density {*}$place_options
if {[info exists broadcast_pins]} {
  pull_drivers_to_macro [nets_at_pins $broadcast_pins] $broadcast_macro
}
if {[info exists band_pins]} {
  pull_cones_to_macro $band_pins $broadcast_macro $band_depth
}
adopt_into_regions

# repeater chains on the long nets, from where their ends now lie
if {[info exists repeater_cell]} {
  # The global placer leaves some cells over the tiles, and legalizing moved
  # them up to 457 um (R17), after their nets' chains were built from there.
  # The chains are therefore planned from legal places.
  detailed_placement
  set repeater_ndr {}
  if {[llength $repeater_rule]} {
    set repeater_ndr repeated
    create_ndr -name $repeater_ndr {*}$repeater_rule
  }
  set upper [lmap net [nets_at_pins $upper_nets] {get_full_name $net}]
  repeat_long_nets [build_path repeaters.tsv] $repeater_span $repeater_max_loads $repeater_cell \
    $repeater_spacing $upper $upper_layers $repeater_layers $repeater_east $repeater_ndr
  adopt_into_regions
}
estimate_parasitics -placement
repair_design
adopt_into_regions
report_regions
detailed_placement

# Repair at the top moves no cells here, so that the cones stay in the band
# where they were pulled.
repair_timing_at_placement -setup
limit_slvt $slvt_limit
repair_timing_at_placement -setup -skip_vt_swap
with_hold_cells {
  repair_timing_at_placement -hold -hold_margin $hold_margin
}
adopt_into_regions
detailed_placement
global_connect

# reports
estimate_parasitics -placement
report_placed_design [build_path place.rpt]
if {[info exists stage_registers]} {
  report_stage_paths [build_path stages.tsv] $stage_registers
}
write_verilog -remove_cells $tap_cell [build_path $top.place.v]
write_stage place

# checks, after the database is written so that a miss can be looked at
check_placement -verbose
check_supplies
check_unconstrained [build_path unconstrained.rpt]
