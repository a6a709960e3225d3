# Scan: flops become scan flops after the floorplan, and the chains are
# stitched by location after a first global placement.
# SDFH has the same D, CLK and QN as DFFHQN, so a swap keeps the function.
# Its only output is QN, so each link of a chain inverts.

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Names keep the backslashes of escaped Verilog identifiers, and patterns
# are matched against the name without them, as in lane\[0\].u_ingress.*
proc matches_any {name patterns} {
  set plain [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}

# Area of the given cells once every flop outside the exclusions is a scan flop
proc scanned_cell_area {insts exclude} {
  set db [ord::get_db]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![matches_any [$inst getName] $exclude]} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] \
                            * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# A new instance of another master under the same name, nets and region,
# since swapMaster refuses masters with other pins
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set region [$inst getRegion]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  if {$region ne "NULL"} {
    $region addInst $new
  }
  return $new
}

# Swap flops for scan flops and tie their scan enable to the scan_en port
proc swap_scan_flops {exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    if {[matches_any [$inst getName] $exclude]} {
      lappend plain [$inst getName]
      continue
    }
    set inst [replace_master $inst [$db findMaster $twin]]
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $plain] left plain"
  foreach name $plain {
    puts "scan: plain $name"
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along columns of the given width, up one column and down the
# next from the west, or along rows of that height from the south. Columns
# are counted from the origin, in microns.
proc serpentine {flops width {along columns} {origin 0.0}} {
  set width_dbu [ord::microns_to_dbu $width]
  set origin_dbu [ord::microns_to_dbu $origin]
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    if {$along eq "rows"} {
      lassign [list $y $x] x y
    }
    set column [expr {($x - $origin_dbu) / $width_dbu}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# The net on an output pin, made if the pin drives nothing yet
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9_]} $name _]]
    $iterm connect $net
  }
  return $net
}

# Stitch one chain from a scan_in port bit to a scan_out port bit through
# links, each {instance input_pin output_pin}
proc stitch_chain {scan_in scan_out links} {
  set block [ord::get_db_block]
  set previous [port_buffered_net [$block findBTerm $scan_in]]
  foreach link $links {
    lassign $link inst input output
    set iterm [$inst findITerm $input]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $previous
    set previous [output_net [$inst findITerm $output]]
  }

  # The port was tied low, or joined to a block's scan output, in the
  # netlist; a tie cell goes if nothing else uses it. A buffer of its own
  # then drives the port from beside the pin, and the route to it is
  # repeated like any long net.
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    if {$tied ne $previous} {
      remove_unloaded_ties $tied
    }
  }
  set name [regsub -all {[^A-Za-z0-9]} $scan_out _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}buffer]
  set end [$port getBBox]
  $buffer setLocation [$end xCenter] [expr {[$end yCenter] - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED

  # The buffer joins the region at its pin, if there is one. Without it,
  # global placement moved the core chain's buffer from the middle band
  # 170 um south, into a lane's strip.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= [$end xCenter] && [$end xCenter] <= [$box xMax]
          && [$box yMin] <= [$end yCenter] && [$end yCenter] <= [$box yMax]} {
        $region addInst $buffer
        break
      }
    }
    if {[$buffer getRegion] ne "NULL"} {
      break
    }
  }
  [$buffer findITerm A] connect $previous
  set net [odb::dbNet_create $block ${name}net]
  [$buffer findITerm Y] connect $net
  $port connect $net
}

# The net behind a port's input buffer, or the port's own net if it has none
proc port_buffered_net {port} {
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        return $output
      }
    }
  }
  return $net
}

proc remove_unloaded_ties {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

proc flop_links {flops} {
  return [lmap inst $flops {list $inst SI QN}]
}

# Record of the chains: chain, position and instance, one line each
proc write_chains {file chains} {
  set out [open $file w]
  puts $out "chain\tposition\tinstance"
  dict for {chain links} $chains {
    set position 0
    foreach link $links {
      puts $out "$chain\t$position\t[[lindex $link 0] getName]"
      incr position
    }
  }
  close $out
}

# Tile: two chains of equal length, chain 0 in the south half and chain 1 in
# the north half, each run in columns from the west edge
proc plan_scan_chains_rtu_tile {column_width} {
  set flops [scan_flops]
  set keyed [lmap inst $flops {list [lindex [inst_centre $inst] 1] [$inst getName] $inst}]
  set by_height [lmap item [lsort -index 0 -integer [lsort -index 1 $keyed]] {lindex $item 2}]
  set half [expr {[llength $by_height] / 2}]
  dict set chains 0 [flop_links [serpentine [lrange $by_height 0 [expr {$half - 1}]] $column_width]]
  dict set chains 1 [flop_links [serpentine [lrange $by_height $half end] $column_width]]
  return $chains
}

# The clock port that reaches a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set iterm [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
  }
  return ""
}

# A serpentine taken backwards from its far end, so that it finishes at the
# south-west corner of its group of flops
proc serpentine_to_corner {flops width along} {
  set low {}
  foreach inst $flops {
    set centre [lindex [inst_centre $inst] [expr {$along eq "rows"}]]
    if {$low eq "" || $centre < $low} {
      set low $centre
    }
  }
  return [lreverse [serpentine $flops $width $along [ord::dbu_to_microns $low]]]
}

# The flops in their order, with the one nearest the scan output pin moved
# to the end, so that the chain finishes beside its pin
proc end_beside_pin {flops port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set nearest ""
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set reach [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$nearest eq "" || $reach < $best} {
      set nearest $inst
      set best $reach
    }
  }
  set rest [lsearch -all -inline -not -exact $flops $nearest]
  puts "scan: $port ends on [$nearest getName], [ord::dbu_to_microns $best] um from its pin"
  return [concat $rest [list $nearest]]
}

# Top: chain 2i runs through tile i's chain 0, then lane i's ingress ranks,
# and chain 2i+1 through tile i's chain 1, then lane i's egress flops. The
# tiles come first so that their scan_in pins stay on the ports, as in the
# RTL. The last two hold the rest of the core domain and the configuration
# domain, which lie in the bands, so they run along rows. The strip chains
# finish at their south-west corner, beside their scan_out pins. The core
# chain takes the fill data register in the north band first, comes back
# down through the middle band, and ends on the flop nearest its scan_out
# pin, which lies beside the SRAM's write data pins.
proc plan_scan_chains_rtu_top {column_width} {
  set lanes [llength [insts_of_master rtu_tile]]
  set central {}
  set config {}
  foreach inst [scan_flops] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^lane\[(\d+)\]\.u_(ingress|egress)\.} $name -> lane unit]} {
      lappend strip($unit,$lane) $inst
    } elseif {[clock_port $inst] eq "cfg_clk"} {
      lappend config $inst
    } elseif {[clock_port $inst] eq "clk"} {
      lappend central $inst
    } else {
      error "scan flop [$inst getName] has no clock from a port"
    }
  }
  foreach tile [insts_of_master rtu_tile] {
    set lane [lane_of [$tile getName]]
    dict set chains [expr {2 * $lane}] [concat [list [list $tile scan_in\[0\] scan_out\[0\]]] \
      [flop_links [serpentine_to_corner $strip(ingress,$lane) $column_width columns]]]
    dict set chains [expr {2 * $lane + 1}] [concat [list [list $tile scan_in\[1\] scan_out\[1\]]] \
      [flop_links [serpentine_to_corner $strip(egress,$lane) $column_width columns]]]
  }
  set core_order [end_beside_pin [serpentine_to_corner $central $column_width rows] "scan_out\[[expr {2 * $lanes}]\]"]
  dict set chains [expr {2 * $lanes}] [flop_links $core_order]
  dict set chains [expr {2 * $lanes + 1}] [flop_links [serpentine $config $column_width rows]]
  return $chains
}

proc insts_of_master {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

proc stitch_scan_chains {chains} {
  dict for {chain links} $chains {
    stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $links
    puts "scan: chain $chain has [llength $links] links"
  }
}

# Chains in the order of the clock tree's leaves
# Once the tree is built, each chain visits the flops of one leaf net after
# another, so that most links join two flops on the same leaf and share
# their whole clock path. A link across leaves needs hold cells for the skew
# and the derate on the unshared part. The chains keep their flops, their
# first link and their last flop, which lies beside the scan output pin.
# A link on a held net (a repeated one) stays too, and the flops between
# held links are ordered among themselves. Leaves follow each other by
# their place in the chain's old order.
proc order_chains_by_leaf {file} {
  set block [ord::get_db_block]
  set chains [read_chains $file]
  set reordered {}
  set crossings_before 0
  set crossings_after 0
  dict for {chain names} $chains {
    set insts [lmap name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan: chain $chain member $name not in the design"
      }
      set inst
    }]
    set order {}
    set start 0
    for {set index 1} {$index <= [llength $insts]} {incr index} {
      if {$index == [llength $insts] || [held_link [lindex $insts $index]]} {
        lappend order {*}[order_by_leaf [lrange $insts $start [expr {$index - 1}]]]
        set start $index
      }
    }

    incr crossings_before [leaf_crossings $insts]
    incr crossings_after [leaf_crossings $order]
    restitch_chain $chain $insts $order
    dict set reordered $chain $order
  }
  remove_unloaded_buffers
  puts "scan: links across clock leaves $crossings_before before, $crossings_after after"
  return $reordered
}

proc held_link {inst} {
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  return [[$input getNet] isDoNotTouch]
}

# A run of flops with its ends kept, the rest grouped by leaf
proc order_by_leaf {insts} {
  if {[llength $insts] <= 2} {
    return $insts
  }
  set first [lindex $insts 0]
  set last [lindex $insts end]
  set middle [lrange $insts 1 end-1]

  set groups {}
  set index 0
  foreach inst $middle {
    dict lappend groups [clock_leaf $inst] [list $index $inst]
    incr index
  }
  set ranked {}
  dict for {leaf members} $groups {
    set total 0
    foreach member $members {
      incr total [lindex $member 0]
    }
    set rank [expr {double($total) / [llength $members]}]
    if {$leaf eq [clock_leaf $first]} {
      set rank -1
    }
    if {$leaf eq [clock_leaf $last]} {
      set rank inf
    }
    lappend ranked [list $rank $leaf]
  }
  set order [list $first]
  foreach item [lsort -real -index 0 $ranked] {
    foreach member [dict get $groups [lindex $item 1]] {
      lappend order [lindex $member 1]
    }
  }
  lappend order $last
  return $order
}

# Chain map as written by write_chains: chain to instance names in order
proc read_chains {file} {
  set in [open $file]
  gets $in header
  set chains {}
  while {[gets $in line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend chains $chain $name
  }
  close $in
  return $chains
}

# The net on a flop's clock pin, or the instance itself for a block
proc clock_leaf {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return [$inst getName]
  }
  return [[$clock getNet] getName]
}

proc leaf_crossings {insts} {
  set count 0
  foreach previous [lrange $insts 0 end-1] next [lrange $insts 1 end] {
    if {[clock_leaf $previous] ne [clock_leaf $next]} {
      incr count
    }
  }
  return $count
}

# Each member's scan input joined to the scan output of the member before it
# in the new order. A tile's scan output is that of the tile chain whose
# number has the top chain's parity.
proc restitch_chain {chain old new} {
  set before {}
  foreach previous [lrange $old 0 end-1] next [lrange $old 1 end] {
    dict set before $next $previous
  }
  foreach previous [lrange $new 0 end-1] next [lrange $new 1 end] {
    if {[dict get $before $next] eq $previous} {
      continue
    }
    if {[[$previous getMaster] getName] eq "rtu_tile"} {
      set output [$previous findITerm "scan_out\[[expr {$chain % 2}]\]"]
    } else {
      set output [$previous findITerm QN]
    }
    set input [$next findITerm SI]
    set net [output_net $output]
    $input disconnect
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $input connect $net
    $net setDoNotTouch $held
  }
}

# Buffers whose output no longer reaches a pin, as left on the old links
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  puts "scan: $removed buffers left without loads removed"
}
