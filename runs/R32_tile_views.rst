=====================================================================
R32 to R34: the tile's views timed by the tables, and the top again
=====================================================================

R31's hand-off view check failed at the 32 scan inputs that enter the tiles' chains:
the top's views asked 3.7 ps (FF) to 9.6 ps (SS) less setup there than flat timing
found. We traced one of them, ``scan_in[1]`` falling at SS, which enters tile 0 and
passes two HB3xp67 hold cells to the SI pin of ``r1_origin[26]``. Flat timing gives the
tile's part of the check as -1.6 ps (164.5 ps of data, 14.6 ps of setup, 180.7 ps of
clock inside the tile). The tile's SS view of R31 gives -11.9 ps at the same slews.

Cause
-----

The tile was timed in a layout session on its final database and in OpenSTA on its
netlist and SPEF, with the same constraints. Clock paths and early delays agreed to
0.1 ps, but every late data delay was 0.94 of OpenSTA's, cells and wires alike. The
first hold cell read 75.0 ps against 79.6 ps derated, and 71.4 ps against 75.8 ps with
the derates off, though the layout tool's own delay calculation of that arc gave
75.4 ps. The worst setup path of the tile read 10.8 ps better in the layout session.

The factor is the routing stages' timing aim (``tools/layout.tcl``). It is kept in the
database that a stage writes, and for a library under 1.2 V it reads late data 6%
faster than the tables. The top's post-route ECO turns it off, so the top's final
database was timed by the tables. The tile has no ECO, so its final stage and its views
read late data 6% fast. The tile's views therefore asked too little setup at every
input:

====================================  ==================================================
tile input                            setup in the SS view, R31 less corrected (ps)
====================================  ==================================================
lane data (``lane_*``)                0.5 to 35.5 too little
matrix (``mat_*``)                    4.6 to 11.2
scan (``scan_in``)                    5.9 to 9.4
``scan_en``, ``rst_n``                23.9, 5.9 to 7.0
hold checks, clock tree, outputs      unchanged
====================================  ==================================================

(Each figure is the middle entry of the arc's table, the old view against one written
from R31's database with the aim off.) The top's sign-off times the tiles by these
views, so its setup figures at the tile inputs were optimistic. Flat timing, which reads
the tile's netlist, was not affected, and R31's flat setup on the paths into the tiles
(+46.7 ps) stands. The tile's own final report read its worst stage 41.1 ps short of
failing where sign-off found 14.3 ps; with the aim off it reads 13.8 ps.

Fix (commit 4c5df8e): the final stage and the views turn the aim off after reading the
database. The tile's routed and final DEFs came out byte for byte as in R31, and the
scan input above reads -2.1 ps in the new view (flat: -1.6 ps).

The top with the corrected views (R32)
--------------------------------------

The top's synthesis reads the tile's SS view, so the corrected view gave a new netlist
and a new layout. Built to its final stage from commit 4c5df8e (and again, byte for byte
the same, from 9e75b59, where the layout tool's own commands moved into
``tools/layout.tcl``), it failed in two places:

* sign-off setup at SS, -6.5 ps at one end, ``lane[0].u_tile/mat_rotation[45]`` from
  the SRAM. That bit's repeater chain took 560 ps against about 500 ps for its
  neighbours, and the next end had +24.5 ps. The chains are held from repair, so the
  ECO could not touch it;
* tap-to-tap 30.0 ps at SS (FF 11.7 ps). The ECO's second sizing of the tiles' delay
  buffers aimed each padded tile at the latest tap of the tiles without buffers at each
  corner. Those bare tiles alone spread 22.6 ps at SS (tile 14 early at SS and late at
  FF), and the sizing could not add a buffer to one.

The hand-off view check passed on this layout: at the scan inputs into the tiles the
views now ask between 0.38 ps less and 1.08 ps more setup than flat timing finds, where
R31's asked up to 9.6 ps less.

The clock tree of this layout also ran 65 ps longer than R31's (mean register arrival
548 ps at SS against 477 ps), with BUFx4 and BUFx8 cells on its upper levels. A trial
with BUFx12 alone in the top's tree (R33) gave a tree like R31's (483 ps) but a worse
layout: tap-to-tap 55.2 ps at SS before the ECO, and setup 27.1 ps short at 52 ends
after it, on fill inputs that hold repair had given four HB3xp67 cells. It was not
kept.

The ECO (R34)
-------------

Two changes to the post-route ECO, both tried on R32's routed top:

* the second sizing times every choice of every tile first (the cells of its buffers,
  or none or one new buffer at a bare tile), and then takes one choice a tile that
  leaves the smallest spread at the worse corner. The flow predicted 16.1 ps at SS and
  11.8 ps at FF, and added buffers at tiles 4, 5 and 14;
* before the last setup repair, the repeaters on paths that still miss setup are freed
  for it and held again after it. Five were freed, all on the matrix bit above.

=====================================  =====================  =====================
figure (top, R32's routed layout)      R32 ECO                R34 ECO
=====================================  =====================  =====================
flow's setup at SS after the ECO       -3.1 ps, 1 end         met
tap-to-tap after the ECO, SS / FF      30.0 / 11.7 ps         14.9 / 12.5 ps
sign-off setup at SS                   -6.5 ps                +15.6 ps (hold +10.1)
hold cells                             12,377                 12,370
cell area                              5,755.9 um2            5,757.9 um2
=====================================  =====================  =====================

On R34's top, ``signoff run signoff/rtu_top.toml --only slack,clocks,electrical``
passed all three (36, 16 and 13 items), and flat timing passed in func and shift at SS
and FF: setup +14.3 ps (inside a tile), +18.1 ps on the paths from the top into the
tiles (the SRAM to tile 0's matrix register), hold +10.1 ps at FF, tap-to-tap 14.9 ps
at SS and 12.5 ps at FF. The hand-off view check passed on it as well.

The tile's stage balance, traced
--------------------------------

Release 1.1 left the rise of the tile's stage balance from 20.0 ps (R25) to 104.6 ps
(R31) untraced. We rebuilt R25's tile from commit 159fa14 (its stages came out as in
R25's report) and timed both tiles in OpenSTA at SS. The stage from R3 to R4 is the fast
one: its longest path takes 987 ps in R25 and 933 ps in R31's tile, and in R31 it has
112.8 ps of slack against 62.4 ps. The gates are the cause, not the wires or the clock.
R31's path has 19 SLVT cells among its 23, and R25's path none. Both tiles hold about
the same share of SLVT (10,586 and 9,938 cells). The placement stage's repair gave
R31's SLVT to this stage, which the clock tree later left with the most slack, so it
runs about 50 ps ahead of the others. With the final stage timed by the tables, the
balance reads 98.2 ps (limit 182 ps). No SLVT is recovered after routing, so the stage
keeps it.
