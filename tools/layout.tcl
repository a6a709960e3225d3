# Layout steps that take laypnr's own commands or options

# Settings by level
proc level_options {options} {
  return [dict get $options $::env(FLOW_LEVEL)]
}

# timing aim
# set_signoff_aim has the routing stages time with sign-off's derates. Both
# levels read coupling by the tables alone (-coupling 1), as sign-off does.
# Read as crosstalk it had hold repair add some 600 cells at the tile's
# global route (R29), and at the first routed top the routing stages saw
# setup 600 ps and hold 200 ps worse than sign-off did, and their repairs
# doubled the cells.
proc aim_timing_at_signoff {} {
  set_signoff_aim -coupling 1
}

# The aim is kept in the database that a stage writes, where it reads late
# data 6% faster than the tables do, so later sessions turn it off.
proc time_by_tables {} {
  set_signoff_aim -off
}

# repair settings
# -keep_port_buffers 1 keeps a buffer of its own at every port of the top
# through every repair, hold repair too.
proc keep_port_buffers {} {
  set options [level_options {rtu_tile {} rtu_top {-keep_port_buffers 1}}]
  if {[llength $options]} {
    set_opt_config {*}$options
  }
}

# -wide_late_nets 1 lets setup repair on the global routes give long late
# nets a rule that keeps the tracks beside them free.
proc space_late_nets {} {
  set options [level_options {rtu_tile {} rtu_top {-wide_late_nets 1}}]
  if {[llength $options]} {
    set_opt_config {*}$options
  }
}

# Repair at placement, which moves no cells at the top
proc repair_timing_at_placement {args} {
  set options [level_options {rtu_tile {} rtu_top {-skip_cell_moves}}]
  repair_timing {*}$args {*}$options
}

# Repair of a routed design that moves no cell and does not place the die
# again
proc repair_timing_in_place {args} {
  repair_timing {*}$args -skip_cell_moves -skip_placing_again
}

# Clock tree within a skew and a slew bound, with no copies of the clock
# gates, on the clocks' sources or on the given nets alone
proc build_clock_tree {root buffers max_skew max_slew {nets {}}} {
  set options [expr {[llength $nets] ? [list -clk_nets $nets] : {}}]
  clock_tree_synthesis -root_buf $root -buf_list $buffers \
    -max_skew $max_skew -max_slew $max_slew -no_gate_clones {*}$options
}

# routing
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Layer requests of the nets, as rows of name, layers and verdict (met or
# off_layers), from the router's report. Nets with a length request are
# left out.
proc net_layer_requests {} {
  utl::redirectStringBegin
  report_net_routing
  set text [utl::redirectStringEnd]
  set requests {}
  set total -1
  foreach line [split [string trim $text] \n] {
    if {[string match "net layers *" $line]} {
      continue
    }
    if {[regexp {^\d+ of (\d+) nets miss\.$} $line -> total]} {
      continue
    }
    if {![regexp {^(\S+) (\S+) \S+ \S+ (\S+) (\S+) (\S+) (\S+)$} $line -> name layers least greatest group verdict]} {
      error "unread line of the net routing report: $line"
    }
    if {$least eq "-" && $greatest eq "-" && $group eq "-"} {
      lappend requests [list $name $layers $verdict]
    }
  }
  if {$total < 0} {
    error "the net routing report gives no total"
  }
  return $requests
}

proc release_nets_from_layers {names} {
  set_net_routing -reset $names
}

proc read_extraction_rules {file} {
  set_extraction_rules_file $file
}

# Rounds of setup and hold repair on the extracted wires, each routed and
# extracted again
proc repair_on_extracted_wires {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# Mends the markers left by the route and returns the count that remains
proc mend_route_markers {} {
  return [finish_route]
}

# Opens, dead ends and rings of the wiring
proc count_wiring_faults {} {
  return [check_wiring]
}

# Extraction of the routed wires, handed straight to the timer
proc extract_wires_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# GDS
proc write_layout_gds {file tech cells allow_empty blocks} {
  write_gds -tech $tech -cells $cells -allow_empty $allow_empty \
    {*}[expr {[llength $blocks] ? [list -blocks $blocks] : {}}] $file
}
