===========================================================
R43 to R46: estimates, chains and drive of the distribution
===========================================================

Each run rebuilt the top from the clock tree stage (R43 from the floorplan) with ``make
top-final`` at eight threads, on the working tree before 7b233ba. Arrivals on the
extracted wires are the post-route ECO's own, taken before its repairs (each tile's
registers as the arrival at its pin plus the tile view's tree path, the other registers
by group), and R43's were checked once with OpenSTA from its final DEF and SPEF. Hold
cells are counted in the final DEF and traced back to the first cell that is not a hold
cell.

R43 put the wide wires of R41 back and had the clock tree and global route stages estimate
wires from the extraction rules (``read_extraction_rules``), as the routing stages
already did; the post-route ECO now adds to the band's, north band's and east strip's
chains on the extracted wires. Global route then placed 9,454 hold cells (R42: 13,108),
but the tree still came out slower once extracted than estimated: at SS the tiles' pins
were at 218 to 245 ps by the estimate and their registers at 465 to 511 ps extracted,
the north half 15 to 45 ps after the south half. Traced level by level on the extracted
wires, the root's input saw 95 to 110 ps of slew from the pin's driver (a BUFx2 in the
constraints, loaded by the INVx13 root and 31 um of wire), and the inputs at the far ends
of the wide nets 95 to 122 ps; the early and late arrivals at a tile's pin lay 65 ps
apart at SS. R44 put a BUFx16f at the pin, gave each half a root of its own and made the
pair level INVx13 (was INVx11). R45 kept the halves' nets at the layer's own width.

======================================  ===========  ===========  ===========  ===========
routed, extracted                       R43          R44          R45          R38
======================================  ===========  ===========  ===========  ===========
tiles' registers, mean at SS            484.2 ps     460.6 ps     477.9 ps     \-
the top's registers, mean at SS         481.5 ps     about 458    about 474    556.7 ps
tap-to-tap before the ECO, SS / FF      45.2 / 31.8  53.7 / 39.5  62.2 / 43.0  \-
hold cells after global route           9,454        11,727       10,702       \-
hold cells, final                       14,117       14,271       13,481       12,370
  behind input buffers                  9,543        10,304       \-           7,519
  behind scan flops' inverters          3,156        2,790        \-           3,711
  the rest                              1,418        1,177        \-           1,140
cell area, the flow's count             5,923.7 um2  5,942.3 um2  5,874.7 um2  5,757.9 um2
======================================  ===========  ===========  ===========  ===========

The top's registers' mean of R44 and R45 is the mean of the ECO's group figures weighted
by their register counts; only R43's was taken by OpenSTA (481.5 ps at SS, 310.5 ps at
FF). Rebuilt from the same scripts, R44's layout came out the same (14,271 hold cells). R44's layout was
judged by ``signoff run signoff/rtu_top.toml --only slack,clocks,power``: ``slack`` and
``power`` passed; its ``clocks`` check was stopped unfinished to make room for the release
run, which rebuilds the same layout.

Most of the ECO's hold cells follow its delay buffers: the north half's tiles came 30 to
55 ps after the south half's, the ECO delayed the early tiles to meet the latest, and
hold repair then padded the ray inputs again (R44: 1,913 cells after 365 ends failed,
where the extracted wires before the buffers had 29). The cause of the north half's
lateness was not found; the north root's net runs through the band's upper half beside
the register port and the fill logic, and the north half's wide nets loaded their
drivers more than the south half's (slews of 101 to 114 ps against 82 to 90 ps at the
repeaters' inputs in R44).

R46 tested one guess at that cause, coupling to the broadcast's M7 wires in the west
strip's north half: it gave the wide nets 0.2 um of spacing (0.072 um before) on R44's
scripts. The gap stayed (north tiles at 479 to 503 ps, south tiles at 439 to 449 ps at
SS), and the ECO ended with 15,738 hold cells, 6,076.8 um2 and a setup miss of 70.6 ps by its
own reports, so the spacing went back and the cause stays open.

Not run on R43 to R46: flat timing, the whole sign-off and the project's checks.
