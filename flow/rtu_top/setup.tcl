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
set strip_density 0.5
set north_cells {u_sequencer.ram_wdata*}

# routing and supply
set signal_layers M2-M7
set clock_layers M4-M7
set bump_pitch 50.0
set bump_size 20.0

# scan
set scan_exclude {*.first_stage*}
set scan_column 5.0

# placement
set buffer_ports 1
set place_options {-keep_resize_below_overflow 0}
set place_density 0.60
set hold_margin 10
set slvt_limit 0.35

# routing: the platform's capacity cut on every signal layer
set route_adjustment 0.25
# Fillers of both threshold flavours, since a gap between SLVT cells needs
# an SLVT filler to keep the implant continuous.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# GDS: the tile's own layout goes in whole; the platform's SRAM has an
# abstract and no layout
set blocks {rtu_tile}
set block_gds [list $tile_views/rtu_tile.gds]
set gds_allow_empty {^fakeram_256x128$}
