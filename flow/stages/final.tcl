# Final stage: the routed design's extraction, timing at each corner on it,
# and the hand-off files: DEF, netlist, SPEF, the constraints as read, and
# GDS with the cells' layouts (and the blocks' own, at the top)

source flow/lib.tcl
source flow/eco.tcl
source flow/taps.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

read_kit $corners $macro_lefs $macro_libs
if {![info exists routed_stage]} {
  set routed_stage route
}
read_stage $routed_stage

# The final reports and the views are timed by the tables alone, as
# sign-off times them. With the routing stages' aim left on, the tile's
# routed database of R31 gave views whose input setup values were up to
# 35 ps too small (R32).
time_by_tables
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_timing_setup

# The routed wires extracted as sign-off extracts them, by OpenROAD in a
# session of its own with the cuts' resistance: this SPEF goes to flat
# timing, the views and the hand-off, and the layout tool's own extraction
# read the top's clock trunks up to 12 ps faster. The kit's extraction rules
# hold one corner, so one SPEF serves both.
read_extracted_wires [build_path $routed_stage.def] [build_path final.spef] $corners

# The port delays count from the register nearest the mean clock arrival on
# these wires, and a load set after the parasitics is timed only once they
# are read again.
if {[info exists reference_follows_routes]} {
  read_constraints $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner [string tolower $corner] [build_path final.spef]
  }
}
report_placed_design [build_path final.rpt]
if {[info exists tap_delay_cells]} {
  report_tile_taps [build_path final_taps.tsv] $corners [tile_tree_paths $corners $macro_libs]
}
if {[info exists stage_registers]} {
  report_stage_paths [build_path stages_final.tsv] $stage_registers
}
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] [build_path $top.final.v]
write_sdc [build_path $top.final.sdc]

write_db [build_path final.odb]
write_def [build_path final.def]

set cell_gds [list [kit_path gds/asap7sc7p5t_28_L_220121a.gds] [kit_path gds/asap7sc7p5t_28_SL_220121a.gds] \
  [kit_path gds/asap7sc7p5t_28_R_220121a.gds]]
write_layout_gds [build_path final.gds] [kit_path KLayout/asap7.lyt] [concat $cell_gds $block_gds] \
  $gds_allow_empty $blocks
