===========================================
R14: repeater chains on the top's long nets
===========================================

Made with ``make top-final`` at 8 threads on commit 5e27747, then ``signoff run
signoff/rtu_top.toml -j 8 --record``. The tile was made again in the same call, since
the shared layout scripts changed (its scan ports now keep their buffers), and its own
whole sign-off passed again on that layout (26 checks, setup +30.6 ps, hold +10.4 ps).

In R13 repair had built each long net of the top as a string of about twenty small
buffers, 25 to 45 um apart, and the matrix broadcast took 845 ps to the far tile. R14
builds those nets itself after the first placement: a chain of BUFx12 repeaters in the
strip nearest the far loads, one beside the driver and then one every three tiles
(168 um), kept from repair. The other changes are in the commit: chain ``2i`` starts with
tile ``i``'s chain 0, the scan ports claim no time outside in functional mode, and the
band rows against a tile's edge are cut.

Several tries on scratch copies came first, each judged at global route and by the
detailed router's markers:

* All long nets on M6 and M7 (about 400 of them) overflowed the west strip's M7. The
  router stopped with 35,000 to 180,000 markers, mostly shorts on M7 over the strip,
  whether the repeaters stood in groups or were spread out by a third of their spacing.
* A non-default rule for the nets (M7 at 0.16 um, 0.072 um spacing) took three or four
  tracks a net. Global routing then put whole stages on M5, and with the rule on the
  broadcast alone the detailed route did not close.
* With the write data moved to the east strip and only the broadcast held to M6 and M7,
  the route closed. One BUFx12 driving both halves' first stops (448 um of wire, 159 fF)
  was too weak; each half now starts with its own repeater beside the driver.

=========================  ==================  ==================
figure                     R13                 R14
=========================  ==================  ==================
cells (top only)           53,963              49,423
cell area                  6,761.5 um2         6,459.7 um2
flow's setup WNS           -205.9 ps           -87.2 ps
flow's hold WNS            -20.3 ps            0.0 ps
sign-off setup, SS func    -273 ps, 433 ends   -157 ps, 71 ends
sign-off setup, TT func    -29 ps, 3 ends      -36 ps, 4 ends
sign-off hold, worst       -24 ps, 192 ends    +0.06 ps (FF)
port skew, SS              passed              49.2 ps (limit 45.5)
slew over 320 ps           none                125 pins
V1.S.1 markers             2,560               0
equivalence at the tiles   16 pins differ      passes
IR drop VDD / VSS          5.33% / 6.35%       5.34% / 4.43%
=========================  ==================  ==================

What still fails at SS, from the sign-off's ``sta.tsv``:

==========================================  ========  =========
paths                                       failing   worst
==========================================  ========  =========
scan_in ports to the southern tiles         7         -157 ps
matrix broadcast, SRAM to the tiles         56        -141 ps
group valid to the lanes' ingress           4         -69 ps
fill valid and data                         3         -33 ps
SRAM write data                             1         -7 ps
==========================================  ========  =========

The stages of a chain took 175 to 215 ps each once routed, not the 45 ps that a straight
168 um of M7 would take. A stage drove 60 to 70 fF, and in a scratch run with the same
settings one stage's route ran 167 um on M7 and another 90 um on M6, out to free M7 tracks
over the tiles and back down to the tile pins.
The last stop's wire reached lane 0's pins with a 335 ps edge, which raised the tile's
setup time at those pins to 75 ps. The same long stages make the 125 slew failures
(chains of the scan and fill nets on M4 to M7 reach 0.54 ns at their far end). Sign-off
read setup about 70 ps worse than the flow's extraction, as at R13.

The port registers missed their window by 4 ps: the egress registers of lanes 12 and 13
were clocked 38 ps ahead of the mean after the tree and 49 ps ahead once routed. The sdc
check also asked for a functional budget on the scan ports, which the configuration now
gives as 0 each way. The drop is still fed over the M8 pins: the bumps had no feed points
yet, and the grid for them was built in a scratch run at the same time (see R15).

Changes for R15, each judged at the route of a scratch copy: repeaters every two tiles
(112 um), which cut each stage's load and edge; the nets from input ports on M6 and M7;
the SRAM clocked from the net ahead of its tile's tap buffer, about one buffer earlier, for
the broadcast; and the grid and feed points for the bumps.

Not run on R14: flat timing, the scan flush and the other project checks on the routed
top, apart from the floorplan and scan check (0 misses, after its plan learnt the new
chain order; it still finds the old order of R13 off the plan).
