=====================================
R11: the routed tile and its sign-off
=====================================

Made with ``make tile-views`` and then ``signoff run signoff/rtu_tile.toml -j 8
--record`` on commit b696c35, at 4 threads for the layout and 8 for the sign-off
command. The whole flow from synthesis to the views took under five minutes.

Two changes came out of the first routed tile and its first sign-off run. The
sign-off's ``electrical`` check found 128 ports that met logic with no buffer, so the
tile now takes port buffers like the top. The first routed top could not get from
its west strip to the east strip or to M7 over the tiles, because the tile's abstract
closed every layer up to M6. The tile now routes its signals on M2 to M5, M6 carries
only the supply pins, and the abstract leaves M6 open. The view stage stops if a
signal wire of the tile lies on M6. The tile's rows also come in eights (56.16 um
instead of 56.70 um), so that its height is a whole number of M4 tracks and its pins
stay on the top's tracks.

Figures, from ``build/rtu_tile/final.rpt`` and the sign-off run:

=========================  ==============================
die                        114.21 x 56.16 um (6,414 um2)
cells                      32,085 (fillers and decaps aside)
cell area                  4,328.4 um2 (sign-off: 4,304)
utilization                67.5%
SLVT share                 33.4% (limit 35%)
setup slack (sign-off)     +33.1 ps
hold slack (sign-off)      +10.3 ps
clock insertion, skew      201.0 / 17.4 ps at SS, 118.2 / 16.3 ps at FF (after the tree)
routing markers            0
power (sign-off)           18.05 mW
verdict                    SIGNOFF PASS, 26 checks passed
=========================  ==============================

The run's verdict lines are in `reports/rtu_tile_signoff.txt`_, and the figures in
``runs/signoff.csv``. The routed tile is pictured in the documentation's images
(``rtu_tile_routed.png``).

The project's own checks on the routed tile (``make routed-fanout routed-balance
routed-slvt routed-floorplan-check``): the broadcast registers drive 26 loads at most
(limit 32), the stages differ by 20.3 ps (limit 182), SLVT is 33.4%, and the floorplan
check finds no miss.

Open from this run: the mutant run lists three survivors in the tile's RTL, two in the
slab clip constant (``rtl/rtu_tile_slab.sv`` line 77) and one in the resolve stage's
keep term (``rtl/rtu_tile_resolve.sv`` line 72). They need sharper tests and are listed
as open.

.. _reports/rtu_tile_signoff.txt: reports/rtu_tile_signoff.txt
