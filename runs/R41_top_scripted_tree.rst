==========================================================
R41 and R42: the scripted clock distribution, first builds
==========================================================

All runs rebuilt the top from the RTL with release 1.3's reset change folded in, on the
working tree before the release 1.4 commit, with ``make top-final`` at eight threads. The
tile was not changed. Figures at the clock tree stage are the flow's own, on estimated
wires; those of the routed top were taken with OpenSTA from its DEF and extracted SPEF,
with the top's constraints in mode ``func``, grouped by where each register sits. The
slack and hold figures of R41c were judged by ``signoff run signoff/rtu_top.toml --only
slack,clocks,power``, whose power and clock checks failed on a name clash (below).

R41a built the plan of the specification's Clocking section: six levels of inverters from
the band's middle to one tap a tile in the west strip, the same tree in the east strip
behind a chain of three BUFx4 across the band, and 0.16 um wide M7 on the three upper
levels. The builder was given only the tap nets (``-clk_nets``). It left the trees behind
the 37 clock gates unbuilt (registers 685 ps behind their gate); given the gates' nets
first, it built them, but timed each gate's clock pin as a register's, so the gates'
registers came 110 ps after their tile's. The script now takes the gates off while the
builder works and puts each on the node of its tap's tree that brings its registers to
the tile's time. The builder also drove each tile's pin through its own root buffer, 36 ps
after the tap; R41b puts the pin back on the tap net. R41c gives the band's and the north
band's registers leaves of their own, each behind a buffer on the tap and a chain set like
the east one.

=================================  ==========  ==========  ==========  ===================
clock tree stage, estimated        R41a        R41b        R41c        release 1.2 (R35)
=================================  ==========  ==========  ==========  ===================
registers' mean arrival, SS / FF   478 / 283   430 / 255   425 / 253   548 / 320
tap-to-tap at SS                   9.5 ps      \-          18.3 ps     \-
hold cells at this stage           6,588       6,025       6,566       6,088
=================================  ==========  ==========  ==========  ===================

R41c was routed. On the extracted wires its tree was far faster than the flow had
estimated, and its groups had come apart:

=================================  ================  ================  ==================
R41c, routed and extracted         SS                FF                release 1.2 (R35)
=================================  ================  ================  ==================
registers' mean arrival            304.3 ps          174.1 ps          556.7 / 333.6 ps
west strip                         310.8 ps          177.9 ps
east strip                         259.2 ps          148.1 ps
middle band                        272.0 ps          155.0 ps
north band                         329.9 ps          186.9 ps
tap-to-tap after the ECO           1.4 ps            2.7 ps
hold cells                         19,378                              12,370
cell area, the flow's count        6,335.2 um2                         5,757.9 um2
=================================  ================  ================  ==================

The flow estimated the wide wires with the kit's wire values of single-width metal, about
120 ps slower at SS than extraction found them, and the chains of the east tree and the
band, set on that estimate, left those registers 40 to 50 ps ahead of the west strip's.
Hold repair at global route padded against the estimated clock, and the post-route ECO,
on the extracted one, found 1,539 ends still short at FF (the ray inputs of lane 8) and
507 setup misses at SS, and added 3,814 more hold cells. Of the 19,378, 12,325 follow the
ray input buffers (7,454 in release 1.2) and 1,866 the egress registers' outputs (98).
Sign-off's ``slack`` passed on every path. Its power and clock checks stopped on a net
and a cell of the same name (``clock_band_leaf``), which the netlist reader refuses; the
script now names each net after its driver with ``_y``.

R42 kept the layer's own width on every level and estimated clock wires as M7. The
registers' mean arrival came to 534.3 ps at SS and 357.0 ps at FF once extracted, over
the goal of 450 ps, with the north half's lanes about 100 ps after the south half's (lane
7 at 591 ps, lane 15 at 478 ps at SS); the cause was not traced. It ended with 14,390
hold cells and 5,958.8 um2 of cells by the flow's count. The wide wires went back, and the clock tree and
global route stages now estimate wires from the extraction rules, which the router's
stages already used.

Not run on R41 and R42: flat timing, the other sign-off checks and the project's checks.
