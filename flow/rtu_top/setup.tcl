# Top settings

set top rtu_top
set lanes 16
set corners {SS FF}
set tile_views $::env(FLOW_TILE_VIEWS)
set macro_lefs [list [kit_path lef/fakeram_256x128.lef] $tile_views/rtu_tile.lef]
set macro_libs {}
foreach corner {SS FF TT} {
  dict set macro_libs $corner [list [kit_path lib/NLDM/fakeram_256x128.lib] \
    $tile_views/rtu_tile_[string tolower $corner].lib]
}

# floorplan
set utilization 0.52
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer M4
set north_pin_layer M5
set macro_halo 2.0
set hold_channel 6.0
set strip_density 0.4
# The fill registers and the fill gate sit by the fill pins, so that the
# input paths and the gate's enable stay short. In the middle band, behind
# the north gate (R15) or a gate of its own (R18) or with an enable (R18b),
# the index register missed the port window or setup on its 450 um input
# path.
set north_cells {u_sequencer.ram_wdata* u_sequencer.fill_index_held* u_sequencer.fill_pending* \
  u_sequencer.u_fill_gate.*}

# clock: the chains ahead of the east tree, the band's leaf and the north
# band's leaf, and how far after the tiles' registers each group aims
# (flow/rtu_top/clock.tcl, flow/taps.tcl)
set clock_chain_groups {east band north}
set clock_chain_offsets {east 10.0}
set clock_chain_cell BUFx4_ASAP7_75t_L
set estimate_by_extraction_rules 1

# routing and supply
set signal_layers M2-M7
set clock_layers M4-M7
set bump_pitch 50.0
set bump_size 20.0

# scan
set scan_exclude {*.first_stage*}
set scan_column 5.0

# placement
# The matrix broadcast and the SRAM's write data each run half the column,
# on M7 over the tiles, which they reach on M6 between the tiles' supply pins.
set upper_nets {{lane*.u_tile} mat_* u_matrix_ram.u_ram wd_in*}
set broadcast_pins {{lane*.u_tile} mat_*}
set broadcast_macro u_matrix_ram.u_ram
# The logic between the fill registers and the middle band's valid flags
# and SRAM port stays in the band, so that only the registers' outputs cross
# the column, each on one repeater chain, in a whole cycle.
set band_pins {u_sequencer.entry_valid* D u_sequencer.event_* D u_matrix_ram.u_ram addr_in* \
  u_matrix_ram.u_ram ce_in u_matrix_ram.u_ram we_in}
set band_depth 8
set upper_layers M6-M7
# Every net that spans more than a tile and a half north to south gets a
# chain of strong repeaters, two tiles apart, in the strip beside its far
# loads. The broadcast and the nets from input ports (scan, fill control)
# keep to M6 and M7 between them, the others to M4 to M7, since the west
# strip had too few M7 tracks for all of them. The SRAM's write data runs down the east strip
# on M6 and M7 and crosses the middle band to the SRAM's pins, which leaves
# the west strip's north half to the broadcast. Trees of many loads
# (scan_en, resets) are left to repair.
set repeater_cell BUFx12_ASAP7_75t_L
set repeater_spacing 112.0
set repeater_span 84.0
set repeater_layers M4-M7
set repeater_east {u_sequencer.ram_wdata*}
set repeater_max_loads 40
# A non-default rule (the second M7 width of 0.16 um at 0.072 um spacing)
# takes three or four tracks a net. On every repeated net, global routing
# then put whole stages on M5; on the broadcast alone, detailed routing did
# not close. The rule is therefore left empty.
set repeater_rule {}
set buffer_ports 1
set place_options {-keep_resize_below_overflow 0}
set place_density 0.60
set hold_margin 10
set route_setup_margin 0
# The port delays count from the register nearest the mean clock arrival.
# The final stage picks it again on the extracted wires, as sign-off does,
# since the clock's mean moved by 50 to 66 ps from the placement's estimate
# to the global route's.
set reference_follows_routes 1
set slvt_limit 0.35

# routing: capacity held back for detailed routing, by layer. The long
# nets over the tiles and in the strips run on M4 to M7, which carry few pins.
set route_adjustment {M2-M3 0.25 M4-M7 0.1}
# Fillers of each threshold flavour, since a gap between SLVT or RVT cells
# needs a filler of the same flavour to keep the implant continuous.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# post-route ECO, on wires extracted as at sign-off, in ps and percent of
# each limit; the final stage takes its database in place of the route's
set routed_stage eco
set eco_setup_margin 10
set eco_hold_margin 10
set eco_slew_margin 10
set eco_cap_margin 10
# registers and gates on the taps' trees that come later than their tile's
# registers by more than this (ps) at SS are moved up the tree in the ECO
set tap_seat_tolerance 10

# Delay buffers that the ECO may put ahead of a tile's clock pin, one or two,
# to balance the tiles' registers (flow/taps.tcl): both threshold flavours,
# for steps of a few picoseconds
set tap_delay_cells {}
foreach vt {L SL} {
  foreach size {x2 x3 x4 x6f x12} {
    lappend tap_delay_cells BUF${size}_ASAP7_75t_$vt
  }
}

# GDS: the tile's own layout goes in whole; the platform's SRAM has an
# abstract and no layout
set blocks {rtu_tile}
set block_gds [list $tile_views/rtu_tile.gds]
set gds_allow_empty {^fakeram_256x128$}
