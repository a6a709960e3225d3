# Port timing of the routed top and its tiles, as the top's views give it

source flow/lib.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [string toupper [setting VIEWS_CORNER ""]]
if {$corner ni {SS FF TT}} {
  error "VIEWS_CORNER is SS, FF or TT, not '$corner'"
}
set design [setting VIEWS_DESIGN rtu_top]
set block [setting VIEWS_BLOCK rtu_tile]
set netlists [setting VIEWS_NETLISTS "build/rtu_tile/rtu_tile.final.v build/rtu_top/rtu_top.final.v"]
set design_spef [setting VIEWS_SPEF build/rtu_top/final.spef]
set block_spef [setting VIEWS_BLOCK_SPEF build/rtu_tile/final.spef]
set sdc [setting VIEWS_SDC constraints/rtu_top.sdc]
set resets [setting VIEWS_RESETS "rst_n cfg_rst_n"]
set out [setting VIEWS_OUT build/handoff_views/[string tolower $corner]]
foreach file [concat $netlists [list $design_spef $block_spef $sdc]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set started [clock seconds]

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# Kit, SRAM and netlists
foreach lib [cell_libraries $corner] {
  read_liberty $lib
}
read_liberty [kit_path lib/NLDM/fakeram_256x128.lib]
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

# Tile instances and wires
set tiles {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  if {[string match "${block}*" [get_property $cell ref_name]]} {
    lappend tiles [get_full_name $cell]
  }
}
set spef_reads 0
read_spef $design_spef
incr spef_reads
foreach tile [lsort -dictionary $tiles] {
  read_spef -path $tile $block_spef
  incr spef_reads
}
puts "views: [llength $tiles] instances of $block, read in [elapsed]"

# Constraints as the views were written: the layout flow's mode, no port
# drivers and no source latency
# A view's setup and hold values hold neither uncertainty nor pessimism
# removal, which the level above adds for itself. Without both, a port's
# required time gives its check value directly. Pessimism removal is off
# from the start, since it needs several times the memory.
set sta_crpr_enabled 0
unset -nocomplain ::env(SIGNOFF_MODE) ::SIGNOFF_MODE
set ::SDC_FOR_VIEWS 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# The views give each asynchronous reset an ordinary setup check against its
# clock, where the constraints bound it by a delay that ignores the clock
# tree. That bound is dropped here so that both time the same check.
foreach reset $resets {
  unset_path_exceptions -setup -from [get_ports $reset]
}
puts "views: constraints read in [elapsed]"

# Wires missing from the SPEF, for drivers with a load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.} \
        $annotation -> unannotated unannotated_pins partial]} {
  error "cannot read the parasitic annotation report"
}
set loaded 0
foreach name [split [string trim $unannotated_pins] \n] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {[llength $pin] != 1} {
    error "unannotated driver $name is no single pin"
  }
  set iterator [$pin connected_pin_iterator]
  set loads 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] || [$other is_top_level_port]} {
      incr loads [$other is_load]
    }
  }
  $iterator finish
  if {$loads > 0} {
    incr loaded
    puts "views: no wire for $name"
  }
}

proc value {number} {
  if {![string is double -strict $number] || abs($number) > 1e12} {
    return none
  }
  return [format %.2f $number]
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clock_domains] {
    lappend names [get_name $clock]
  }
  return [lsort $names]
}

# Ports and clocks
set clock_ports {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock [get_name $clock] has [llength $sources] sources"
  }
  set clock_port([get_name $clock]) [get_full_name $sources]
  lappend clock_ports [get_full_name $sources]
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
set inputs [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]

# Registers by clock, the SRAM as a register of none, and the tiles
set register_clocks {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock [get_name $clock] -cells] {
    dict lappend register_clocks [get_full_name $cell] [get_name $clock]
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  dict set register_clocks [get_full_name $cell] {}
}
foreach tile $tiles {
  set is_tile($tile) 1
}

proc tile_of {pin} {
  set name [get_full_name $pin]
  set head [string first / $name]
  if {$head > 0} {
    set tile [string range $name 0 [expr {$head - 1}]]
    if {[info exists ::is_tile($tile)]} {
      return $tile
    }
  }
  return ""
}

# The logic between a port and its registers, followed through the netlist
# as wired, case analysis aside: whether it runs into a tile, and the clocks
# of the registers it reaches
proc port_reach {port} {
  set pin [sta::get_port_pin [get_ports $port]]
  set forward [expr {[get_property [get_ports $port] direction] eq "input"}]
  set front [list $pin]
  set seen {}
  set in_tile 0
  set clocks {}
  while {[llength $front]} {
    set next {}
    foreach from $front {
      set iterator [$from connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {![$other is_leaf] || ($forward ? ![$other is_load] : ![$other is_driver])} {
          continue
        }
        if {[tile_of $other] ne ""} {
          set in_tile 1
        }
        set cell [get_full_name [$other instance]]
        if {[dict exists $::register_clocks $cell]} {
          if {![get_property $other is_register_clock]} {
            lappend clocks {*}[dict get $::register_clocks $cell]
          }
          continue
        }
        if {[dict exists $seen $cell]} {
          continue
        }
        dict set seen $cell 1
        set direction [expr {$forward ? "output" : "input"}]
        lappend next {*}[get_pins -of_objects [$other instance] -filter "direction == $direction"]
      }
      $iterator finish
    }
    set front $next
  }
  return [list $in_tile [lsort -unique $clocks]]
}

proc has_loads {pin} {
  set iterator [$pin connected_pin_iterator]
  set loads 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] && [$other is_load]} {
      incr loads
    }
  }
  $iterator finish
  return $loads
}

# An input with no load or held by case analysis has no path, whatever its
# slack says.
proc held {port} {
  set pin [sta::get_port_pin [get_ports $port]]
  return [expr {![has_loads $pin] || [sta::pin_sim_logic_value $pin] in {0 1}}]
}

# Ports that reach the registers of a second clock
set crossing {}
foreach port [concat $inputs $outputs] {
  lassign [port_reach $port] in_tile reached
  set through_tile($port) $in_tile
  set own [clock_names [sta::get_port_pin [get_ports $port]]]
  set others {}
  foreach clock $reached {
    if {$clock ni $own} {
      lappend others $clock
    }
  }
  if {[llength $own] && [llength $others] && !($port in $inputs && [held $port])} {
    if {$port in $outputs} {
      error "output $port of [join $own {, }] is reached from [join $others {, }]"
    }
    dict set crossing $port $others
    puts "views: $port of [join $own {, }] reaches the registers of [join $others {, }]"
  }
}
puts "views: [dict size $crossing] ports reach a second clock, found in [elapsed]"

# Checks at the inputs, on derated delays as the views hold them
# For an input of one clock, the arrival and the slack at the port give its
# required time, so a setup value is the capturing edge less that time and
# a hold value the time itself, both from the launching edge. An input that
# also reaches another clock's registers is launched from that clock as
# well, and its values come from the worst path to each clock's registers.
set table [open $out.ports.tsv.partial w]
puts $table [join {port direction clock tile load_ff slew_rise slew_fall setup_rise setup_fall hold_rise \
                  hold_fall late_rise late_fall early_rise early_fall} \t]

proc port_row {port clock values} {
  set pin [sta::get_port_pin [get_ports $port]]
  set row [list $port [get_property [get_ports $port] direction] $clock $::through_tile($port) \
             [value [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]] \
             [value [get_property $pin slew_max_rise]] [value [get_property $pin slew_max_fall]]]
  foreach number $values {
    lappend row [value $number]
  }
  puts $::table [join $row \t]
}

proc worst_check {port clock edge check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst none
  foreach end [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
                 -group_path_count 1 -endpoint_path_count 1] {
    if {[get_name [get_property $end startpoint_clock]] ne $clock
        || [$end is_unconstrained] || [$end is_path_delay] || [$end is_output_delay]} {
      continue
    }
    set launch [get_property [lindex [get_property $end points] 0] arrival]
    set data [expr {[$end data_arrival_time] * 1e12 - $launch}]
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    if {$check eq "setup"} {
      set check_value [expr {$data - $capture + $margin}]
    } else {
      set check_value [expr {$capture + $margin - $data}]
    }
    if {$worst eq "none" || $check_value > $worst} {
      set worst $check_value
    }
  }
  return $worst
}

foreach port $inputs {
  set pin [sta::get_port_pin [get_ports $port]]
  set clocks [clock_names $pin]
  if {[llength $clocks] > 1} {
    error "input $port is timed against [join $clocks {, }]"
  }
  if {![llength $clocks] || [held $port]} {
    port_row $port [expr {[llength $clocks] ? $clocks : "none"}] {none none none none none none none none}
    continue
  }
  if {[dict exists $crossing $port]} {
    continue
  }
  set period [get_property [get_clocks $clocks] period]
  set values {}
  foreach edge {rise fall} {
    set slack [get_property $pin slack_max_$edge]
    lappend values [expr {[value $slack] eq "none" ? "none" : $period - [get_property $pin arrival_max_$edge] - $slack}]
  }
  foreach edge {rise fall} {
    set slack [get_property $pin slack_min_$edge]
    lappend values [expr {[value $slack] eq "none" ? "none" : [get_property $pin arrival_min_$edge] - $slack}]
  }
  port_row $port $clocks [concat $values {none none none none}]
}
dict for {port others} $crossing {
  foreach other $others {
    set_input_delay 0 -clock $other -add_delay [get_ports $port]
  }
}
dict for {port others} $crossing {
  foreach clock [clock_names [sta::get_port_pin [get_ports $port]]] {
    set values {}
    foreach check {setup hold} {
      foreach edge {rise fall} {
        lappend values [worst_check $port $clock $edge $check]
      }
    }
    port_row $port $clock [concat $values {none none none none}]
  }
}
puts "views: checks at [llength $inputs] inputs in [elapsed]"

# Clock-to-output and clock tree delays, nominal
# The level above derates a view's delays itself, as it does any cell's, so
# the views' delays carry no derating of their own.
unset_timing_derate
foreach port $outputs {
  set pin [sta::get_port_pin [get_ports $port]]
  set clocks [clock_names $pin]
  if {[llength $clocks] > 1} {
    error "output $port is reached from [join $clocks {, }]"
  }
  set values {none none none none}
  foreach key {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    lappend values [expr {[llength $clocks] ? [get_property $pin $key] : "none"}]
  }
  port_row $port [expr {[llength $clocks] ? $clocks : "none"}] $values
}
close $table
puts "views: clock-to-output at [llength $outputs] outputs in [elapsed]"

# Session summary, with the earliest and latest arrival of each clock at its
# registers, from the clock's own edge
set report [open $out.rpt.partial w]
puts $report "design $design"
puts $report "corner [string tolower $corner]"
puts $report "netlists [llength $netlists]"
puts $report "tiles [llength $tiles]"
puts $report "spef_reads $spef_reads"
puts $report "unannotated_drivers $unannotated"
puts $report "unannotated_loaded_drivers $loaded"
puts $report "partially_annotated_drivers $partial"
puts $report "inputs [llength $inputs]"
puts $report "outputs [llength $outputs]"
puts $report "crossing_ports [dict size $crossing]"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [sta::get_port_pin [get_ports $clock_port($name)]]
  puts $report "period.$name [value [get_property $clock period]]"
  puts $report "clock_port.$name $clock_port($name)"
  puts $report "clock_slew_rise.$name [value [get_property $source slew_max_rise]]"
  puts $report "clock_slew_fall.$name [value [get_property $source slew_max_fall]]"
  set registers [all_registers -clock $name -clock_pins]
  puts $report "clock_registers.$name [llength $registers]"
  foreach edge {rise fall} edge_time [$clock waveform] {
    set early {}
    set late {}
    foreach pin $registers {
      lappend early [get_property $pin arrival_min_$edge]
      lappend late [get_property $pin arrival_max_$edge]
    }
    set edge_time [expr {$edge_time * 1e12}]
    puts $report "clock_early_$edge.$name [value [expr {[tcl::mathfunc::min {*}$early] - $edge_time}]]"
    puts $report "clock_late_$edge.$name [value [expr {[tcl::mathfunc::max {*}$late] - $edge_time}]]"
  }
}
puts $report "complete 1"
close $report
file rename -force $out.ports.tsv.partial $out.ports.tsv
file rename -force $out.rpt.partial $out.rpt
puts "views: done in [elapsed]"
