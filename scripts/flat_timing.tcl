# Flat timing of the top with every lane tile's own routed netlist and wires,
# one corner, one mode and one slice of the tiles a session

source flow/lib.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [string toupper [setting FLAT_CORNER ""]]
if {$corner ni {SS FF}} {
  error "FLAT_CORNER is SS or FF, not '$corner'"
}
set mode [setting SIGNOFF_MODE ""]
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE is func or shift, not '$mode'"
}
if {![regexp {^(\d+)/(\d+)$} [setting FLAT_SLICE 0/1] -> slice slices] || $slice >= $slices} {
  error "FLAT_SLICE is k/n with k < n, not '[setting FLAT_SLICE 0/1]'"
}
set design [setting FLAT_DESIGN rtu_top]
set block [setting FLAT_BLOCK rtu_tile]
set netlists [setting FLAT_NETLISTS "build/rtu_tile/rtu_tile.final.v build/rtu_top/rtu_top.final.v"]
set design_spef [setting FLAT_SPEF build/rtu_top/final.spef]
set block_spef [setting FLAT_BLOCK_SPEF build/rtu_tile/final.spef]
set sdc [setting FLAT_SDC constraints/rtu_top.sdc]
set out [setting FLAT_OUT build/flat/${mode}_[string tolower $corner]_$slice]
foreach file [concat $netlists [list $design_spef $block_spef $sdc]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Kit, SRAM and netlists
# OpenROAD links against the kit's LEF and keeps the hierarchy only when
# asked, which each tile instance needs for its own SPEF. OpenSTA alone keeps
# it anyway, and only OpenSTA alone joins the wires of a net that crosses
# into a tile (OpenROAD's partly annotated drivers show in the report). The
# tile comes from its netlist, never from its abstract.
set openroad [expr {[info commands read_lef] ne ""}]
if {$openroad} {
  read_lef [kit_path lef/asap7_tech_1x_201209.lef]
  read_lef [kit_path lef/asap7sc7p5t_28_L_1x_220121a.lef]
  read_lef [kit_path lef/asap7sc7p5t_28_SL_1x_220121a.lef]
  read_lef [kit_path lef/asap7sc7p5t_28_R_1x_220121a.lef]
  read_lef [kit_path lef/fakeram_256x128.lef]
}
foreach lib [cell_libraries $corner] {
  read_liberty $lib
}
read_liberty [kit_path lib/NLDM/fakeram_256x128.lib]
foreach netlist $netlists {
  read_verilog $netlist
}
if {$openroad} {
  link_design -hier $design
} else {
  link_design $design
}

# Tile instances
set tiles {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set name [get_full_name $cell]
  if {[string first / $name] < 0 && [string match "${block}*" [get_property $cell ref_name]]} {
    lappend tiles $name
  }
}
set tiles [lsort -dictionary $tiles]
foreach tile $tiles {
  set is_tile($tile) 1
}

proc tile_of {pin} {
  set name [get_full_name $pin]
  set head [string first / $name]
  if {$head > 0 && [string first / $name [expr {$head + 1}]] > 0} {
    set tile [string range $name 0 [expr {$head - 1}]]
    if {[info exists ::is_tile($tile)]} {
      return $tile
    }
  }
  return ""
}

# Wires: the top's SPEF, then the tile's once for each instance
set spef_reads 0
read_spef $design_spef
incr spef_reads
foreach tile $tiles {
  read_spef -path $tile $block_spef
  incr spef_reads
}

# Tiles of this slice
# With clock reconvergence pessimism removal every register launches paths
# of its own, and the timer needs far more memory than the machine's share
# for all 16 tiles at once. The tiles outside the slice therefore keep their
# netlist and wires, so that every load is as routed, but the cells on their
# inputs are disabled: no clock and no data enters them, and paths to, from
# and inside them are timed in their own slice.
set timed {}
set idle {}
foreach tile $tiles {
  if {[llength [concat $timed $idle]] % $slices == $slice} {
    lappend timed $tile
  } else {
    lappend idle $tile
  }
}
set disabled {}
foreach tile $idle {
  foreach port [get_pins -of_objects [get_cells $tile] -filter "direction == input"] {
    set iterator [$port connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_leaf] && [$pin is_load] && [tile_of $pin] eq $tile} {
        lappend disabled [$pin instance]
      }
    }
    $iterator finish
  }
}
if {[llength $disabled]} {
  set_disable_timing [lsort -unique $disabled]
}
puts "flat: [llength $tiles] instances of $block, slice $slice/$slices times [join $timed {, }]"

# Paths from a tile of the slice into a tile outside it are timed in
# neither slice. The top's logic is followed from each output of the
# slice's tiles up to registers, macros, ports or tiles, and every tile
# input outside the slice that is reached is named.
foreach cell [all_registers -cells] {
  set stops([get_full_name $cell]) 1
}
foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
  set stops([get_full_name $cell]) 1
}
set crossings 0
set seen {}
set front {}
foreach tile $timed {
  lappend front {*}[get_pins -of_objects [get_cells $tile] -filter "direction == output"]
}
while {[llength $front]} {
  set next {}
  foreach driver $front {
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![$pin is_leaf] || ![$pin is_load]} {
        continue
      }
      set tile [tile_of $pin]
      if {$tile ne ""} {
        if {$tile in $idle} {
          incr crossings
          puts "flat: [get_full_name $driver] reaches [get_full_name $pin] outside the slice"
        }
        continue
      }
      set cell [$pin instance]
      set name [get_full_name $cell]
      if {[info exists stops($name)] || [dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    $iterator finish
  }
  set front $next
}
puts "flat: [dict size $seen] top cells followed from the slice's tiles, $crossings tile inputs outside the slice reached"

# Constraints of the routed design, with the clock trees in place
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, which leaves the shift mode's registers without a clock. The
# shift sessions therefore leave scan_en free: both the shift path and the
# functional path through every scan mux are timed at the shift clock,
# which takes in the shift mode's own paths. scan_en itself stays at 1
# through the shift, as the constraints' case analysis holds it, so no path
# starts at it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Wires missing from the SPEF. The adders' spare outputs (CON, SN) drive
# nothing and have no wire, so only drivers with a load count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        $annotation -> unannotated unannotated_pins partial partial_pins]} {
  error "cannot read the parasitic annotation report"
}
set loaded 0
foreach name [split [string trim $unannotated_pins] \n] {
  # An input port that reads nothing (the unused register write data) has
  # no wire in OpenROAD's extraction; the report names it as a port.
  set pin [get_pins -quiet [string trim $name]]
  if {[llength $pin] == 0 && [llength [get_ports -quiet [string trim $name]]] == 1} {
    set pin [sta::get_port_pin [get_ports [string trim $name]]]
  }
  if {[llength $pin] != 1} {
    error "unannotated driver [string trim $name] is no single pin"
  }
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] || [$other is_top_level_port]} {
      incr loads [$other is_load]
    }
  }
  $iterator finish
  if {$loads > 0} {
    incr loaded
    puts "flat: no wire for [get_full_name $pin]"
  }
}
foreach name [lrange [split [string trim $partial_pins] \n] 0 19] {
  puts "flat: part of the wire missing at [string trim $name]"
}

proc value {number} {
  if {$number eq "none"} {
    return none
  }
  return [format %.1f $number]
}

set report [open $out.rpt.partial w]
puts $report "design $design"
puts $report "mode $mode"
puts $report "corner [string tolower $corner]"
puts $report "slice $slice/$slices"
puts $report "netlists [llength $netlists]"
puts $report "tiles [llength $tiles]"
puts $report "timed_tiles [join $timed ,]"
puts $report "disabled_cells [llength [lsort -unique $disabled]]"
puts $report "untimed_crossings $crossings"
puts $report "spef_reads $spef_reads"
puts $report "unannotated_drivers $unannotated"
puts $report "unannotated_loaded_drivers $loaded"
puts $report "partially_annotated_drivers $partial"
puts $report "setup_wns_ps [value [sta::worst_slack -max]]"
puts $report "setup_tns_ps [value [sta::total_negative_slack -max]]"
puts $report "hold_wns_ps [value [sta::worst_slack -min]]"
puts $report "hold_tns_ps [value [sta::total_negative_slack -min]]"

# Slack by side
# Each end point counts once, in the group of its worst path: tile (start
# and end in the same tile), tile_to_tile, top_to_tile, tile_to_top or top.
proc path_group {from to} {
  set from_tile [tile_of $from]
  set to_tile [tile_of $to]
  if {$from_tile eq "" && $to_tile eq ""} {
    return top
  } elseif {$from_tile eq ""} {
    return top_to_tile
  } elseif {$to_tile eq ""} {
    return tile_to_top
  } elseif {$from_tile eq $to_tile} {
    return tile
  }
  return tile_to_tile
}

set groups {tile tile_to_tile top_to_tile tile_to_top top}
set endpoints [open $out.endpoints.tsv w]
puts $endpoints "check\tgroup\tslack_ps\tendpoint\tstartpoint"
set worst_paths {}
foreach {check delay} {setup max hold min} {
  foreach group $groups {
    dict set worst $group none
    dict set total $group 0.0
    dict set failing $group 0
    dict set count $group 0
  }
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set from [[[$end path] start_path] pin]
    set to [$end pin]
    set group [path_group $from $to]
    set slack [sta::time_sta_ui [$end slack]]
    puts $endpoints [format "%s\t%s\t%.2f\t%s\t%s" $check $group $slack [get_full_name $to] [get_full_name $from]]
    dict incr count $group
    if {$slack < 0} {
      dict set total $group [expr {[dict get $total $group] + $slack}]
      dict incr failing $group
    }
    if {[dict get $worst $group] eq "none" || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
      dict set worst_paths "$check $group" [list $delay $from $to]
    }
  }
  foreach group $groups {
    puts $report "${check}_endpoints.$group [dict get $count $group]"
    puts $report "${check}_wns_ps.$group [value [dict get $worst $group]]"
    puts $report "${check}_tns_ps.$group [value [dict get $total $group]]"
    puts $report "${check}_failing.$group [dict get $failing $group]"
  }
}
close $endpoints

# Worst path of each group
close [open $out.paths.rpt w]
dict for {title path} $worst_paths {
  lassign $path delay from to
  set text [open $out.paths.rpt a]
  puts $text "# worst $title path"
  close $text
  report_checks -from $from -to $to -path_delay $delay -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $out.paths.rpt
}

# Clock arrival at the rising-edge registers of clk, each midway between
# early and late. A register that the rising edge does not reach, such as
# behind a clock gate whose rising arc case analysis has disabled, is
# counted and left out of the means.
set sides {}
set unreached 0
set arrivals [open $out.arrivals.tsv w]
puts $arrivals "register\tside\tarrival_ps"
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set tile [tile_of $pin]
  set side [expr {$tile eq "" ? "top" : $tile}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e12 || abs($late) > 1e12} {
    if {[incr unreached] <= 10} {
      puts "flat: no rising clk edge at [get_full_name $pin]"
    }
    puts $arrivals [format "%s\t%s\tnone" [get_full_name $pin] $side]
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  dict lappend sides $side $arrival
  puts $arrivals [format "%s\t%s\t%.2f" [get_full_name $pin] $side $arrival]
}
close $arrivals
puts $report "clock_unreached_registers $unreached"

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

foreach side [concat $timed top] {
  if {![dict exists $sides $side]} {
    puts $report "clock_registers.$side 0"
    puts $report "clock_mean_ps.$side none"
    puts $report "clock_skew_ps.$side none"
    continue
  }
  set times [dict get $sides $side]
  puts $report "clock_registers.$side [llength $times]"
  puts $report "clock_mean_ps.$side [value [mean $times]]"
  puts $report "clock_skew_ps.$side [value [spread $times]]"
}
foreach side [dict keys $sides] {
  if {$side ni [concat $timed top]} {
    error "clk reaches the registers of $side outside the slice"
  }
}
puts $report "complete 1"
close $report
file rename -force $out.rpt.partial $out.rpt
