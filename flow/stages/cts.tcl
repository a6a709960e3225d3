# Clock tree stage: the level's tree, then setup repair at the slow corner and
# hold at the fast one against the propagated clock

source flow/lib.tcl
source flow/scan.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

read_kit $corners $macro_lefs $macro_libs
read_stage place
read_constraints $::env(FLOW_SDC)
set_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

# tree
source flow/$::env(FLOW_LEVEL)/clock.tcl

# scan chains along the tree's leaves
set chains [order_chains_by_leaf [build_path scan_chains.tsv]]
write_chains [build_path scan_chains_cts.tsv] [dict map {chain insts} $chains {flop_links $insts}]
detailed_placement

# The port delays follow the tree's mean arrival once it is built, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup
limit_slvt $slvt_limit
repair_timing -setup -skip_vt_swap
with_hold_cells {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_connect

# reports
estimate_parasitics -placement
report_placed_design [build_path cts.rpt]
report_clock_arrivals [build_path clock.rpt] clk
write_verilog -remove_cells $tap_cell [build_path $top.cts.v]
write_stage cts

# checks
check_placement -verbose
check_supplies
check_unconstrained [build_path unconstrained_cts.rpt]
