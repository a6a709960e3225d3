============================
R10: the tile's global route
============================

Made with ``make tile-grt`` on the working tree just before commit 8214cf6, at
4 threads. The placement and clock tree were made again in the same call,
since the stage sums were new in this checkout, and came out as in R09
(30,174 cells, 4,133 um2 after the tree).

Stage script: the global route stage (global route, then repair of slew,
load, setup at SS and hold at FF on the routed estimates, with the routes of
moved cells brought up to date). Timing aims at the sign-off reading of the
router's own estimates.

Figures, from ``build/rtu_tile/grt.rpt``:

====================  ==========
cells                 31,657
cell area             4,275.7 um2
utilization           66.7%
SLVT share            33.8% (limit 35%)
setup WNS / TNS (SS)  0 / 0 ps
hold WNS (FF)         0 ps
overflow              none (the stage stops on any)
====================  ==========

What it decided: the tile goes on to detailed routing with these settings.
The repair added 1,483 cells over the clock tree stage. Holding SLVT to 35%
cost up to 32 ps of setup on the way, which the later LVT repair won back.

Not done in this run: detailed routing. The first try of the detailed route
stage stopped at once, since the filler list held only LVT cells and the
placer found no filler for gaps between SLVT cells (DPL-0050). The list now
holds both flavours; the route has not been run again.
