# Lane tile floorplan
# The pair and the matrix enter on the west edge and the stages run west to
# east, so the results leave on the east edge. The tile is stacked north to
# south with abutting neighbours, so no pin sits on those edges.

# die from the cells at the planned utilization
set site [find_site asap7sc7p5t]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set area [expr {[scanned_cell_area [[ord::get_db_block] getInsts] $scan_exclude] / $utilization}]

# An even number of rows puts VSS on both the north and south rails, so
# abutting tiles share a rail of the same net. Rows come in eights, so that
# the height is also a whole number of M4 tracks (48 nm) and the pins stay
# on the top's tracks wherever the tile stands.
set rows [expr {8 * round(sqrt($area * $aspect) / $row_height / 8.0)}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil($area / $height / $site_width))}]
set width [expr {$sites * $site_width}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source [kit_path openRoad/make_tracks.tcl]

# west edge: each axis brings the origin and direction component and the
# matrix column that multiplies it, then the planes that use the rotated sum
set west {}
lappend west {*}[port_bits lane_origin_exp*] {*}[port_bits lane_node_exp*]
foreach axis {0 1 2} {
  lappend west {*}[bus_slice lane_origin [expr {12 * $axis}] 12]
  lappend west {*}[bus_slice lane_direction [expr {8 * $axis}] 8]
  foreach row {0 1 2} {
    lappend west {*}[bus_slice mat_rotation [expr {8 * (3 * $row + $axis)}] 8]
  }
  foreach bus {lane_anchor lane_box_lo lane_box_hi} {
    lappend west {*}[bus_slice $bus [expr {12 * $axis}] 12]
  }
}
lappend west {*}[port_bits mat_exponent*] {*}[port_bits mat_error*] mat_unfilled lane_valid
lappend west {*}[port_bits lane_tag*]

# clock, reset and test pins in the middle of the west edge
set middle [expr {[llength $west] / 2}]
set west [linsert $west $middle clk rst_n scan_en {*}[port_bits scan_in*] "scan_out\[0\]"]
place_edge_pins $west west $pin_layer [list 1.0 [expr {$height - 1.0}]]

# east edge: results, centred, and the end of scan chain 1, which goes on
# through the egress flops in the top's east strip
set east [concat out_valid out_hit [port_bits out_distance*] [port_bits out_tag*] "scan_out\[1\]"]
set centre [expr {$height / 2.0}]
place_edge_pins $east east $pin_layer [list [expr {$centre - 8.0}] [expr {$centre + 8.0}]]

# well taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# supply grid: rails on M1 and M2, straps on M5, and the tile's pins on M6
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
