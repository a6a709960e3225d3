# Views of a routed block for the level above: abstract LEF, and Liberty for
# one corner on the extracted wires. A session holds one corner, since with
# several loaded every view gets the slow corner's clock-to-output.

source flow/lib.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
set corner $::env(FLOW_CORNER)

read_kit [list $corner] $macro_lefs $macro_libs
read_stage final
time_by_tables
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_timing_setup
read_spef [build_path final.spef]

file mkdir [build_path views]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_[string tolower $corner] -cell_name $top \
  [build_path views/${top}_[string tolower $corner].lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [build_path views/$top.lef]
  if {[info exists open_layers]} {
    open_abstract_layers [build_path views/$top.lef] $open_layers
  }
}
