=================================================
R21: the planned clock trees, built by a script
=================================================

Made with ``make top-final`` at 8 threads on the working tree of R20 (see the R18 record)
with a clock script in place of the tree builder's run, and judged with ``signoff run
signoff/rtu_top.toml --only slack,electrical,clocks``. The script was not kept; the flow
builds the tree with the builder as before.

The script built what the specification's section Clocking plans. It found the sinks by
query, placed a root in the middle band and a trunk of BUFx16f buffers along each strip
with one tap beside every tile, drove each tile's clock pin from its tap and the lane's
ingress ranks from a leaf of the same tap, fed the east strip's trunk from the root
through the band, and left only the leaf nets below the taps to the builder. Delay
chains, the same length in every lane, set each group's arrival against the tiles'
registers (ingress 5 ps and egress 7 ps ahead), and at global route the taps were
balanced again on the routed estimate. Trials before R21, at the tree stage and global
route only, had found the north half of the west trunk on M5 or M3 beside the broadcast
and the register port's chains, and the south half on M7, 45 ps apart; with the register
port in the middle band the whole west trunk took M7.

==================================  ======================  ======================
figure                              flow, global route      sign-off, routed
==================================  ======================  ======================
tiles' clock pins, spread           11.8 ps SS, 7.7 ps FF   not judged (flat timing)
port registers against their mean   51.6 ps SS, 54.4 ps FF  112 ps SS, 62 ps FF,
                                                            202 registers over
middle band's registers             +18 ps SS               +112 ps SS
setup, SS func                      \-                      -476 ps (the valid flags'
                                                            decoder, see R18)
hold, worst                         \-                      -92 ps SS, egress to the
                                                            register file
slew over 320 ps                    \-                      24 pins
==================================  ======================  ======================

The taps matched well, but sign-off put the middle band's registers 112 ps after the
mean of the port registers at SS. Their leaf's delay chain (eight BUFx4 and a delay
cell, about 200 ps) had been set against the flow's estimate of the tiles' register
arrival (573 ps at SS), while sign-off's mean of the port registers was 387 ps. The
builder's tree of R18 had held every port register within 25 ps of the mean. The hold
misses from the egress registers to the register file come from the same offset between
the east leaves and the band. The cause of the gap between the flow's arrivals and
sign-off's was not found in this session, so the script was set aside and the tap-to-tap
target stays open.

Not run: flat timing, the other sign-off checks and the project's checks.
