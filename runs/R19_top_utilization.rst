=================================================
R19: the least strips and bands, for utilization
=================================================

Scratch runs of the top's layout scripts at 2 threads on commit b9bac3b (R17's flow),
with the strip and band sizes changed by hand in a copy of the flow. No sign-off was run
on them. They test how far the free area can shrink with the SRAM at R0, since the top's
utilization (40.0% in R17) stays below the specification's 52%.

The zones of the routed R17 layout were measured first, counting each cell by the zone of
its centre, with fillers and decap cells aside:

============  ========  =========================================  ===========
zone          size      cells                                      rows filled
============  ========  =========================================  ===========
west strip    8.37 um   5,805 um2, 2,387 um2 of it hold buffers    82.5%
east strip    2.59 um   604 um2                                    32.7%
north band    4.32 um   170 um2                                    33.3%
middle band   88.56 um  615 um2 beside the SRAM (1,404.5 um2)      6.5%
============  ========  =========================================  ===========

Widths are west strip, east strip, middle band and north band. The east strip's least
width is a tap and the widest egress flop after repair (SDFHx2) plus the ten sites cut
along the tile. util0 is R17's floorplan, and its placement, tree and global route
reports equal R17's.

=====  ==============================  ==========  =========  ===================  ==================  ==============
run    widths (um)                     core um2    placed     global route setup,  routed util, cells  routed setup,
                                                   util       hold (ps)                                hold (ps)
=====  ==============================  ==========  =========  ===================  ==================  ==============
R17    8.37 / 2.59 / 88.56 / 4.32      124,101     29.1%      -105.7, -83.5        40.0%, 7,193 um2    -85.2, -52.1
util1  8.37 / 2.05 / 86.40 / 2.16      123,027     30.6%      -92.8, -37.5         40.8%, 6,920 um2    -69.3, 0.0
util2  8.37 / 2.05 / 84.24 / 2.16      122,757     31.3%      -106.4, -40.5        not routed          \-
util3  8.37 / 2.05 / 86.40 / 4.32      123,296     30.0%      -182.7, -24.3        39.4%, 6,740 um2    -151.9, 0.0
util4  8.37 / 2.05 / 84.24 / 4.32      123,027     30.4%      -267.8, 0.0          39.5%, 6,654 um2    -132.4, 0.0
=====  ==============================  ==========  =========  ===================  ==================  ==============

The worst setup of every run is the scan_in ports to the southern tiles, which the pin
plan of R18 removes. Every routed run ended with 0 routing markers.

With the north band at one step of eight rows (util1, util2), the hold buffers of its
input ports filled it to 83.5% after the tree, and 31 of the 128 fill data flops were
pushed into lane 0's west strip. The north band therefore keeps two steps. The east strip
at 2.05 um took 3 to 433 um2 of hold buffers from run to run and reached about 95% in two
lanes of util4; it legalized because the strip is continuous. A middle band of 84.24 um
leaves the SRAM 0.10 to 0.14 um from the tiles, which no check can judge, since the SRAM
has an abstract and no layout.

The best routed figure is 40.8% (util1). The cell area moved by up to 550 um2 of hold
buffers between runs, more than the free area changed, so the utilization of these
arrangements is within that spread of R17's. The specification, section Floorplan,
derives the bound: with the SRAM at R0 the free area cannot fall below about 18,540 um2,
and the utilization stays under 46.4% even with no margin anywhere. The flow keeps R17's
sizes.
