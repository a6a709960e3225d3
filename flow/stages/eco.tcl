# Post-route ECO stage: the routed design timed on wires extracted as at
# sign-off, repair of slew, setup and hold against them, and the nets that
# the repair touched routed again

source flow/lib.tcl
source flow/eco.tcl
source flow/taps.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

read_kit $corners $macro_lefs $macro_libs
read_stage route
set_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
keep_port_buffers

# Sign-off reads the extracted wires by the tables alone, so repair here
# times them the same way and sees the same slack.
time_by_tables

# extracted wires, before the constraints, since the port budgets take the
# clock's mean arrival when they are read
read_extracted_wires [build_path route.def] [build_path eco_route.spef] $corners
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_placed_design [build_path eco_before.rpt]
report_corner_slacks [build_path eco_before.tsv] $corners

# repair
set before [layout_snapshot]
remove_fillers
global_route -start_incremental

# The chains ahead of the east tree and the bands' leaves were set at the
# clock tree stage on estimated wires. On the extracted wires each gets
# buffers at its start until its registers meet the tiles' again.
if {[info exists clock_chain_groups]} {
  set added [tune_clock_chains $clock_chain_groups $clock_chain_offsets \
    [tile_tree_paths $corners $macro_libs] $clock_chain_cell eco {}]
  puts "eco: chain buffers added on the extracted wires: $added"
}

# Delay buffers ahead of the early tiles' clock pins bring every tile's
# registers to the latest tile's mean arrival at both corners, judged on the
# extracted wires and the tile view's own clock tree; the repairs below see
# them, hold at the tiles' inputs among the rest.
if {[info exists tap_delay_cells]} {
  set tree_paths [tile_tree_paths $corners $macro_libs]
  report_tile_taps [build_path eco_taps_before.tsv] $corners $tree_paths
  set tap_delays [balance_tile_taps $corners $tree_paths $tap_delay_cells]
  puts "eco: [llength $tap_delays] delay buffers ahead of the tiles' clock pins"
  seat_tile_pads $tap_delays 4.0
}

# The registers on the taps' own trees and the gates there were seated on
# the clock tree stage's estimates. On the extracted wires, with the tiles'
# delay buffers in, those whose registers come more than the tolerance after
# their tile's are moved up their tap's tree, which keeps the port registers
# within their window of 5% of the period around the mean.
if {[info exists tap_seat_tolerance]} {
  set moved [seat_late_tap_sinks $tree_paths $tap_seat_tolerance]
  puts "eco: $moved clock pins moved up the taps' trees"
}

# The clock network and the repeater chains stay as routed: hold repair
# otherwise moved registers and repeaters to make room for its cells, and
# their clock and chain nets had to be routed again.
set fixed [hold_cells]

# Setup repair goes ahead of the chains' slew buffers: with those in, it
# stopped after its first step and left the fill data paths 68 ps short.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing_in_place -setup -setup_margin $eco_setup_margin

# The last stage of some repeater chains breaks the slew limit at its loads,
# or comes within the margin of it, and the chains are held from repair.
# Those nets alone are released for the slew repair, which then buffers them
# and leaves the repeaters as they are. Releasing every chain had repair
# string small buffers into all of them for their wire over the tiles, and
# setup lost 200 ps.
set released {}
foreach net [nets_near_slew_limit $eco_slew_margin] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend released $net
  }
}
puts "eco: [llength $released] held nets released for the slew repair"
if {[llength $released]} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  foreach net $released {
    $net setDoNotTouch 1
  }
}

# No slew repair follows: after the hold cells it strung buffers into
# register outputs beside them and cost the tile inputs 250 ps. Hold repair
# keeps the setup margin, since on the input paths, which hold cells fill,
# sign-off's setup slack can read below the flow's.
with_hold_cells {
  repair_timing_in_place -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
}
release_cells $fixed
adopt_into_regions

# The nets of new, resized and moved cells lose their wires and are routed
# again from the updated guides.
set markers [route_changes $before $fill_cells [build_path eco_drc.rpt] \
  -congestion_report_file [build_path congestion_eco.rpt]]
write_stage eco

# reports, on the new wires extracted again
read_extracted_wires [build_path eco.def] [build_path eco.spef] $corners
read_constraints $::env(FLOW_SDC)

# The tiles' delay buffers sized again for the wires that they got, with
# one more at a tile that has none where that narrows the spread, and their
# nets routed once more
if {[info exists tap_delay_cells]} {
  report_tile_taps [build_path eco_taps_routed.tsv] $corners $tree_paths
  set before [layout_snapshot]
  remove_fillers
  global_route -start_incremental
  set added [rebalance_tile_taps $corners $tree_paths $tap_delay_cells]
  puts "eco: delay buffers sized again, [llength $added] added"
  if {[llength $added]} {
    seat_tile_pads $added 4.0
  }
  # The pads' seats and the first route moved wires of paths that met
  # before: a trial of R24 without this step left the SRAM's write data
  # 8.6 ps short at SS on the routed wires. Setup and hold are repaired once
  # more on those wires, with the clock network and the chains held as
  # before.
  set fixed [hold_cells]
  set chains [release_failing_chains]
  repair_timing_in_place -setup -setup_margin $eco_setup_margin
  hold_chains_again $chains
  with_hold_cells {
    repair_timing_in_place -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  }
  release_cells $fixed
  adopt_into_regions
  set markers [route_changes $before $fill_cells [build_path eco_drc.rpt]]
  write_stage eco
  read_extracted_wires [build_path eco.def] [build_path eco.spef] $corners
  read_constraints $::env(FLOW_SDC)
}
report_placed_design [build_path eco.rpt]
report_corner_slacks [build_path eco.tsv] $corners
if {[info exists tap_delay_cells]} {
  report_tile_taps [build_path eco_taps.tsv] $corners $tree_paths
}

# checks
if {$markers > 0} {
  error "$markers routing markers left, see [build_path eco_drc.rpt]"
}
set faults [count_wiring_faults]
if {$faults > 0} {
  error "$faults wiring faults"
}
check_placement -verbose
check_supplies
