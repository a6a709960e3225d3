# Register cloning: a broadcast register over its load limit gets copies, and
# its loads are shared among them by location.
# Loads count through buffers and inverters. The buffers and inverters of the
# old tree are removed and each copy drives its share directly, with one new
# inverter for the loads that took the inverted value; repair rebuffers later.

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Loads behind a net as {iterm inverted x y}, with the repeaters passed on
# the way added to the list named by cells_name; ports end the search
proc leaf_loads {net inverted cells_name} {
  upvar $cells_name cells
  if {[llength [$net getBTerms]] > 0} {
    return -code error "net [$net getName] reaches a port"
  }
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    set output [expr {[is_repeater $inst] ? [output_iterm $inst] : ""}]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend cells $inst
      set flip [string match INV* [[$inst getMaster] getName]]
      lappend leaves {*}[leaf_loads [$output getNet] [expr {$inverted ^ $flip}] cells]
    } else {
      lassign [inst_centre $inst] x y
      lappend leaves [list $iterm $inverted $x $y]
    }
  }
  return $leaves
}

# Split loads into the given number of groups of nearly equal size, halving
# across the wider spread each time
proc split_by_location {leaves groups} {
  if {$groups <= 1} {
    return [list $leaves]
  }
  set xs [lmap leaf $leaves {lindex $leaf 2}]
  set ys [lmap leaf $leaves {lindex $leaf 3}]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
  set sorted [lsort -integer -index $across $leaves]
  set first [expr {$groups / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first / $groups))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_by_location [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

proc leaf_centre {leaves} {
  set x 0
  set y 0
  foreach leaf $leaves {
    set x [expr {$x + [lindex $leaf 2]}]
    set y [expr {$y + [lindex $leaf 3]}]
  }
  set count [llength $leaves]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_at {inst centre} {
  lassign $centre x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc plain_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] _]
}

# Copies of one register so that each drives at most limit loads. One load
# is kept free on each for the scan link that stitching adds.
proc clone_register {inst limit} {
  set block [ord::get_db_block]
  set output [output_iterm $inst]
  set net [$output getNet]
  set cells {}
  set leaves [leaf_loads $net 0 cells]
  set share [expr {$limit - 1}]
  if {[llength $leaves] <= $share} {
    return 0
  }
  set groups [expr {([llength $leaves] + $share - 1) / $share}]
  set parts [split_by_location $leaves $groups]

  # old tree
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  foreach cell $cells {
    set cell_net [[output_iterm $cell] getNet]
    odb::dbInst_destroy $cell
    if {$cell_net ne "NULL" && [llength [$cell_net getITerms]] == 0} {
      odb::dbNet_destroy $cell_net
    }
  }

  # copies, each placed at the middle of its loads
  set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
  set name [$inst getName]
  set sizes {}
  for {set part 0} {$part < $groups} {incr part} {
    set group [lindex $parts $part]
    set centre [leaf_centre $group]
    if {$part == 0} {
      set driver $inst
      set driven $net
    } else {
      set driver [odb::dbInst_create $block [$inst getMaster] ${name}_clone$part]
      foreach pin {D CLK SE} {
        [$driver findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set driven [odb::dbNet_create $block [plain_name $name]_clone$part]
      [$driver findITerm [[$output getMTerm] getName]] connect $driven
    }
    place_at $driver $centre
    set inverted_net ""
    foreach leaf $group {
      lassign $leaf iterm inverted
      if {$inverted && $inverted_net eq ""} {
        set flip [odb::dbInst_create $block $inverter [plain_name $name]_invert$part]
        [$flip findITerm A] connect $driven
        set inverted_net [odb::dbNet_create $block [plain_name $name]_inverted$part]
        [$flip findITerm Y] connect $inverted_net
        place_at $flip $centre
      }
      $iterm connect [expr {$inverted ? $inverted_net : $driven}]
    }
    lappend sizes [llength $group]
  }
  puts "fanout: [string map {\\ {}} $name] [llength $leaves] loads, [llength $cells] repeaters removed,\
    shares [join $sizes /]"
  return [expr {$groups - 1}]
}

proc clone_broadcast_registers {patterns limit} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm CLK] ne "NULL" && [output_iterm $inst] ne ""
        && [matches_any [$inst getName] $patterns]} {
      lappend registers $inst
    }
  }
  set clones 0
  foreach inst $registers {
    incr clones [clone_register $inst $limit]
  }
  puts "fanout: [llength $registers] registers, $clones clones"
}
