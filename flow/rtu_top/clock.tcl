# Top clock trees: clk from the middle of the west edge to the tiles, the
# west-strip and east-strip registers and the SRAM, and cfg_clk at the north
# end. The tiles' clock pins are sinks whose insertion delay comes from the
# tile's timing view, so the builder drives them early by that much.

set_wire_rc -clock -layer M5

# The builder would put the SRAM on the tiles' tree and clock it well ahead
# of the registers around it, so its clock pin is taken off the net here and
# joined to the register tree afterwards.
set block [ord::get_db_block]
set ram [$block findInst u_matrix_ram.u_ram]
set ram_clock [$ram findITerm clk]
set clock_net [$ram_clock getNet]
$ram_clock disconnect

# The strips' fences have served placement. With them in place the builder
# finds no way from the lanes' clock gates to their registers, so
# they are removed, and cells move only locally from here on.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

build_clock_tree BUFx12_ASAP7_75t_L {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} 20 55

# The SRAM takes its clock from the net that feeds the buffer of the
# nearest tile's clock pin, through a strong buffer of its own, so it is
# clocked about when the tiles' pins are, ahead of their registers by the
# tile's insertion delay. That time goes to the matrix broadcast, at the
# cost of the SRAM's write data and address, which had more to spare (R14).
# The clock pin is 25 fF, too much to hang on a tile's tap net directly.
set pin_box [$ram_clock getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set tap_net {}
set nearest inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtu_tile"} {
    continue
  }
  set box [[$inst findITerm clk] getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set tap_net [[$inst findITerm clk] getNet]
  }
}
if {$tap_net eq {}} {
  error "no tile clock pin to take the SRAM's clock from"
}
set tap_buffer [[$tap_net getFirstOutput] getInst]
set feed_net [[$tap_buffer findITerm A] getNet]
$ram_clock connect $feed_net
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins u_matrix_ram.u_ram/clk] \
  -location [list [expr {[ord::dbu_to_microns $pin_x] - 2.0}] [ord::dbu_to_microns $pin_y]] \
  -buffer_name ram_clock -net_name ram_clock
puts "clock: SRAM clock from [$feed_net getName], ahead of [$tap_buffer getName] at a tile [format %.1f [ord::dbu_to_microns $nearest]] um from its pin"

# Tile clock pins
# The builder drives the tiles' pins early by their insertion delay and
# balances them. At R13 they were some 40 ps apart after the tree, at the
# placement's estimate, and the tiles' registers 85 ps apart in flat timing
# of the routed top, against 20 ps between taps. Setup repair may change a clock tree to help
# a near miss, so the nets into the pins and their drivers are kept as
# built from here on, and the spread is reported.
proc clock_pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtu_tile"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set_dont_touch [get_nets [$net getName]]
  set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
  lappend arrivals [clock_pin_arrival [get_pins [$inst getName]/clk] ss]
}
puts [format "clock: tile pins at %.1f to %.1f ps at the slow corner" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
