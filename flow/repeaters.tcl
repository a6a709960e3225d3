# Repeater chains on the long nets of the top
# A net that runs along the column gets a chain of strong buffers in the
# strip nearest its far loads, one a spacing apart from beside the driver
# on, north and south. Each repeater drives the loads up to the next one and
# that one, so no buffer drives more than a spacing of wire. Left to repair,
# these nets got a small buffer every 30 um or so.

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

# x of the middle of each strip between the die's edge and the blocks
proc strip_columns {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set west [$die xMax]
  set east [$die xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ne "fakeram_256x128"} {
      set box [$inst getBBox]
      set west [expr {min($west, [$box xMin])}]
      set east [expr {max($east, [$box xMax])}]
    }
  }
  set columns {}
  if {$west > [$die xMin]} {
    lappend columns [ord::dbu_to_microns [expr {([$die xMin] + $west) / 2}]]
  }
  if {$east < [$die xMax]} {
    lappend columns [ord::dbu_to_microns [expr {($east + [$die xMax]) / 2}]]
  }
  return $columns
}

# Signal nets with one driving cell, no port, at most max_loads loads and
# pins spread over more than span um north to south
proc long_nets {span max_loads} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > $max_loads + 1} {
      continue
    }
    set drivers 0
    set clocked 0
    set low inf
    set high -inf
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK}} {
        set clocked 1
      }
      set y [lindex [pin_centre $iterm] 1]
      set low [expr {min($low, $y)}]
      set high [expr {max($high, $y)}]
    }
    if {$drivers == 1 && !$clocked && $high - $low > $span} {
      lappend nets $net
    }
  }
  return $nets
}

# Stops on one side of the driver: the first beside it and then one a
# spacing further each, for as long as the farthest load lies more than a
# quarter spacing beyond the last. Each load hangs on the last stop short of
# it. Returns the stops as {distance loads}, nearest first.
proc chain_stops {loads driver_y spacing} {
  set farthest 0.0
  foreach load $loads {
    set farthest [expr {max($farthest, abs([lindex $load 1] - $driver_y))}]
  }
  set count 0
  while {$farthest - ($count + 1) * $spacing > $spacing / 4.0} {
    incr count
  }
  set stops {}
  for {set stop 0} {$stop <= $count} {incr stop} {
    lappend stops [list [expr {$stop * $spacing}] {}]
  }
  foreach load $loads {
    set stop [expr {min(int(abs([lindex $load 1] - $driver_y) / $spacing), $count)}]
    lset stops $stop 1 [concat [lindex $stops $stop 1] [list [lindex $load 0]]]
  }
  return $stops
}

# A cell pulled into the middle band leaves the region that the ports'
# buffering voted it into: the cones' gates were members of the north band
# by their fill registers, and placement kept putting them back there (R21).
proc leave_region {inst} {
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region removeInst $inst
  }
}

# Drivers of the nets that global placement left north or south of the
# macro's height go back beside its west edge. Two decompress gates of the
# broadcast came out of placement 200 um south of the middle band, where a
# lane strip's region then took them.
proc pull_drivers_to_macro {nets macro_name} {
  set block [ord::get_db_block]
  set box [[$block findInst $macro_name] getBBox]
  set pulled 0
  foreach net $nets {
    set driver [[$block findNet [get_full_name $net]] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    if {$y < [$box yMin] || $y > [$box yMax]} {
      set x [expr {[$box xMin] - 2 * [[$inst getMaster] getWidth]}]
      $inst setLocation $x [expr {min(max($y, [$box yMin]), [$box yMax])}]
      leave_region $inst
      incr pulled
    }
  }
  puts "placement: $pulled drivers pulled beside $macro_name"
}

# The logic cones behind the given pins, up to the registers and ports and
# at most depth cells deep, go back beside the macro too. The
# fill registers sit in the north band by their pins, and at R16 placement
# spread the valid flags' decoder between them and the flags in the middle
# band, with a repeater chain behind each of its gates.
proc pull_cones_to_macro {pins macro_name depth} {
  set block [ord::get_db_block]
  set box [[$block findInst $macro_name] getBBox]
  set cone {}
  set frontier {}
  foreach net [nets_at_pins $pins] {
    lappend frontier [$block findNet [get_full_name $net]]
  }
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  # They go to the band east of the macro, which is nearly empty, and clear
  # of its keep-out and of the band's edges. Piled at its west edge (R20) or
  # at its corner (R21), where rows are full or cut, legalizing moved some of
  # them 450 um back north.
  set reach [ord::microns_to_dbu 5.0]
  set pulled 0
  dict for {name inst} $cone {
    lassign [$inst getLocation] x y
    if {$y < [$box yMin] || $y > [$box yMax]} {
      $inst setLocation [expr {max($x, [$box xMax] + $reach)}] \
        [expr {min(max($y, [$box yMin] + $reach), [$box yMax] - $reach)}]
      leave_region $inst
      incr pulled
    }
  }
  puts "placement: $pulled of [dict size $cone] cells of the cones pulled beside $macro_name"
}

proc new_buffer {cell pins x y name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name ${name}_repeater -net_name ${name}_repeated]
  return [[ord::get_db_block] findInst [get_full_name $inst]]
}

# One net: returns the repeaters added
proc repeat_net {net cell spacing columns layers ndr} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [pin_centre $iterm] x y
      lappend loads [list $iterm $y $x]
    }
  }
  lassign [pin_centre $driver] driver_x driver_y

  # Loads beside the driver stay on it. The others go north or south.
  set north {}
  set south {}
  set far_x {}
  set reach [expr {$spacing / 4.0}]
  foreach load $loads {
    lassign $load iterm y x
    if {abs($y - $driver_y) + abs($x - $driver_x) < $spacing / 10.0} {
      continue
    } elseif {$y >= $driver_y} {
      lappend north [lrange $load 0 1]
    } else {
      lappend south [lrange $load 0 1]
    }
    if {abs($y - $driver_y) > $reach} {
      lappend far_x $x
    }
  }
  if {[llength $far_x] == 0} {
    return {}
  }

  # the strip nearest the far loads
  set mean_x [expr {[tcl::mathop::+ {*}$far_x] / [llength $far_x]}]
  set column [lindex $columns 0]
  foreach x $columns {
    if {abs($x - $mean_x) < abs($column - $mean_x)} {
      set column $x
    }
  }

  set die [[ord::get_db_block] getDieArea]
  set low [ord::dbu_to_microns [$die yMin]]
  set high [ord::dbu_to_microns [$die yMax]]
  set name [plain_name [$net getName]]
  set added {}
  set sides [expr {([llength $north] > 0) + ([llength $south] > 0)}]
  foreach side [list $north $south] direction {1 -1} {
    if {[llength $side] == 0} {
      continue
    }
    set next {}
    foreach stop [lreverse [chain_stops $side $driver_y $spacing]] {
      lassign $stop distance pins
      set x $column
      set y [expr {min(max($driver_y + $direction * $distance, $low), $high)}]
      # a chain of its own starts beside the driver
      if {$distance == 0 && $sides == 1} {
        set x $driver_x
      }
      set repeater [new_buffer $cell [concat $pins $next] $x $y $name]
      lappend added $repeater
      set next [$repeater findITerm A]
    }
  }

  # Repair would take the chains for slow wires at their first estimate and
  # string small buffers into them again, so they and their nets stay as built.
  foreach repeater $added {
    set output [get_nets [[[$repeater findITerm Y] getNet] getName]]
    set_dont_touch [get_cells [$repeater getName]]
    set_dont_touch $output
    keep_nets_on_layers $layers $output
    if {$ndr ne ""} {
      assign_ndr -ndr $ndr -net [get_full_name $output]
    }
  }
  return $added
}

# A net driven by an input port's buffer, which the port's budget leaves
# little time
proc from_input_port {net} {
  set input [[[$net getFirstOutput] getInst] findITerm A]
  return [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0}]
}

# Nets named in upper (a list of names) keep to upper_layers between their
# repeaters and take the non-default rule ndr, and so do the nets from
# input ports; the others keep to other_layers. Nets driven by cells that match
# east_drivers run in the east strip, on upper_layers.
proc repeat_long_nets {report span max_loads cell spacing upper upper_layers other_layers east_drivers ndr} {
  set columns [strip_columns]
  if {[llength $columns] == 0} {
    error "no strip beside the blocks for repeaters"
  }
  set out [open $report w]
  puts $out "net\tloads\trepeaters"
  set total 0
  set nets [long_nets $span $max_loads]
  foreach net $nets {
    set name [$net getName]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set layers [expr {$name in $upper || [from_input_port $net] ? $upper_layers : $other_layers}]
    set net_ndr [expr {$name in $upper ? $ndr : ""}]
    set net_columns $columns
    set driver [[$net getFirstOutput] getInst]
    if {[matches_any [$driver getName] $east_drivers]} {
      set layers $upper_layers
      set net_columns [list [lindex $columns end]]
    }
    set added [repeat_net $net $cell $spacing $net_columns $layers $net_ndr]
    puts $out "$name\t$loads\t[llength $added]"
    incr total [llength $added]
  }
  close $out
  puts "repeaters: $total on [llength $nets] nets longer than $span um"
}
