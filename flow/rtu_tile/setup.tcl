# Lane tile settings

set top rtu_tile
set corners {SS FF}
set macro_lefs {}
set macro_libs {}

# floorplan
set utilization 0.60
set aspect 0.5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer M4

# routing and supply
# M6 carries the supply pins alone, so that the top can cross the tile on
# M6 between them and reach M7 over the tile.
set signal_layers M2-M5
set clock_layers M4-M5
set supply_pin_layer M6
set open_layers {M6}

# placement
set buffer_ports 1
set place_options {}
set place_density 0.68
set hold_margin 10
# Read by the tables alone, as the top's stages and sign-off read them, the
# routed tile met setup at sign-off by only 1.8 ps (R30), and the top's flat
# timing reads the tiles' inner paths again.
set route_setup_margin 35
set slvt_limit 0.35

# broadcast registers cloned after the first global placement
set fanout_registers {r1_rotation* r[1-9]_exponent* r[1-9]_*error_bound*}
set fanout_limit 32

# scan
set scan_exclude {}
set scan_column 10.0

# pipeline stage registers, for the stage balance report (R9 drives the outputs)
set stage_registers {
  1 r1_*
  2 r2_*
  3 r3_*
  4 r4_*
  5 r5_*
  6 r6_*
  7 r7_*
  8 r8_*
  9 {out_hit* out_distance* out_tag*}
}

# routing: the platform's capacity cut on every signal layer
set route_adjustment {M2-M5 0.25}
# Fillers of each threshold flavour, since a gap between SLVT or RVT cells
# needs a filler of the same flavour to keep the implant continuous.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# GDS: the cells' layouts only
set blocks {}
set block_gds {}
set gds_allow_empty {^$}
