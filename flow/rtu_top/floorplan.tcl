# Top floorplan
# A column of lane tiles, half above and half below a middle band that holds
# the matrix cache. Each lane is a straight pipe, with its ray pins and
# ingress ranks in a west strip beside its tile and its egress flops and
# result pins in an east strip. The fill registers sit in a short band at
# the north end, beside the fill pins, and drive the SRAM's write data,
# address and the valid flags down the column. The register port on its
# slow clock stays in the middle band.

set db [ord::get_db]
set block [ord::get_db_block]
set site [find_site asap7sc7p5t]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set tile_master [$db findMaster rtu_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set sram_master [$db findMaster fakeram_256x128]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# strips and bands
# The west strip holds one lane's two ingress ranks beside each tile, with
# a port buffer and a hold buffer for each ray pin. The east strip is as
# narrow as an egress flop, a strong output buffer and a tap allow.
set lane_ports [llength [get_ports -quiet ray_*]]
set port_buffer_area [master_area BUFx2_ASAP7_75t_L]
set west_area [expr {[scanned_cell_area [insts_matching [list {lane\[0\].u_ingress.*}]] $scan_exclude] \
                     + 2 * $port_buffer_area * $lane_ports / $lanes}]
# Cells right at a tile's edge find no way into their pins past the tile's
# obstructions, so each strip has rows ten sites short of the tile.
set edge_halo [expr {10 * $site_width}]
set west_width [expr {[snap_up [expr {$west_area / $strip_density / $tile_height}] $site_width] + $edge_halo}]
set east_area [expr {[scanned_cell_area [insts_matching [list {lane\[0\].u_egress.*}]] $scan_exclude] \
                     + 32 * $port_buffer_area}]
set east_least [expr {[master_width SDFHx1_ASAP7_75t_L] + [master_width BUFx4_ASAP7_75t_L] \
                      + [master_width $tap_cell] + 4 * $site_width}]
set east_width [expr {[snap_up [expr {max($east_least, $east_area / $strip_density / $tile_height)}] $site_width] \
                     + $edge_halo}]
set width [expr {$west_width + $tile_width + $east_width}]

# The north band holds its registers, about twice their area in logic, and
# a port buffer and a hold buffer for each pin on the north edge.
set north_pins [concat [port_bits reg_*] cfg_clk cfg_rst_n scan_en test_mode]
set north_area [expr {3 * [scanned_cell_area [insts_matching $north_cells] $scan_exclude] \
                      + 2 * $port_buffer_area * [llength $north_pins]}]
# Bands come in eight rows, a whole number of M4 tracks as well, so that
# the tiles' and the SRAM's pins on M4 lie on the top's tracks.
set track_rows [expr {8 * $row_height}]
set north_height [snap_up [expr {$north_area / $strip_density / $width}] $track_rows]
set band_height [snap_up [expr {$sram_height + 2 * $macro_halo}] $track_rows]
set height [expr {$north_height + $lanes * $tile_height + $band_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source [kit_path openRoad/make_tracks.tcl]

# tiles, lane 0 at the north end, all at R0 and abutting
set band_top [expr {$height - $north_height - $lanes / 2 * $tile_height}]
set band_bottom [expr {$band_top - $band_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtu_tile"} {
    continue
  }
  set lane [lane_of [$inst getName]]
  if {$lane < $lanes / 2} {
    set y [expr {$band_top + ($lanes / 2 - 1 - $lane) * $tile_height}]
  } else {
    set y [expr {($lanes - 1 - $lane) * $tile_height}]
  }
  set tile_y($lane) $y
  place_fixed $inst $west_width $y
}

# SRAM in the middle band, pins facing the broadcast trunk in the west
# strip, behind a channel for the hold buffers of its inputs. The tiles abut
# their strips, so rows are cut along their edges and only the SRAM gets a
# keep-out all round. The row against a tile's north or south edge goes too,
# because its outer rail lies on the tile's own edge rail: the grid can
# drop no via there, the cells on it would hang on a rail fed only from the
# strips, and its M1-M2 via array stands out of step with the tile's (V1
# spacing).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set sram_x [expr {$west_width + $hold_channel}]
    set sram_y [expr {$band_bottom + [snap_up $macro_halo 0.048]}]
    place_fixed $inst $sram_x $sram_y
    set sram_master [$inst getMaster]
  }
}
cut_rows -halo_width_x $edge_halo -halo_width_y $row_height
create_blockage -region [list [expr {$sram_x - $macro_halo}] [expr {$sram_y - $macro_halo}] \
  [expr {$sram_x + $sram_width + $macro_halo}] [expr {$sram_y + $sram_height + $macro_halo}]]

# regions: each lane's ingress and egress beside its tile, and the fill data
# register in the north band
for {set lane 0} {$lane < $lanes} {incr lane} {
  set low $tile_y($lane)
  set high [expr {$low + $tile_height}]
  add_region ingress_$lane [list 0 $low $west_width $high] "lane\\\[$lane\\\].u_ingress.*"
  add_region egress_$lane [list [expr {$width - $east_width}] $low $width $high] "lane\\\[$lane\\\].u_egress.*"
}
add_region north [list 0 [expr {$height - $north_height}] $width $height] {*}$north_cells

# well taps in every row, since the stock insertion misses rows this narrow
place_row_taps $tap_cell $tap_distance

# pins: each lane's ray pins beside its tile, in the order of the tile's pins
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ray {}
  lappend ray {*}[bus_slice ray_origin_exp [expr {6 * $lane}] 6] {*}[bus_slice ray_node_exp [expr {6 * $lane}] 6]
  foreach axis {0 1 2} {
    lappend ray {*}[bus_slice ray_origin [expr {36 * $lane + 12 * $axis}] 12]
    lappend ray {*}[bus_slice ray_direction [expr {24 * $lane + 8 * $axis}] 8]
    foreach bus {ray_anchor ray_box_lo ray_box_hi} {
      lappend ray {*}[bus_slice $bus [expr {36 * $lane + 12 * $axis}] 12]
    }
  }
  lappend ray "ray_lane_valid\[$lane\]" {*}[bus_slice ray_tag [expr {18 * $lane}] 18]
  set low [expr {$tile_y($lane) + 0.5}]
  set high [expr {$tile_y($lane) + $tile_height - 0.5}]

  # The fill pins share the west edge beside lane 0 at the north end.
  if {$lane == 0} {
    set fill [concat fill_valid [port_bits fill_index*] [port_bits fill_data*]]
    set split [expr {$low + ($height - $low) * [llength $ray] / ([llength $ray] + [llength $fill])}]
    place_edge_pins $fill west $pin_layer [list $split [expr {$height - 0.5}]]
    set high $split
  }
  place_edge_pins $ray west $pin_layer [list $low $high]

  set result [concat "res_valid\[$lane\]" "res_hit\[$lane\]" \
    [bus_slice res_distance [expr {12 * $lane}] 12] [bus_slice res_tag [expr {18 * $lane}] 18]]
  place_edge_pins $result east $pin_layer [list $tile_y($lane) [expr {$tile_y($lane) + $tile_height}]]
}

# group valid, instance, clock and reset at the middle band
set middle [concat ray_valid [port_bits ray_instance*] clk rst_n]
place_edge_pins $middle west $pin_layer [list [expr {$band_bottom + 1.0}] [expr {$band_top - 1.0}]]

# Scan pins beside their chains. A lane's two scan inputs lie on the tracks
# of its tile's own scan inputs, in the gaps between the ray pins, and its
# scan outputs at the lane's south end, where the chains finish in the
# strips. The core and configuration chains' pins are at the middle band's
# west edge, beside the register port. Each
# pin takes the free track nearest its aim, because beside lane 0 the ray
# pins are packed closer and may hold the aimed track.
proc place_pins_near {edge layer aims} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set side [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  set used {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box xMin] <= $side && $side <= [$box xMax]} {
        dict set used [$box yCenter] 1
      }
    }
  }
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  foreach {pin aim} $aims {
    set aim [ord::microns_to_dbu $aim]
    set best ""
    foreach y $tracks {
      if {![dict exists $used $y] && ($best eq "" || abs($y - $aim) < abs($best - $aim))} {
        set best $y
      }
    }
    place_pin -pin_name $pin -layer $layer -location [list [ord::dbu_to_microns $side] [ord::dbu_to_microns $best]] \
      -pin_size {0.144 0.024} -force_to_die_boundary
    dict set used $best 1
  }
}

proc tile_pin_y {master pin} {
  set box [[$master findMTerm $pin] getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set west_aims {}
set east_aims {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set south_end [expr {$tile_y($lane) + 1.0}]
  lappend west_aims "scan_in\[[expr {2 * $lane}]\]" [expr {$tile_y($lane) + [tile_pin_y $tile_master "scan_in\[0\]"]}]
  lappend west_aims "scan_in\[[expr {2 * $lane + 1}]\]" [expr {$tile_y($lane) + [tile_pin_y $tile_master "scan_in\[1\]"]}]
  lappend west_aims "scan_out\[[expr {2 * $lane}]\]" $south_end
  lappend east_aims "scan_out\[[expr {2 * $lane + 1}]\]" $south_end
}
set core_chain [expr {2 * $lanes}]
set config_chain [expr {$core_chain + 1}]
# The core chain ends beside the SRAM's lowest write data pin, on the copy
# register that drives it from the west strip. The band's south-west corner
# holds no register of that domain: the SRAM's read data pins face the
# strip there, and the chain's last flop lay 121 um from a pin at the
# corner in R24.
set core_end [expr {$sram_y + [tile_pin_y $sram_master "wd_in\[0\]"]}]
lappend west_aims "scan_in\[$core_chain\]" [expr {$band_top - 1.0}] "scan_out\[$core_chain\]" $core_end
lappend west_aims "scan_in\[$config_chain\]" [expr {$band_top - 3.0}] "scan_out\[$config_chain\]" [expr {$band_top - 5.0}]
place_pins_near west $pin_layer $west_aims
place_pins_near east $pin_layer $east_aims

# register port, configuration clock and test controls on the north edge
place_edge_pins $north_pins north $north_pin_layer [list 1.0 [expr {$width - 1.0}]]

# supply grid: rails and M5/M6 straps over the strips and bands, M7 over
# everything and down onto the tiles' M6 pins, M8 and M9 under the bumps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 is shared with the broadcast and other long nets, so its straps stay
# narrow. The M8 straps above are close enough that an M7 strap carries
# current only a few microns. On straps this narrow pdngen spreads the V6
# cuts to four a crossing and warns, which the drop allows.
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.25

# Each rail's bumps stand on a square pitch, the two rails offset by half
# of it in both directions, so every column of bumps belongs to one rail.
# M9 lies in a group of straps under each column, all of the column's rail,
# so that a bump feeds every M9 strap under its pad. Each group names its
# net, because a plain pair of straps starts with ground and would put VSS
# under the VDD bumps.
set half_pitch [expr {$bump_pitch / 2.0}]
set bump_offset [expr {$half_pitch / 2.0}]
set m9_width 2.0
set m9_space 1.0
set m9_pitch [expr {$m9_width + $m9_space}]
set m9_count [expr {int(($half_pitch - $m9_space - $m9_width) / $m9_pitch) + 1}]
set m9_span [expr {($m9_count - 1) * $m9_pitch}]
set rails {VDD VSS}
for {set column 0} {$bump_offset + $column * $half_pitch < $width} {incr column} {
  set first [expr {$bump_offset + $column * $half_pitch - $m9_span / 2.0}]
  add_pdn_stripe -grid top -layer M9 -nets [lindex $rails [expr {$column % 2}]] -width $m9_width \
    -spacing $m9_space -pitch $m9_pitch -offset $first -number_of_straps $m9_count -extend_to_boundary
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The tiles bring their supply out on M6, under the M7 straps.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rtu_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# The SRAM's supply pins run east to west on M4, under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
write_bumps [build_path bumps.tsv] $bump_pitch $bump_offset $bump_size M9
