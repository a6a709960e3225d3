# Functional ECO on release 1.2's routed top: the configuration reset pin
# clears the register port's forward flag and gates the flag's copy to the
# core's synchronizer (eco/reset_order.patch)

source flow/lib.tcl
source flow/eco.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

read_kit $corners $macro_lefs $macro_libs
read_db $::env(ECO_START)
set_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
keep_port_buffers
time_by_tables
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner [string tolower $corner] $::env(ECO_START_SPEF)
}
report_corner_slacks [build_path eco_before.tsv] $corners

proc one_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells match $pattern, one expected"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc add_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * [$block getDefUnits])}] [expr {int($y * [$block getDefUnits])}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# A held net (the pin's repeater chain) takes the new pin and stays held.
proc connect_pin {inst pin net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $net setDoNotTouch $held
}

proc place_of {inst} {
  set units [[ord::get_db_block] getDefUnits]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# the cells that the change reaches
set flag [one_inst {u_reg_port.forward$*}]
set first_stage [one_inst {u_reg_file.u_forward_sync.first_stage$*}]
set pin_stage [one_inst {u_reset.u_cfg_sync.first_stage$*}]
set pin [pin_net $pin_stage D]
puts "eco: flag [$flag getName], copy [$first_stage getName], pin [$pin getName]"

set before [layout_snapshot]
remove_fillers
global_route -start_incremental

# The pin's branch for the register port starts beside its synchronizer,
# at the end of the repeater chain from the north edge.
lassign [place_of $pin_stage] x y
set pin_branch [add_net eco_cfg_pin_rst_n]
set branch_buffer [add_cell eco_cfg_pin_buffer BUFx4_ASAP7_75t_L [expr {$x - 2.0}] $y]
$branch_buffer setDoNotTouch 0
connect_pin $branch_buffer A $pin
connect_pin $branch_buffer Y $pin_branch

# An AND gate with the pin ahead of a flop's D pin, placed beside the flop
proc gate_with_pin {flop pin_branch gate_name net_name} {
  set old [pin_net $flop D]
  set gated [add_net $net_name]
  lassign [place_of $flop] x y
  set gate [add_cell $gate_name AND2x2_ASAP7_75t_L [expr {$x + 1.0}] $y]
  set held [$old isDoNotTouch]
  $old setDoNotTouch 0
  [$flop findITerm D] disconnect
  $old setDoNotTouch $held
  connect_pin $gate A $old
  connect_pin $gate B $pin_branch
  connect_pin $gate Y $gated
  connect_pin $flop D $gated
  return [list $gate $gated]
}

# The flag is cleared while the pin is low, and the core's copy is held at
# 0 while it is low.
lassign [gate_with_pin $flag $pin_branch eco_forward_clear eco_forward_next] flag_gate flag_cleared
lassign [gate_with_pin $first_stage $pin_branch eco_core_forward_gate eco_core_forward] copy_gate copy_gated

# The new branch crosses a fifth of the middle band, so the slew repair
# buffers it, on wire estimates. Every other cell and net is held from that
# repair, since the estimates would read the routed nets differently.
set new_cells [list $branch_buffer $flag_gate $copy_gate]
set new_nets [list $pin_branch $flag_cleared $copy_gated]
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {$inst ni $new_cells && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && $net ni $new_nets && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
foreach object $held {
  $object setDoNotTouch 0
}

# The new cells get legal rows, and the nets that changed lose their wires
# and are routed again. The pin's repeater chain keeps its wires, and the
# router joins the branch buffer to them: routed again from its driver 117 um
# north, the chain moved the wires of eight nets beside it at the east edge
# (R36).
legalize_changed_cells $before
set touched [lsearch -all -inline -not -exact [touched_nets $before] $pin]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets routed again, [$pin getName] joined"
filler_placement $fill_cells
global_connect
global_route -end_incremental -congestion_report_file [build_path congestion_eco.rpt]
detailed_route -output_drc [build_path eco_drc.rpt] -verbose 1
set markers [mend_route_markers]
puts "eco: $markers markers left"
write_stage eco

# reports, on the new wires extracted
read_extracted_wires [build_path eco.def] [build_path eco.spef] $corners
read_constraints $::env(FLOW_SDC)
report_placed_design [build_path eco.rpt]
report_corner_slacks [build_path eco.tsv] $corners
set changed [changed_cells $before]
puts "eco: [llength $changed] cells new or changed: [lmap inst $changed {$inst getName}]"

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
