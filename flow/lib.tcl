# Procedures used by the layout scripts of both levels

# The layout tool's own steps, in its sessions
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc kit_path {path} {
  return $::env(PLATFORM_DIR)/$path
}

proc build_path {name} {
  return $::env(FLOW_BUILD)/$name
}

# Standard-cell Liberty files of one corner (SS, FF or TT): LVT and SLVT,
# which synthesis maps to, and RVT, whose delay cells serve hold repair only
proc cell_libraries {corner} {
  set files {}
  foreach vt {LVT SLVT RVT} {
    lappend files \
      [kit_path lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz] \
      [kit_path lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz] \
      [kit_path lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz] \
      [kit_path lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] \
      [kit_path lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $files
}

# Technology, cells and macros, with macro_libs mapping a corner to its
# macro views
proc read_kit {corners macro_lefs macro_libs} {
  read_lef [kit_path lef/asap7_tech_1x_201209.lef]
  read_lef [kit_path lef/asap7sc7p5t_28_L_1x_220121a.lef]
  read_lef [kit_path lef/asap7sc7p5t_28_SL_1x_220121a.lef]
  read_lef [kit_path lef/asap7sc7p5t_28_R_1x_220121a.lef]
  foreach lef $macro_lefs {
    read_lef $lef
  }

  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach lib [cell_libraries $corner] {
      read_liberty -corner [string tolower $corner] $lib
    }
    if {[dict exists $macro_libs $corner]} {
      foreach lib [dict get $macro_libs $corner] {
        read_liberty -corner [string tolower $corner] $lib
      }
    }
  }
}

# Kit wire values and the cells that repair may not use. RVT cells are
# barred from every repair but that of hold.
proc set_timing_setup {} {
  source [kit_path setRC.tcl]
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DFFLQN* DHL* DLL* SDFL* *_ASAP7_75t_R}
}

# Hold repair adds the kit's RVT delay cell HB3xp67 besides the LVT buffers.
# At FF it gives 34 ps for 0.09 um2 and 0.66 fF of input, where a BUFx2 LVT
# gives 12 ps for 0.07 um2 and 0.60 fF (Liberty, 10 ps slew, 1.5 fF load),
# and repair puts one cell a step, so an input that needed four or five
# buffers takes one or two. With HB1 to HB3 allowed, repair took the
# smallest and the counts hardly fell (R26).
set ::hold_cell_masters {HB3xp67_ASAP7_75t_R}

# Runs a repair with the hold cells allowed, and bars them again after it
proc with_hold_cells {script} {
  if {[llength $::hold_cell_masters]} {
    unset_dont_use [get_lib_cells $::hold_cell_masters]
  }
  catch {uplevel 1 $script} result options
  if {[llength $::hold_cell_masters]} {
    set_dont_use [get_lib_cells $::hold_cell_masters]
  }
  return -options $options $result
}

proc read_stage {name} {
  read_db [build_path $name.odb]
}

proc write_stage {name} {
  write_db [build_path $name.odb]
  write_def [build_path $name.def]
}

# Area of the standard cells, taps included and fillers aside, in um2
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_filler [$master getName]]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] \
                              * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Area of the macros, or of the hardened lane tiles alone
proc block_area {{tiles_only 0}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && (!$tiles_only || [$master getName] eq "rtu_tile")} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] \
                              * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Cells and macros over the core less the hardened tiles
proc utilization {} {
  set used [expr {[standard_cell_area] + [block_area] - [block_area 1]}]
  return [expr {100.0 * $used / ([core_area] - [block_area 1])}]
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
}

# Put pins in the given order along one edge of the die, on one layer.
# span is {low high} in um along the edge, south to north or west to east.
proc place_edge_pins {pins edge layer span} {
  set die [[ord::get_db_block] getDieArea]
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  lassign $span low high
  set step [expr {($high - $low) / [llength $pins]}]
  set step [expr {max($pitch, floor($step / $pitch) * $pitch)}]
  set along [expr {$low + ($high - $low - $step * ([llength $pins] - 1)) / 2.0}]
  switch $edge {
    west {set across [ord::dbu_to_microns [$die xMin]]}
    east {set across [ord::dbu_to_microns [$die xMax]]}
    north {set across [ord::dbu_to_microns [$die yMax]]}
  }
  foreach pin $pins {
    if {$edge eq "north"} {
      set location [list $along $across]
      set size {0.024 0.144}
    } else {
      set location [list $across $along]
      set size {0.144 0.024}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# Bit names of a port bus, lowest bit first
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Fillers and decaps, which count in neither cells nor utilization
# Nets on the given pins, as pairs of instance and pin patterns
proc nets_at_pins {patterns} {
  set names {}
  foreach {inst_pattern pin_pattern} $patterns {
    foreach inst [insts_matching [list $inst_pattern]] {
      foreach iterm [$inst getITerms] {
        if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          dict set names [[$iterm getNet] getName] 1
        }
      }
    }
  }
  if {[dict size $names] == 0} {
    error "no net on the pins $patterns"
  }
  puts "nets: [dict size $names] on the pins $patterns"
  return [get_nets [dict keys $names]]
}

proc is_filler {master} {
  return [regexp {^(FILLER|DECAP)} $master]
}

# LVT, SLVT and RVT cells, taps and fillers aside
proc vt_counts {} {
  set lvt 0
  set slvt 0
  set rvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[is_filler $name]} {
      continue
    } elseif {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    } elseif {[string match *_ASAP7_75t_L $name] && ![string match TAPCELL* $name]} {
      incr lvt
    } elseif {[string match *_ASAP7_75t_R $name]} {
      incr rvt
    }
  }
  return [list $lvt $slvt $rvt]
}

# The flow stops on an unconstrained end, a supply pin off the grid or an
# illegal macro.
proc check_unconstrained {report} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  set out [open $report w]
  puts -nonewline $out $messages
  close $out
  if {![regexp {There (is|are) (\d+) unconstrained endpoint} $messages -> - count]} {
    return
  }

  # An input that the design leaves unread (reg_wdata above bit 1) is listed
  # as its own endpoint once the tree is built. It ends no path, so it is
  # counted apart and does not stop the flow.
  set ends [lrange [split [string trim $messages] \n] 1 end]
  set unread 0
  foreach name $ends {
    set port [get_ports -quiet [string trim $name]]
    if {$port ne {} && [sta::port_direction $port] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      incr unread
    }
  }
  puts "check: $unread of $count unconstrained ends are unread inputs"
  if {$count > $unread} {
    error "[expr {$count - $unread}] unconstrained endpoints, see $report"
  }
}

proc check_supplies {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}

# Names of count bits of a bus from bit low upwards
proc bus_slice {bus low count} {
  set names {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Read the constraints and stop if any of their commands matched nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} $messages]
  if {$unmatched > 0} {
    error "$unmatched constraints in $sdc match nothing"
  }
}

proc report_floorplan {file target} {
  set die [[ord::get_db_block] getDieArea]
  set cells [standard_cell_area]
  set out [open $file w]
  puts $out [format "die_width_um %.3f" [ord::dbu_to_microns [$die dx]]]
  puts $out [format "die_height_um %.3f" [ord::dbu_to_microns [$die dy]]]
  puts $out [format "core_area_um2 %.1f" [core_area]]
  puts $out [format "cell_area_um2 %.1f" $cells]
  puts $out [format "macro_area_um2 %.1f" [expr {[block_area] - [block_area 1]}]]
  puts $out [format "tile_area_um2 %.1f" [block_area 1]]
  puts $out [format "utilization_pct %.1f" [utilization]]
  puts $out [format "target_pct %.1f" [expr {100.0 * $target}]]
  close $out
}

proc report_placed_design {file} {
  set block [ord::get_db_block]
  lassign [vt_counts] lvt slvt rvt
  set cells [standard_cell_area]
  set out [open $file w]
  puts $out [format "instances %d" [llength [$block getInsts]]]
  puts $out [format "cells %d" [expr {$lvt + $slvt + $rvt}]]
  puts $out [format "cell_area_um2 %.1f" $cells]
  puts $out [format "utilization_pct %.1f" [utilization]]
  puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $lvt + $slvt + $rvt)}]]
  puts $out [format "hold_cells %d" [hold_cell_count]]
  puts $out [format "setup_wns_ps %.1f" [expr {min(0, [sta::worst_slack -max])}]]
  puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $out [format "hold_wns_ps %.1f" [expr {min(0, [sta::worst_slack -min])}]]

  # Worst setup slack of the functional paths alone: the flow leaves the test
  # inputs free and times the scan chains at the core clock, where sign-off
  # holds those inputs constant or times the chains in shift mode.
  set starts [all_registers -clock_pins]
  foreach port [all_inputs] {
    if {![regexp {^(scan_en|test_mode|scan_in)} [get_full_name $port]]} {
      lappend starts $port
    }
  }
  set ends {}
  foreach pin [all_registers -data_pins] {
    if {![regexp {/(SI|SE|scan_in\[\d+\]|scan_en)$} [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend ends $port
    }
  }
  set functional 0.0
  foreach end [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1] {
    set functional [expr {min($functional, 1e12 * [$end slack])}]
  }
  puts $out [format "setup_wns_functional_ps %.1f" $functional]
  close $out
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > [file rootname $file].setup.rpt
  report_checks -path_delay min -group_path_count 5 > [file rootname $file].hold.rpt
}

# Worst register-to-register path from each pipeline stage into the next.
# stages maps a stage number to the patterns of its registers.
proc report_stage_paths {file stages} {
  set out [open $file w]
  puts $out "stage\tstart\tend\tdelay_ps\tslack_ps"
  set numbers [lsort -integer [dict keys $stages]]
  foreach stage [lrange $numbers 0 end-1] next [lrange $numbers 1 end] {
    set from [get_cells [dict get $stages $stage]]
    set to [get_cells [dict get $stages $next]]
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
      error "no path from stage $stage to stage $next"
    }
    set end [lindex $ends 0]
    set delay [expr {1e12 * ([$end data_arrival_time] - [$end source_clk_latency])}]
    puts $out [format "R%d->R%d\t%s\t%s\t%.1f\t%.1f" $stage $next \
      [get_full_name [$end startpoint]] [get_full_name [$end endpoint]] \
      $delay [expr {1e12 * [$end slack]}]]
  }
  close $out
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

# Every macro placed, inside the core, on the placement grid and apart from
# the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc master_width {name} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $name] getWidth]]
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Instances whose name without escapes matches one of the patterns
proc insts_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[matches_any [$inst getName] $patterns]} {
      lappend found $inst
    }
  }
  return $found
}

proc lane_of {name} {
  if {![regexp {^lane\\?\[(\d+)\\?\]} $name -> lane]} {
    error "$name belongs to no lane"
  }
  return $lane
}

proc place_fixed {inst x y} {
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# A fence: the cells matching the patterns stay in it, and others stay out
proc add_region {name box args} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType EXCLUSIVE
  set insts [insts_matching $args]
  foreach inst $insts {
    $region addInst $inst
  }
  puts "region $name: [llength $insts] cells"
  return $region
}

# A tap at the west end of every row and then at each distance along it,
# none in a placement blockage
proc place_row_taps {master_name distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set step [expr {int([ord::microns_to_dbu $distance] / $site_width) * $site_width}]
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
      set free 1
      foreach keep_out $blocked {
        lassign $keep_out x1 y1 x2 y2
        if {$x + [$master getWidth] > $x1 && $x < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
          set free 0
        }
      }
      if {!$free} {
        continue
      }
      set inst [odb::dbInst_create $block $master TAP_[incr count]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
    }
  }
  puts "taps: $count"
}

# Bump sites of the supply model: each rail on a square pitch, VSS offset
# from VDD by half of it in both directions. Each site lists the straps of
# its own net on the layer that run under its pad, as centre and span in
# microns, since the feed points of the drop analysis must lie on them.
proc write_bumps {file pitch offset size layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set out [open $file w]
  puts $out "net\tx_um\ty_um\tsize_um\tlayer\tstraps_um"
  foreach {net shift} [list VDD 0.0 VSS [expr {$pitch / 2.0}]] {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend straps [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
      }
    }
    for {set x [expr {$offset + $shift}]} {$x < $width} {set x [expr {$x + $pitch}]} {
      for {set y [expr {$offset + $shift}]} {$y < $height} {set y [expr {$y + $pitch}]} {
        set under {}
        foreach strap [lsort -real -index 0 $straps] {
          lassign $strap centre low high
          set low [expr {max($low, $y - $size / 2.0)}]
          set high [expr {min($high, $y + $size / 2.0)}]
          if {abs($centre - $x) <= $size / 2.0 && $high > $low} {
            lappend under [format "%.3f:%.3f:%.3f" $centre $low $high]
          }
        }
        if {$under eq {}} {
          error "write_bumps: no $layer strap of $net under the bump at $x $y"
        }
        puts $out [format "%s\t%.3f\t%.3f\t%.1f\t%s\t%s" $net $x $y $size $layer [join $under " "]]
      }
    }
  }
  close $out
}

# Hold the share of SLVT cells to the limit: the cells with the most setup
# slack go back to their LVT twin, in rounds with the timing brought up to
# date, since paths share cells
proc limit_slvt {limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  for {set round 1} {$round <= 40} {incr round} {
    lassign [vt_counts] lvt slvt rvt
    set excess [expr {$slvt - int($limit * ($lvt + $slvt + $rvt))}]
    if {$excess <= 0} {
      break
    }
    set candidates {}
    foreach cell [get_cells *] {
      set master [get_property $cell ref_name]
      if {![string match *_ASAP7_75t_SL $master]} {
        continue
      }
      set slack 1e30
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
      lappend candidates [list $slack [get_full_name $cell] [regsub {_SL$} $master _L]]
    }
    set count [expr {min($excess, max(25, $excess / 6))}]
    foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$count - 1}]] {
      lassign $candidate slack name twin
      [$block findInst $name] swapMaster [$db findMaster $twin]
    }
    puts [format "slvt: round %d, %d cells to LVT, worst slack %.1f" $round $count [sta::worst_slack -max]]
  }
  lassign [vt_counts] lvt slvt rvt
  set cells [expr {$lvt + $slvt + $rvt}]
  puts [format "slvt: %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
}

# New cells join a region. The placers keep cells of no region out of the
# regions, so a buffer left out would be moved to the middle band, away from
# the strip it serves. A placed cell joins the region it stands in, and a
# placed cell over a tile, such as a repeater of a long route, joins the
# strip beside it, the west one unless it is next to the east strip. An
# unplaced one, such as a new port buffer or the logic of a lane, joins the
# region of what it connects to if all of that lies in one region: cells of
# a region vote for it, tile pins for the strip on their side, flops and
# macros of no region for none, and logic without a region yet not at all.
# A buffer or inverter counts only the net that it drives. Logic that the
# lanes share, such as the pair count, so stays in the middle band. Flops
# and clock gates keep the region that the floorplan gave them, or none.
proc adopt_into_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  set adopted 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
        continue
      }
      if {[$inst isPlaced]} {
        set box [$inst getBBox]
        set best [nearest_region $boxes [$box xCenter] [$box yCenter]]
      } else {
        set best [voted_region $inst $boxes]
      }
      if {$best ne "" && $best ne "none"} {
        $best addInst $inst
        incr adopted
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  puts "regions: $adopted cells adopted"
}

proc voted_region {inst boxes} {
  set repeater [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
  set votes [dict create none 0.0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$repeater && ![$iterm isOutputSignal]} {
      continue
    }
    set peers [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$peers < 1} {
      continue
    }
    set weight [expr {1.0 / $peers}]
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      if {[[$peer getMaster] isBlock]} {
        set place [$other getBBox]
        set region [region_at $boxes [$place xCenter] [$place yCenter]]
      } elseif {[$peer getRegion] ne "NULL"} {
        set region [$peer getRegion]
      } elseif {[[$peer getMaster] findMTerm CLK] ne "NULL"} {
        set region none
      } else {
        continue
      }
      add_vote votes [expr {$region eq "" ? "none" : $region}] $weight
    }
    foreach bterm [$net getBTerms] {
      set place [$bterm getBBox]
      set region [region_at $boxes [$place xCenter] [$place yCenter]]
      add_vote votes [expr {$region eq "" ? "none" : $region}] $weight
    }
  }
  set best none
  set most 0.0
  set total 0.0
  dict for {region weight} $votes {
    set total [expr {$total + $weight}]
    if {$weight > $most} {
      set best $region
      set most $weight
    }
  }
  if {$most < 0.99 * $total} {
    return none
  }
  return $best
}

proc nearest_region {boxes x y} {
  set region [region_at $boxes $x $y]
  if {$region ne ""} {
    return $region
  }
  set east_reach [ord::microns_to_dbu 10.0]
  set best ""
  set least 1e30
  foreach entry $boxes {
    lassign $entry candidate x1 y1 x2 y2
    if {$y < $y1 || $y > $y2} {
      continue
    }
    set gap [expr {$x < $x1 ? $x1 - $x : $x - $x2}]
    if {[string match egress_* [$candidate getName]] && $gap > $east_reach} {
      continue
    }
    if {$gap < $least} {
      set best $candidate
      set least $gap
    }
  }
  return $best
}

proc add_vote {name key weight} {
  upvar $name votes
  if {[dict exists $votes $key]} {
    set weight [expr {[dict get $votes $key] + $weight}]
  }
  dict set votes $key $weight
}

# The region whose box holds the point, or lies within reach of it across
# (in um, by default half a micron, since tile pins stand just inside the
# tile's edge)
proc region_at {boxes x y {reach 0.5}} {
  set reach [ord::microns_to_dbu $reach]
  foreach entry $boxes {
    lassign $entry region x1 y1 x2 y2
    if {$x >= $x1 - $reach && $x <= $x2 + $reach && $y >= $y1 && $y <= $y2} {
      return $region
    }
  }
  return ""
}

# Cell area of each region against the free rows in its box
proc report_regions {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set cells 0.0
    foreach inst [$region getRegionInsts] {
      set master [$inst getMaster]
      set cells [expr {$cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set rows 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set width [expr {min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])}]
      if {$width > 0 && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
        set rows [expr {$rows + [ord::dbu_to_microns $width] * [ord::dbu_to_microns [$row_box dy]]}]
      }
    }
    puts [format "region %s: %.1f of %.1f um2, %.0f%%" [$region getName] $cells $rows \
      [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}]]
  }
}

# Insertion delay and skew of a clock at its registers, one line a corner,
# with the arrivals as sign-off's helper takes them (midway between early and
# late, in the constraints' unit)
proc report_clock_arrivals {file clock} {
  set out [open $file w]
  puts $out "corner\tregisters\tmean_ps\tmin_ps\tmax_ps\tskew_ps"
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $out [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $corner [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}]]
  }
  close $out
}

# Take the given layers out of an abstract's obstructions, once no signal
# wire of the block lies on them: their supply pins stay as pins, and the
# level above may route between them.
proc open_abstract_layers {lef layers} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [lsearch -exact $layers [$layer getName]] >= 0} {
        error "net [$net getName] has wire on [$layer getName], which the abstract leaves open"
      }
    }
  }

  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obs 0
  set dropping 0
  set dropped 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "END"} {
      set in_obs 0
      set dropping 0
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set dropping [expr {[lsearch -exact $layers [lindex $words 1]] >= 0}]
      incr dropped $dropping
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  if {$dropped != [llength $layers]} {
    error "$lef: $dropped of the layers $layers found among the obstructions"
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
}

# Cells that hold repair put in, by the name that it gives them
proc hold_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}
