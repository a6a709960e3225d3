# Procedures of the post-route ECO: extraction as at sign-off, and the cells
# and nets that a repair changed

# Resistance of each cut in ohms, as the platform's wire values give it; the
# technology LEF has none and the extraction rules hold no vias. V9 takes
# V8's value.
proc set_cut_resistance {} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Parasitics of a routed level's DEF, extracted by OpenROAD in a session of
# its own (flow/extract.tcl), as sign-off extracts them. The rules hold one
# process corner, so one file serves every corner.
proc read_extracted_wires {def spef corners} {
  set ::env(FLOW_DEF) $def
  set ::env(FLOW_SPEF) $spef
  set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  exec $extractor -no_splash -exit flow/extract.tcl >& [file rootname $spef].extract.log
  foreach corner $corners {
    read_spef -corner [string tolower $corner] $spef
  }
}

# Worst setup and hold slack at each corner, the ends that miss and their
# total, and the pins over a slew or load limit
proc report_corner_slacks {file corners} {
  set out [open $file w]
  puts $out "corner\tcheck\tworst_ps\tfailing_ends\ttotal_ps"
  foreach corner [string tolower $corners] {
    foreach check {setup hold} delay {max min} {
      set worst 0.0
      set total 0.0
      set ends 0
      foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set slack [expr {1e12 * [$path slack]}]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr ends
      }
      puts $out [format "%s\t%s\t%.1f\t%d\t%.1f" $corner $check $worst $ends $total]
    }
  }
  close $out
  report_check_types -max_slew -max_capacitance -violators > [file rootname $file].limits.rpt
}

# Nets with a pin within margin percent of its slew limit or over it, from
# the timer's report of the worst pins
proc nets_near_slew_limit {margin} {
  set listed 2000
  utl::teeStringBegin
  report_check_types -max_slew -max_count $listed
  set text [utl::teeStringEnd]
  set nets {}
  set rows 0
  set slew 0.0
  set limit 1.0
  foreach line [split $text \n] {
    if {![regexp {\((VIOLATED|MET)\)$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+ \((VIOLATED|MET)\)$} $line -> name limit slew]} {
      error "unread line of the slew report: $line"
    }
    incr rows
    if {$slew <= (1.0 - $margin / 100.0) * $limit} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne {}} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      set net [[sta::sta_to_db_port [get_ports $name]] getNet]
    }
    dict set nets $net 1
  }
  if {$rows == 0} {
    error "the slew report lists no pin"
  }
  if {$rows == $listed && $slew > (1.0 - $margin / 100.0) * $limit} {
    error "more than $listed pins lie within $margin% of their slew limit"
  }
  return [dict keys $nets]
}

# Masters and places of the cells, fillers aside, and the pins of each net
proc layout_snapshot {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_filler $master]} {
      dict set insts [$inst getName] [list $master {*}[$inst getLocation]]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $insts $nets]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Cells that are new, resized or moved since the snapshot
proc changed_cells {snapshot} {
  set old [lindex $snapshot 0]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_filler $master]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $old $name] || [dict get $old $name] ne [list $master {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Cells on a clock net, registers included, and cells held from repair are
# fixed where and as they are. Returns them with their former state.
proc hold_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
        break
      }
    }
    if {$clocked || [$inst isDoNotTouch]} {
      lappend held [list $inst [$inst isDoNotTouch]]
      $inst setDoNotTouch 1
      $inst setPlacementStatus FIRM
    }
  }
  puts "hold: [llength $held] cells on clocks or held from repair"
  return $held
}

# Repeater chains on paths that miss setup, freed for setup repair: the
# chains are held from repair, since repair strung small buffers into all
# of them at once, but a chain whose wire came out slow (R32: one bit of the
# matrix broadcast 30 ps behind the others) can take a buffer of its own.
# Returns the cells and nets freed.
proc release_failing_chains {} {
  set block [ord::get_db_block]
  set freed {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set inst [$block findInst [get_full_name [[get_property $point pin] instance]]]
      if {$inst eq "NULL" || ![string match *_repeater* [$inst getName]] || ![$inst isDoNotTouch]} {
        continue
      }
      if {[dict exists $freed [$inst getName]]} {
        continue
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
          $net setDoNotTouch 0
          lappend nets $net
        }
      }
      $inst setDoNotTouch 0
      $inst setPlacementStatus PLACED
      dict set freed [$inst getName] [list $inst $nets]
    }
  }
  puts "eco: [dict size $freed] repeaters on failing paths freed for setup repair"
  return [dict values $freed]
}

proc hold_chains_again {freed} {
  foreach entry $freed {
    lassign $entry inst nets
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
    foreach net $nets {
      $net setDoNotTouch 1
    }
  }
}

proc release_cells {held} {
  foreach entry $held {
    lassign $entry inst touch
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch $touch
  }
}

# Legal rows for the cells that changed since the snapshot, with every other
# cell held where it stands
proc legalize_changed_cells {snapshot} {
  set changed {}
  foreach inst [changed_cells $snapshot] {
    dict set changed [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "legalize: [dict size $changed] cells changed, [llength $held] held"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets that are new, that gained or lost pins, or that reach a cell
# that is new, resized or moved since the snapshot
proc touched_nets {snapshot} {
  set block [ord::get_db_block]
  set old [lindex $snapshot 1]
  set names {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $old $name] || [dict get $old $name] ne [net_pins $net])} {
      dict set names $name 1
    }
  }
  foreach inst [changed_cells $snapshot] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set names [$net getName] 1
      }
    }
  }
  return [lmap name [dict keys $names] {$block findNet $name}]
}

# Lengths of the signal nets' wires, by net name
proc wire_lengths {} {
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set lengths [$net getName] [$wire getLength]
    }
  }
  return $lengths
}

# The router routes every net that misses its layer request again at each
# call, even with its wires whole, and the nets beside it make way. A route
# of release 1.2's top with no edit moved 41 nets (R37), 37 of them with a
# request, and none once the requests of the 968 nets that miss were
# withheld (R39). Such requests are withheld for the route, but for nets whose
# wires the global route cut, since those are routed again anyway. Returns
# them as a dict of layers to net names.
proc withhold_layer_requests {lengths} {
  set block [ord::get_db_block]
  set withheld {}
  foreach request [net_layer_requests] {
    lassign $request name layers verdict
    set net [$block findNet $name]
    if {$verdict ne "off_layers" || $net eq "NULL" || ![dict exists $lengths $name]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$wire getLength] == [dict get $lengths $name]} {
      dict lappend withheld $layers $name
    }
  }
  set names [concat {*}[dict values $withheld]]
  if {[llength $names]} {
    release_nets_from_layers $names
  }
  puts "eco: layer requests of [llength $names] nets withheld from the route"
  return $withheld
}

proc restore_layer_requests {withheld} {
  set before [llength [net_layer_requests]]
  dict for {layers names} $withheld {
    keep_nets_on_layers $layers $names
  }
  set restored [expr {[llength [net_layer_requests]] - $before}]
  set names [llength [concat {*}[dict values $withheld]]]
  if {$restored != $names} {
    error "$restored of $names withheld layer requests restored"
  }
}

# The changes since the snapshot routed: the legal rows for changed cells,
# the touched nets' wires destroyed and routed again from the updated
# guides, fill and supplies, with the layer requests that untouched nets
# miss withheld. Ends the incremental global route that the caller started.
# Returns the routing markers left.
proc route_changes {snapshot fill_cells drc_report args} {
  legalize_changed_cells $snapshot
  set touched [touched_nets $snapshot]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] nets routed again"
  filler_placement $fill_cells
  global_connect
  set lengths [wire_lengths]
  global_route -end_incremental {*}$args
  set withheld [withhold_layer_requests $lengths]
  if {[llength $touched]} {
    detailed_route -output_drc $drc_report -verbose 1
  }
  set markers [mend_route_markers]
  restore_layer_requests $withheld
  puts "eco: $markers markers left"
  return $markers
}
