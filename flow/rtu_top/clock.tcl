# Top clock trees. The script builds the clk distribution from the pin to
# one tap a tile in the west strip, a matched tree in the east strip and the
# SRAM's tap; the builder makes the leaf trees below the taps, and the tree
# of cfg_clk.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Estimates from the extraction rules. By the kit's wire values the wide
# wires of the distribution came out about 120 ps slower at SS than once
# extracted, and the chains set on them left the band and the east strip
# some 40 ps early on the routed top (R41).
read_extraction_rules [kit_path rcx_patterns.rules]

# The strips' fences have served placement. With them in place the
# distribution's cells and the builder's could not enter the strips, so
# they are removed, and cells move only locally from here on.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# geometry
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtu_tile"} {
    set pin_box [[$inst findITerm clk] getBBox]
    lappend tiles [list $inst [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
  }
}
set tiles [lsort -real -index 1 $tiles]
set lanes [llength $tiles]
set half [expr {$lanes / 2}]
set south_tiles [lrange $tiles 0 [expr {$half - 1}]]
set north_tiles [lrange $tiles $half end]
set first_box [[lindex $tiles 0 0] getBBox]
set west_edge [expr {[$first_box xMin] / double($dbu)}]
set east_edge [expr {[$first_box xMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set band_bottom [expr {[[[lindex $south_tiles end 0] getBBox] yMax] / double($dbu)}]
set band_top [expr {[[[lindex $north_tiles 0 0] getBBox] yMin] / double($dbu)}]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set west_x [expr {$west_edge / 2.0}]
set east_x [expr {($east_edge + $die_width) / 2.0}]
set tile_top [expr {[[[lindex $north_tiles end 0] getBBox] yMax] / double($dbu)}]

# cells of the distribution
proc clock_cell {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::distribution_cells $inst
  return $inst
}

proc clock_wire {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_y]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  lappend ::distribution_nets $net
  return $net
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock: no input on [$inst getName]"
}

set distribution_cells {}
set distribution_nets {}
set wide_nets {}
set level_masters {INVx13_ASAP7_75t_L INVx13_ASAP7_75t_L INVx13_ASAP7_75t_L INVx13_ASAP7_75t_L \
  INVx13_ASAP7_75t_L INVx8_ASAP7_75t_L}

# A group of tiles, listed by pin height, splits at its middle until one
# tile is left, whose pin height is its tap's. Returns the tap nets, by
# tile, and the pair nets (the level above the taps) with their heights.
proc branch {prefix x pins input_net level} {
  set masters $::level_masters
  set low [lindex $pins 0 1]
  set high [lindex $pins end 1]
  set y [expr {($low + $high) / 2.0}]
  if {[llength $pins] == 1} {
    set tap [clock_cell ${prefix}_tap $::tap_master $x $y]
    [input_of $tap] connect $input_net
    return [list [list [lindex $pins 0 0] [clock_wire ${prefix}_tap $tap]]]
  }
  set cell [clock_cell ${prefix} [lindex $masters $level] $x $y]
  [input_of $cell] connect $input_net
  set net [clock_wire $prefix $cell]
  if {[llength $pins] == 2} {
    lappend ::pair_nets [list $net $x $y]
  }
  set count [expr {[llength $pins] / 2}]
  return [concat \
    [branch ${prefix}0 $x [lrange $pins 0 [expr {$count - 1}]] $net [expr {$level + 1}]] \
    [branch ${prefix}1 $x [lrange $pins $count end] $net [expr {$level + 1}]]]
}

# One tree: a root for each half at the band's middle, a repeater halfway
# to the half's middle, then the half splits. The roots', the repeaters'
# and the halves' nets are wide; with the halves' nets at the layer's own
# width the tiles came about 15 ps later (R45). With one root for both
# halves, its inputs and the repeaters' saw slews of 95 to 122 ps at SS once
# extracted, and the tiles' pins came 60 to 75 ps later than estimated
# (R43).
set tap_master INVx8_ASAP7_75t_L
proc tree {side x input_net} {
  set taps {}
  foreach half {south north} tiles [list $::south_tiles $::north_tiles] {
    set root [clock_cell clock_${side}_${half}_root [lindex $::level_masters 0] $x $::band_middle]
    [input_of $root] connect $input_net
    set root_net [clock_wire clock_${side}_${half}_root $root]
    lappend ::wide_nets $root_net
    set pins [lmap tile $tiles {list [lindex $tile 0] [lindex $tile 1]}]
    set count [llength $pins]
    if {$count < 1 || ($count & ($count - 1))} {
      error "clock: $count tiles in the $half half, where the tree needs a power of two"
    }
    set middle [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2.0}]
    set repeater [clock_cell clock_${side}_${half} [lindex $::level_masters 1] $x \
      [expr {($::band_middle + $middle) / 2.0}]]
    [input_of $repeater] connect $root_net
    set repeater_net [clock_wire clock_${side}_${half} $repeater]
    lappend ::wide_nets $repeater_net
    set before [llength $::distribution_nets]
    set taps [concat $taps [branch clock_${side}_${half}_ $x $pins $repeater_net 2]]
    lappend ::wide_nets [lindex $::distribution_nets $before]
  }
  return $taps
}

# sinks of clk, by group
set ram [$block findInst u_matrix_ram.u_ram]
set ram_clock [$ram findITerm clk]
set groups {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {$inst eq $ram} {
    continue
  }
  if {[[$inst getMaster] getName] eq "rtu_tile"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set side [expr {$x >= $east_edge ? "east" : "west"}]
  if {$y >= $band_bottom && $y < $band_top} {
    set group band
  } elseif {$y >= $tile_top} {
    set group north
  } else {
    set nearest {}
    set distance inf
    foreach tile $tiles {
      if {abs([lindex $tile 1] - $y) < $distance} {
        set distance [expr {abs([lindex $tile 1] - $y)}]
        set nearest [lindex $tile 0]
      }
    }
    set group [list $side $nearest]
  }
  dict lappend groups $group $iterm
}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}

# A BUFx16f at the pin drives the roots and the east chain. From the pin's
# own driver (a BUFx2 in the constraints) the one root saw 95 to 110 ps of
# slew at SS (R43).
set pin_box [[$block findBTerm clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set pin_buffer [clock_cell clock_pin_buffer BUFx16f_ASAP7_75t_L 1.5 $pin_y]
[input_of $pin_buffer] connect $clock_net
set tree_input [clock_wire clock_pin_buffer $pin_buffer]

# west tree: one tap a tile, for its clock pin and the lane's west strip
set pair_nets {}
set west_taps [tree west $west_x $tree_input]
set west_pairs $pair_nets
foreach tap $west_taps {
  lassign $tap tile net
  [$tile findITerm clk] connect $net
  if {[dict exists $groups [list west $tile]]} {
    foreach iterm [dict get $groups [list west $tile]] {
      $iterm connect $net
    }
  }
}

# The middle band's registers hang from the tap of the tile just north of
# the band, and the north band's from tile 0's, each through a buffer and
# a chain of buffers ahead of it, whose length is set below as the east
# chain's is.
set chain_master $clock_chain_cell
set band_tile [lindex $north_tiles 0 0]
set north_tile [lindex $north_tiles end 0]
set leaf_nets {}
set chains {}
set leaf_tiles {}
foreach group {band north} tile [list $band_tile $north_tile] y [list [expr {$band_top - 3.0}] [expr {$tile_top + 1.0}]] {
  foreach tap $west_taps {
    if {[lindex $tap 0] eq $tile} {
      set tap_net [lindex $tap 1]
    }
  }
  set cell [clock_cell clock_${group}_leaf $chain_master $west_x $y]
  [input_of $cell] connect $tap_net
  set net [clock_wire clock_${group}_leaf $cell]
  foreach iterm [dict get $groups $group] {
    $iterm connect $net
  }
  lappend leaf_nets $net
  dict set chains $group $cell
  dict set leaf_tiles $net $tile
  dict set loaded_taps $group $tap_net
}

# SRAM: a tap of its own beside its clock pin, on the pair net nearest to
# it, so that it is clocked with the tiles' pins
set pin_box [$ram_clock getBBox]
set ram_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set ram_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set nearest {}
set distance inf
foreach pair $west_pairs {
  lassign $pair net x y
  if {abs($y - $ram_y) < $distance} {
    set distance [expr {abs($y - $ram_y)}]
    set nearest $net
  }
}
$ram_clock disconnect
set ram_tap [clock_cell clock_ram_tap $tap_master [expr {$ram_x - 1.0}] $ram_y]
[input_of $ram_tap] connect $nearest
$ram_clock connect [clock_wire clock_ram_tap $ram_tap]
puts "clock: SRAM tap on [$nearest getName], [format %.1f $distance] um from its pin"

# The taps that also feed the band's and the north band's leaves, and the
# pair that feeds the SRAM's tap, put tiles 7, 6 and 0 up to 18 ps after the
# others at SS in a first build, so their inverters are a size larger.
set db [ord::get_db]
[[[dict get $loaded_taps band] getFirstOutput] getInst] swapMaster [$db findMaster INVx13_ASAP7_75t_L]
[[[dict get $loaded_taps north] getFirstOutput] getInst] swapMaster [$db findMaster INVx11_ASAP7_75t_L]
[[$nearest getFirstOutput] getInst] swapMaster [$db findMaster INVx13_ASAP7_75t_L]

# East tree: the same shape along the east strip. Its root is fed through a
# chain of buffers across the band, whose length is set below, once the
# leaf trees are built.
set east_chain_length 3
set chain_net $tree_input
set chain_cells {}
for {set i 0} {$i < $east_chain_length} {incr i} {
  set x [expr {$west_x + 8.0 + ($east_x - $west_x - 16.0) * $i / max(1, $east_chain_length - 1)}]
  set cell [clock_cell clock_east_chain$i $chain_master $x [expr {$band_middle - 2.0}]]
  [input_of $cell] connect $chain_net
  set chain_net [clock_wire clock_east_chain$i $cell]
  lappend chain_cells $cell
}
dict set chains east [lindex $chain_cells 0]
set east_taps [tree east $east_x $chain_net]
foreach tap $east_taps {
  lassign $tap tile net
  if {[dict exists $groups [list east $tile]]} {
    foreach iterm [dict get $groups [list east $tile]] {
      $iterm connect $net
    }
    lappend leaf_nets $net
  }
}
foreach tap $west_taps {
  lappend leaf_nets [lindex $tap 1]
  dict set leaf_tiles [lindex $tap 1] [lindex $tap 0]
}

# Routing of the distribution: M6 and M7, with M7's second width (0.16 um)
# on the upper levels. With the layer's own width on every level the taps
# of the north half came some 100 ps after the south half's once routed,
# and the registers' mean arrival at SS was 534 ps (R42).
set leaf_set [dict create {*}[concat {*}[lmap net $leaf_nets {list $net 1}]]]
set routed_nets [lmap net $distribution_nets {
  if {[dict exists $leaf_set $net]} continue
  set net
}]
keep_nets_on_layers M6-M7 [lmap net $routed_nets {$net getName}]
create_ndr -name clock_wide -width {M7 0.16} -spacing {M7 0.072}
foreach net $wide_nets {
  assign_ndr -ndr clock_wide -net [$net getName]
}
set planned [lmap inst $distribution_cells {$inst getLocation}]
detailed_placement
foreach inst $distribution_cells place $planned {
  lassign [$inst getLocation] x y
  set moved [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu)}]
  if {$moved > 2.0} {
    puts [format "clock: %s moved %.1f um by legalization" [$inst getName] $moved]
  }
  $inst setPlacementStatus FIRM
}
foreach net $routed_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst $distribution_cells {
  set_dont_touch [get_cells [$inst getName]]
}
puts "clock: [llength $distribution_cells] distribution cells, [llength $leaf_nets] leaf nets"

# Leaf trees, the trees behind the clock gates, and the tree of cfg_clk.
# The builder takes only the nets that it is given, and the gates' nets
# must come before the nets that feed the gates: in the other order it
# stopped (CTS-0900).
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach net $leaf_nets {
  lappend tree_nets [$net getName]
}
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]

# The builder times a gate's clock pin, and a buffer that drives a leaf net
# of its own, as if it were a register's, so the registers behind came out
# late by the tree behind (about 110 ps at SS behind a gate). Both are
# therefore taken off the leaf nets while the builder works. The band's and
# the north band's leaf buffers go back onto their taps, behind chains set
# below, and each gate onto the node of its tap's tree that brings its
# registers to the time of its tile's registers.
set gate_pins {}
foreach net $leaf_nets {
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal] \
        && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gate_pins [list $iterm $net]
    }
  }
}
foreach gate $gate_pins {
  [lindex $gate 0] disconnect
}
set leaf_inputs {}
foreach group {band north} {
  set cell [dict get $chains $group]
  unset_dont_touch [get_cells [$cell getName]]
  set input [input_of $cell]
  lappend leaf_inputs [list $cell $input [$input getNet]]
  $input disconnect
}
build_clock_tree BUFx12_ASAP7_75t_L {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} 20 55 $tree_nets
foreach leaf $leaf_inputs {
  lassign $leaf cell input net
  $input connect $net
  set_dont_touch [get_cells [$cell getName]]
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source flow/taps.tcl
set tree_paths [tile_tree_paths $corners $macro_libs]

# The builder drives each tile's pin from the root buffer that it puts on
# the tap net, about 36 ps after the tap at SS. The pin goes back onto the
# tap net itself, and the buffer that drove it alone is removed.
foreach tap $west_taps {
  lassign $tap tile tap_net
  set pin [$tile findITerm clk]
  set net [$pin getNet]
  if {$net eq $tap_net} {
    continue
  }
  $pin disconnect
  $pin connect $tap_net
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement

# Chains of the east tree, the band and the north band: a buffer added at
# the start of each, until its registers' mean arrival at SS (the gated ones
# not yet clocked) comes within half a buffer of the tiles' registers'. The
# east aims 10 ps later: egress registers a few picoseconds ahead of the mean
# had hold repair pad the res_* outputs with some 1,900 cells in a first
# build. The post-route ECO tunes the chains again on extracted wires.
set added [tune_clock_chains $clock_chain_groups $clock_chain_offsets $tree_paths $clock_chain_cell added \
  {detailed_placement; estimate_parasitics -placement}]
puts "clock: chain buffers added: $added"

# Registers on a tap's own tree (not behind a gate) had been balanced by the
# builder against the tile's pin where the builder had put it, after its
# own buffers, and ended 36 to 144 ps after their tile's registers at SS,
# outside the port registers' window (R47). Each is put on the node of its
# tap's tree that meets its tile's registers, or the first earlier one.
set moved 0
foreach tap $west_taps {
  lassign $tap tile tap_net
  set target [tile_tap $tile SS $tree_paths]
  set best {}
  set best_time -inf
  foreach node [tree_nodes $tap_net] {
    lassign $node net time
    if {$time <= $target + 2.0 && $time > $best_time} {
      set best $net
      set best_time $time
    }
  }
  if {$best eq {}} {
    continue
  }
  foreach iterm [tap_registers $tap_net] {
    if {[$iterm getNet] eq $best} {
      continue
    }
    $iterm disconnect
    set held [$best isDoNotTouch]
    $best setDoNotTouch 0
    $iterm connect $best
    $best setDoNotTouch $held
    incr moved
  }
}
puts "clock: $moved registers of the taps' trees moved to the node that meets their tile"
estimate_parasitics -placement

foreach gate $gate_pins {
  lassign $gate iterm leaf_net
  set inst [$iterm getInst]
  if {![dict exists $leaf_tiles $leaf_net]} {
    error "clock: gate [$inst getName] is on no tap of a tile"
  }
  set tile [dict get $leaf_tiles $leaf_net]
  foreach tap $west_taps {
    if {[lindex $tap 0] eq $tile} {
      set tap_net [lindex $tap 1]
    }
  }
  $iterm connect $leaf_net
  set depth [expr {[gated_registers_mean $inst] - [mean_rising_arrival [get_pins [$inst getName]/CLK]]}]
  set target [expr {[tile_tap $tile SS $tree_paths] - $depth}]
  set best {}
  set best_time -inf
  set earliest {}
  set earliest_time inf
  foreach node [tree_nodes $tap_net] {
    lassign $node net time
    if {$time <= $target + 2.0 && $time > $best_time} {
      set best $net
      set best_time $time
    }
    if {$time < $earliest_time} {
      set earliest $net
      set earliest_time $time
    }
  }
  if {$best eq {}} {
    set best $earliest
    set best_time $earliest_time
  }
  set miss [expr {$best_time - $target}]
  $iterm disconnect
  set held [$best isDoNotTouch]
  $best setDoNotTouch 0
  $iterm connect $best
  $best setDoNotTouch $held
  puts [format "clock: %s on %s, %+.1f ps from its aim at SS" [$inst getName] [$best getName] $miss]
}
detailed_placement
estimate_parasitics -placement

# Tile clock pins: the nets into them and their drivers are kept as built,
# since setup repair may change a clock tree to help a near miss.
set arrivals {}
foreach tile $tiles {
  set inst [lindex $tile 0]
  set net [[$inst findITerm clk] getNet]
  set_dont_touch [get_nets [$net getName]]
  set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
  lappend arrivals [mean_rising_arrival [get_pins [$inst getName]/clk]]
}
puts [format "clock: tile pins at %.1f to %.1f ps at the slow corner" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# arrivals by group, and the tiles' registers through their views
set geometry [column_geometry]
foreach corner {SS FF} {
  set means [group_means $corner $geometry]
  puts [format "clock: mean arrival at %s, tiles %.1f, %s" $corner [tiles_mean $corner $tree_paths] \
    [join [lmap group [dict keys $means] {format "%s %.1f" $group [dict get $means $group]}] ", "]]
}
report_tile_taps [build_path cts_taps.tsv] $corners $tree_paths
