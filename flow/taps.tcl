# Tile taps of the top: the mean clock arrival at a tile's registers, and
# delay buffers ahead of the early tiles' clock pins that bring every tile's
# mean to that of the latest, at the slow and the fast corner at once.
#
# A tile's registers are clocked through the tile's own tree, whose delay
# the tile's timing view gives as its min and max clock tree paths, indexed
# by the slew at the clock pin. The mean arrival at the registers is then
# the mean of (early arrival at the pin + min tree path at the least slew)
# and (late arrival + max tree path at the greatest slew), which is how flat
# timing takes a tile's registers' arrivals, midway between early and late.

# Index and values of a view's rising clock tree path of one kind
# (min_clock_tree_path or max_clock_tree_path)
proc view_tree_path {lib_file kind} {
  set stream [open $lib_file r]
  set text [read $stream]
  close $stream
  set at [string first "timing_type : $kind;" $text]
  if {$at < 0} {
    error "taps: no $kind in $lib_file"
  }
  # \u007b and \u007d are the braces of the Liberty groups
  if {![regexp -start $at {cell_rise\((\w+)\)\s*\u007b\s*values\("([^"]+)"\)} $text -> template values]} {
    error "taps: no rising table for $kind in $lib_file"
  }
  set pattern {lu_table_template\(TEMPLATE\)\s*\u007b[^\u007d]*index_1\("([^"]+)"\)}
  if {![regexp [string map [list TEMPLATE $template] $pattern] $text -> index]} {
    error "taps: no index for template $template in $lib_file"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "taps: $kind table of $lib_file has [llength $index] indices and [llength $values] values"
  }
  return [list $index $values]
}

# Linear interpolation in a one-dimensional table, straight on past its ends
proc table_at {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $index [expr {$i + 1}]]} {
      break
    }
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# The tile's view of each corner, from the macro views of the setup
proc tile_tree_paths {corners macro_libs} {
  set paths {}
  foreach corner $corners {
    set file {}
    foreach lib [dict get $macro_libs $corner] {
      if {[string match *rtu_tile_* [file tail $lib]]} {
        set file $lib
      }
    }
    if {$file eq {}} {
      error "taps: no tile view at corner $corner"
    }
    dict set paths $corner [list [view_tree_path $file min_clock_tree_path] \
      [view_tree_path $file max_clock_tree_path]]
  }
  return $paths
}

# Early and late rising arrival, and least and greatest rising slew, at a pin
proc rising_clock_at {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "taps: no rising clock arrival at [get_full_name $pin]"
  }
  with_output_to_variable text {report_slews -scenes $scene -digits 6 $pin}
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> least greatest]} {
    error "taps: no rising slew at [get_full_name $pin]"
  }
  return [list $early $late $least $greatest]
}

# Mean register arrival of a tile at a corner
proc tile_tap {inst corner paths} {
  lassign [rising_clock_at [get_pins [$inst getName]/clk] [string tolower $corner]] early late least greatest
  lassign [dict get $paths $corner] min_path max_path
  return [expr {(($early + [table_at $min_path $least]) + ($late + [table_at $max_path $greatest])) / 2.0}]
}

proc tile_insts {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rtu_tile"} {
      lappend tiles $inst
    }
  }
  return $tiles
}

# Each tile's taps as a dict of corner to mean arrival
proc tile_taps {corners paths} {
  set taps {}
  foreach inst [tile_insts] {
    foreach corner $corners {
      dict set taps [$inst getName] $corner [tile_tap $inst $corner $paths]
    }
  }
  return $taps
}

proc report_tile_taps {file corners paths} {
  set taps [tile_taps $corners $paths]
  set stream [open $file w]
  puts $stream "tile\t[join [string tolower $corners] \t]"
  dict for {tile values} $taps {
    set row $tile
    foreach corner $corners {
      append row [format "\t%.2f" [dict get $values $corner]]
    }
    puts $stream $row
  }
  foreach corner $corners {
    set times {}
    dict for {tile values} $taps {
      lappend times [dict get $values $corner]
    }
    puts $stream [format "# %s tap-to-tap %.2f ps" [string tolower $corner] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  close $stream
  return $taps
}

# How far a tile's taps miss the targets, the worse of the corners; a tap
# later than its target counts as a miss too.
proc tap_miss {inst corners paths targets} {
  set miss 0.0
  foreach corner $corners {
    set miss [expr {max($miss, abs([dict get $targets $corner] - [tile_tap $inst $corner $paths]))}]
  }
  return $miss
}

# Delay buffers ahead of each early tile's clock pin, placed at the pin: for
# each tile, no buffer, one or two in a row, of the candidate cells, the
# choice that leaves the smallest miss at the worse corner, with fewer
# buffers taken unless more gain a picosecond. The targets are the latest
# tile's taps at each corner. The new buffers and their nets are kept from
# repair. Returns the new buffers' names.
proc balance_tile_taps {corners paths candidates} {
  set taps [tile_taps $corners $paths]
  set targets {}
  foreach corner $corners {
    set latest -inf
    dict for {tile values} $taps {
      set latest [expr {max($latest, [dict get $values $corner])}]
    }
    dict set targets $corner $latest
  }
  set added {}
  foreach inst [tile_insts] {
    set name [$inst getName]
    set pin_term [$inst findITerm clk]
    set box [$pin_term getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set net [$pin_term getNet]
    $net setDoNotTouch 0
    set best_miss [tap_miss $inst $corners $paths $targets]
    set best {}

    # one buffer at the pin
    set near [get_full_name [insert_buffer -buffer_cell [lindex $candidates 0] -load_pins [get_pins $name/clk] \
      -location [list $x $y] -buffer_name tap_delay -net_name tap_delay]]
    foreach cell $candidates {
      replace_cell $near $cell
      set miss [tap_miss $inst $corners $paths $targets]
      if {$miss < $best_miss - 1.0} {
        set best_miss $miss
        set best [list $cell]
      }
    }

    # and one more ahead of it
    set far [get_full_name [insert_buffer -buffer_cell [lindex $candidates 0] -load_pins [get_pins $near/A] \
      -location [list $x $y] -buffer_name tap_delay -net_name tap_delay]]
    foreach far_cell $candidates {
      replace_cell $far $far_cell
      foreach cell $candidates {
        replace_cell $near $cell
        set miss [tap_miss $inst $corners $paths $targets]
        if {$miss < $best_miss - ([llength $best] < 2 ? 1.0 : 0.0)} {
          set best_miss $miss
          set best [list $cell $far_cell]
        }
      }
    }

    set kept [lrange [list $near $far] 0 [expr {[llength $best] - 1}]]
    set dropped [lrange [list $near $far] [llength $best] end]
    foreach buffer $kept cell $best {
      replace_cell $buffer $cell
    }
    if {[llength $dropped]} {
      remove_buffers $dropped
    }
    foreach buffer $kept {
      lappend added $buffer
    }
    set net [[$inst findITerm clk] getNet]
    $net setDoNotTouch 1
    puts [format "taps: %s %d delay buffers (%s), %.1f ps from the targets" $name [llength $best] \
      [join $best " "] $best_miss]
  }
  set block [ord::get_db_block]
  foreach buffer $added {
    set inst [$block findInst $buffer]
    $inst setDoNotTouch 1
    foreach term [$inst getITerms] {
      if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
        [$term getNet] setDoNotTouch 1
      }
    }
  }
  return $added
}

# The delay buffers ahead of a tile's clock pin, nearest the pin first
proc tile_pads {inst} {
  set pads {}
  set term [$inst findITerm clk]
  while {1} {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match tap_delay* [[$driver getInst] getName]]} {
      break
    }
    lappend pads [[$driver getInst] getName]
    set term [[$driver getInst] findITerm A]
  }
  return $pads
}

# All choices of a cell for each of n buffers
proc cell_choices {candidates n} {
  if {$n == 0} {
    return [list {}]
  }
  set choices {}
  foreach rest [cell_choices $candidates [expr {$n - 1}]] {
    foreach cell $candidates {
      lappend choices [concat [list $cell] $rest]
    }
  }
  return $choices
}

# The delay buffers sized again on the routed and extracted wires, with
# one more allowed at a tile that has none. Every tile's choices are timed
# first (its buffers' cells, or for a bare tile none or one buffer of each
# candidate), then one choice a tile is taken that leaves the smallest
# tap-to-tap spread at the worse corner. Each tile aiming at the latest
# bare tile's taps left R32's first routed top at 30 ps at SS, since a bare
# tile early at SS and late at FF was never moved. Returns the buffers that
# were added; changed and added buffers still need to be legalized and
# their nets routed again.
proc rebalance_tile_taps {corners paths candidates} {
  set block [ord::get_db_block]

  # taps of every choice
  set choices {}
  foreach inst [tile_insts] {
    set name [$inst getName]
    set pads [tile_pads $inst]
    set options {}
    if {[llength $pads]} {
      set current [lmap pad $pads {[[$block findInst $pad] getMaster] getName}]
      foreach pad $pads {
        [$block findInst $pad] setDoNotTouch 0
      }
      foreach choice [cell_choices $candidates [llength $pads]] {
        foreach pad $pads cell $choice {
          replace_cell $pad $cell
        }
        lappend options [list $choice [lmap corner $corners {tile_tap $inst $corner $paths}]]
      }
      foreach pad $pads cell $current {
        replace_cell $pad $cell
        [$block findInst $pad] setDoNotTouch 1
      }
      set start [lsearch -exact -index 0 $options $current]
      if {$start < 0} {
        error "taps: $name's buffers $current are not among the candidates"
      }
    } else {
      lappend options [list {} [lmap corner $corners {tile_tap $inst $corner $paths}]]
      set pin_term [$inst findITerm clk]
      set net [$pin_term getNet]
      $net setDoNotTouch 0
      set box [$pin_term getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set trial [get_full_name [insert_buffer -buffer_cell [lindex $candidates 0] -load_pins [get_pins $name/clk] \
        -location [list $x $y] -buffer_name tap_delay -net_name tap_delay]]
      foreach cell $candidates {
        replace_cell $trial $cell
        lappend options [list [list $cell] [lmap corner $corners {tile_tap $inst $corner $paths}]]
      }
      remove_buffers [list $trial]
      [[$inst findITerm clk] getNet] setDoNotTouch 1
      set start 0
    }
    dict set choices $name [list $options $start]
  }

  # one choice a tile, by rounds over the tiles until none gains
  set taken {}
  dict for {name entry} $choices {
    dict set taken $name [lindex $entry 1]
  }
  set best [tap_spread $choices $taken [llength $corners]]
  for {set round 0} {$round < 20} {incr round} {
    set gained 0
    dict for {name entry} $choices {
      set options [lindex $entry 0]
      for {set index 0} {$index < [llength $options]} {incr index} {
        set trial [dict replace $taken $name $index]
        set spread [tap_spread $choices $trial [llength $corners]]
        if {[better_spread $spread $best]} {
          set best $spread
          set taken $trial
          set gained 1
        }
      }
    }
    if {!$gained} {
      break
    }
  }
  puts [format "taps: chosen spread %.1f ps at the worse corner, %.1f ps summed over the corners" \
    [lindex $best 0] [lindex $best 1]]

  # the choices applied
  set added {}
  foreach inst [tile_insts] {
    set name [$inst getName]
    lassign [dict get $choices $name] options start
    lassign [lindex $options [dict get $taken $name]] cells times
    set pads [tile_pads $inst]
    if {[llength $pads]} {
      foreach pad $pads cell $cells {
        [$block findInst $pad] setDoNotTouch 0
        replace_cell $pad $cell
        [$block findInst $pad] setDoNotTouch 1
      }
    } elseif {[llength $cells]} {
      set pin_term [$inst findITerm clk]
      [$pin_term getNet] setDoNotTouch 0
      set box [$pin_term getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set pad [get_full_name [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $name/clk] \
        -location [list $x $y] -buffer_name tap_delay -net_name tap_delay]]
      set pad_inst [$block findInst $pad]
      $pad_inst setDoNotTouch 1
      foreach term [$pad_inst getITerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
          [$term getNet] setDoNotTouch 1
        }
      }
      lappend added $pad
    }
    puts [format "taps: %s buffers %s, taps %s ps" $name [expr {[llength $cells] ? [join $cells " "] : "none"}] \
      [join [lmap time $times {format %.1f $time}] " / "]]
  }
  return $added
}

# For one choice a tile: the worst spread over the corners, the sum of the
# spreads, and the sum of the squared distances from each corner's mean,
# which lets tiles tied at an extreme move one at a time
proc tap_spread {choices taken corner_count} {
  set worst 0.0
  set sum 0.0
  set squares 0.0
  for {set corner 0} {$corner < $corner_count} {incr corner} {
    set times {}
    dict for {name entry} $choices {
      lappend times [lindex [lindex [lindex $entry 0] [dict get $taken $name]] 1 $corner]
    }
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set worst [expr {max($worst, $spread)}]
    set sum [expr {$sum + $spread}]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
    foreach time $times {
      set squares [expr {$squares + ($time - $mean) ** 2}]
    }
  }
  return [list $worst $sum $squares]
}

proc better_spread {trial best} {
  lassign $trial worst sum squares
  lassign $best best_worst best_sum best_squares
  if {$worst < $best_worst - 0.05} {
    return 1
  }
  if {$worst > $best_worst + 0.05} {
    return 0
  }
  if {$sum < $best_sum - 0.05} {
    return 1
  }
  return [expr {$sum <= $best_sum + 0.05 && $squares < $best_squares - 0.5}]
}

# Cells that may move aside for a delay buffer: neither a block nor held
# from repair, and none of their pins on a clock net, so that no register
# and no clock buffer moves
proc movable_near_pad {inst} {
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Legal places for the delay buffers beside the tiles' pins. The strips are
# full there, and legalizing the buffers alone put some 18 um from their
# pins, which cost a tap up to 20 ps of wire. The cells within reach of a
# buffer may move to make room (movable_near_pad), all others stay. Returns
# the cells that moved, the buffers among them.
proc seat_tile_pads {pads reach} {
  set block [ord::get_db_block]
  set boxes {}
  foreach pad $pads {
    set inst [$block findInst $pad]
    lassign [$inst getLocation] x y
    set margin [ord::microns_to_dbu $reach]
    lappend boxes [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
  }
  set held {}
  set free {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set near 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set near 1
        break
      }
    }
    if {$near && ([lsearch -exact $pads [$inst getName]] >= 0 || [movable_near_pad $inst])} {
      lappend free $inst
    } else {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set places {}
  foreach inst $free {
    dict set places [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst $free {
    if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
      lappend moved [$inst getName]
    }
  }
  foreach pad $pads {
    set inst [$block findInst $pad]
    lassign [$inst getLocation] x y
    puts [format "taps: %s placed at (%.2f, %.2f)" $pad [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts "taps: [llength $free] cells near the delay buffers free to move, [llength $moved] moved"
  return $moved
}

# Register groups of the column by location: the east strip, the middle
# band, the north band and the west strip, from the tiles' outline
proc column_geometry {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes [lmap inst [tile_insts] {$inst getBBox}]
  set bottoms [lsort -integer [lmap box $boxes {$box yMin}]]
  set tops [lsort -integer [lmap box $boxes {$box yMax}]]
  set gap {}
  foreach bottom $bottoms {
    if {$bottom ni $tops && $bottom > [lindex $bottoms 0]} {
      set gap $bottom
    }
  }
  if {$gap eq {}} {
    error "taps: no band between the tiles"
  }
  set below [tcl::mathfunc::max {*}[lmap top $tops {expr {$top < $gap ? $top : 0}}]]
  return [dict create east_edge [expr {[[lindex $boxes 0] xMax] / double($dbu)}] \
    band_bottom [expr {$below / double($dbu)}] band_top [expr {$gap / double($dbu)}] \
    tile_top [expr {[lindex $tops end] / double($dbu)}]]
}

proc register_group {inst geometry} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$x >= [dict get $geometry east_edge]} {
    return east
  } elseif {$y >= [dict get $geometry band_bottom] && $y < [dict get $geometry band_top]} {
    return band
  } elseif {$y >= [dict get $geometry tile_top]} {
    return north
  }
  return west
}

# Mean clk arrival of the clocked registers of each group at a corner
proc group_means {corner geometry} {
  set times {}
  dict for {pin time} [dict get [::clock_arrival::sinks clk] [string tolower $corner]] {
    dict lappend times [register_group [sta::sta_to_db_inst [$pin instance]] $geometry] $time
  }
  puts "taps: registers by group: [dict map {group values} $times {llength $values}]"
  return [dict map {group values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc tiles_mean {corner paths} {
  set times [lmap inst [tile_insts] {tile_tap $inst $corner $paths}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# First buffer of a group's chain (clock_GROUP_* buffers): the one whose
# input no buffer of the chain drives
proc chain_head {group} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_${group}_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      dict set cells $inst 1
    }
  }
  foreach inst [dict keys $cells] {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $cells [$driver getInst]]} {
      return $inst
    }
  }
  error "taps: no chain of clock_${group} buffers"
}

# A buffer ahead of the chain's head, beside it, on held nets
proc add_chain_buffer {group master name} {
  set block [ord::get_db_block]
  set head [chain_head $group]
  set input [$head findITerm A]
  set net [$input getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "taps: no new buffer $name, a cell of that name exists"
  }
  lassign [$head getLocation] x y
  $cell setLocation $x [expr {$y - [[$head getMaster] getHeight]}]
  $cell setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $head setDoNotTouch 0
  $input disconnect
  [$cell findITerm A] connect $net
  set new_net [odb::dbNet_create $block ${name}_y]
  $new_net setSigType CLOCK
  [$cell findITerm Y] connect $new_net
  $input connect $new_net
  $net setDoNotTouch $held
  $head setDoNotTouch 1
  $cell setDoNotTouch 1
  $new_net setDoNotTouch 1
  return $cell
}

# Buffers added at the chains' starts until each group's mean arrival at SS
# comes within half a buffer of the tiles' registers' (its aim offset by the
# group's entry in offsets), with refresh run after each round. Returns the
# buffers added by group.
proc tune_clock_chains {groups offsets paths master tag refresh} {
  set geometry [column_geometry]
  set added [dict create]
  for {set round 0} {$round < 12} {incr round} {
    set means [group_means SS $geometry]
    set aim [tiles_mean SS $paths]
    puts [format "taps: mean arrival at SS, tiles %.1f, %s" $aim \
      [join [lmap group [dict keys $means] {format "%s %.1f" $group [dict get $means $group]}] ", "]]
    set grown 0
    foreach group $groups {
      set group_aim [expr {$aim + ([dict exists $offsets $group] ? [dict get $offsets $group] : 0.0)}]
      if {$group_aim - [dict get $means $group] < 12.0} {
        continue
      }
      add_chain_buffer $group $master clock_${group}_$tag$round
      dict incr added $group
      incr grown
    }
    if {!$grown} {
      break
    }
    uplevel #0 $refresh
  }
  return $added
}

# Trees below the west taps. A tap's tree is the builder's: its buffers,
# not the distribution's cells (clock_*) nor the delay buffers ahead of a
# tile's pin (tap_delay*).

# Arrival at SS midway between early and late, as sign-off takes it
proc mean_rising_arrival {pin} {
  lassign [rising_clock_at $pin ss] early late
  return [expr {($early + $late) / 2.0}]
}

proc tree_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![string match clock_* [$inst getName]] \
    && ![string match tap_delay* [$inst getName]]}]
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  return [mean_rising_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

# nets of a tap's tree, with the arrival at each
proc tree_nodes {net} {
  set nodes {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nodes [list $net [driver_arrival $net]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [tree_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nodes
}

# Input pins reached from a net through the buffers that follow (a
# procedure given the instance) accepts, the buffers' own inputs left out
proc pins_through_buffers {net follow} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$follow $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc any_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# mean arrival at SS of the registers behind a gate
proc gated_registers_mean {gate} {
  set times {}
  foreach iterm [pins_through_buffers [[$gate findITerm GCLK] getNet] any_buffer] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend times [mean_rising_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }
  }
  if {![llength $times]} {
    error "taps: no registers behind [$gate getName]"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock pins of the registers (not the gates, nor the tiles) on a tap's tree
proc tap_registers {net} {
  set found {}
  foreach iterm [pins_through_buffers $net tree_buffer] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# Clock pins of the gates on a tap's tree
proc tap_gates {net} {
  set found {}
  foreach node [tree_nodes $net] {
    foreach iterm [[lindex $node 0] getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal] \
          && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Each west tap's net (the net of a clock_west_*_tap inverter) with the tile
# that it clocks, directly or through the tile's delay buffers
proc west_tap_nets {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_west_*_tap [$inst getName]]} {
      continue
    }
    set tap_net [[$inst findITerm Y] getNet]
    set tile {}
    set queue [list $tap_net]
    while {[llength $queue] && $tile eq {}} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$load getMaster] getName] eq "rtu_tile"} {
          set tile $load
        } elseif {[string match tap_delay* [$load getName]]} {
          lappend queue [[$load findITerm Y] getNet]
        }
      }
    }
    if {$tile eq {}} {
      error "taps: no tile behind [$inst getName]"
    }
    lappend taps [list $tile $tap_net]
  }
  return $taps
}

# The nets from a node of a tap's tree up to the tap's net, nearest first
proc tree_nets_up {net tap_net} {
  set nets {}
  while {$net ne $tap_net} {
    set inst [[$net getFirstOutput] getInst]
    if {![tree_buffer $inst]} {
      error "taps: [$net getName] is not on the tree of [$tap_net getName]"
    }
    set net [[$inst findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

proc move_clock_pin {iterm net} {
  $iterm disconnect
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Registers on the taps' own trees, and the gates there, whose registers
# come more than tolerance (ps) after their tile's registers at SS are
# moved up their tap's tree, each to the nearest node whose arrival is at
# most 2 ps after its aim: the tile's registers' time, less the depth of
# the tree behind a gate. Returns the count moved.
proc seat_late_tap_sinks {paths tolerance} {
  set moved 0
  foreach tap [west_tap_nets] {
    lassign $tap tile tap_net
    set target [tile_tap $tile SS $paths]
    set late {}
    foreach iterm [tap_registers $tap_net] {
      set time [mean_rising_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {$time > $target + $tolerance} {
        lappend late [list $iterm $time $target]
      }
    }
    foreach iterm [tap_gates $tap_net] {
      set gate [$iterm getInst]
      set time [gated_registers_mean $gate]
      if {$time > $target + $tolerance} {
        set depth [expr {$time - [mean_rising_arrival [get_pins [$gate getName]/CLK]]}]
        lappend late [list $iterm $time [expr {$target - $depth}]]
      }
    }
    foreach sink $late {
      lassign $sink iterm time aim
      set best {}
      foreach net [tree_nets_up [$iterm getNet] $tap_net] {
        set best $net
        set best_time [driver_arrival $net]
        if {$best_time <= $aim + 2.0} {
          break
        }
      }
      if {$best eq {}} {
        continue
      }
      puts [format "taps: %s/%s from %s to %s, its registers %.1f ps after %s's at SS, node %+.1f ps from its aim" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] [$best getName] \
        [expr {$time - $target}] [$tile getName] [expr {$best_time - $aim}]]
      move_clock_pin $iterm $best
      incr moved
    }
  }
  return $moved
}
