===========================================================
R26 to R30: hold cells traced to their causes and cut
===========================================================

Release 1.0 (R25) routed about 35,000 hold cells into the top, 40% of its own cell area,
and 3,220 into each tile. These runs look for the causes and judge each fix at the clock
tree and at global route, before any routing. They start from this session's rebuild of
release 1.0 (commit b0e9d51, ``make top-final tile-final``), which gave the same hold
cells as R25: 34,999 in the top (19,224 after global route) and 3,220 in the tile. The
trials ran the layout stages with the Makefile's settings into folders of their own, the
top with 5 to 8 threads and the tile with 2 to 4. Counts are of the cells that hold
repair names ``hold<N>``, by ``scripts/hold_cells.py``.

R26: the flow's hold reading against sign-off's
================================================

R25's final stage reported five output ends 4.3 ps short of hold at FF, where sign-off
found the outputs +31.7 ps clear. We timed the rebuilt top's routed netlist and SPEF in
func mode in OpenSTA (as sign-off does) and in the layout tool, each with FF alone and
with SS and FF loaded:

=================  ================  ================  ================  ================
worst hold, FF     OpenSTA, FF       OpenSTA, SS + FF  layout tool, FF   layout tool,
                                                                         SS + FF
=================  ================  ================  ================  ================
``ray_*`` inputs   +15.2 ps          +14.7 ps          +15.9 ps          +14.8 ps
``res_*`` outputs  +34.8 ps          +35.2 ps          +0.6 ps           \-1.3 ps
``scan_out``       +31.7 ps          +32.2 ps          \-2.5 ps          \-4.3 ps
=================  ================  ================  ================  ================

The corners loaded make no difference, and the inputs agree. At an output the layout
tool takes the reference register's late clock arrival for the hold requirement
(324.19 ps at FF for ``lane[14].u_egress.res_distance[5]``), where OpenSTA takes its
early one, and the gap is the 5% derate each way on that clock path, about 34 ps at FF.
Every stage's hold repair had therefore padded every output port by that much; 1,523 of
R25's hold cells end at an output port. The register that the budgets count from is not
the cause: the 20 ps noted in R25 was this gap, read against another reference.

Fix (constraints of both levels): in the flow's sessions, which load both corners, the
minimum output delays are raised by the reference register's early-to-late spread at FF,
so that the flow's requirement lies where sign-off's does. Sign-off's modes and the
one-corner sessions that write the timing views keep 0.

R27: the cell that hold repair adds
===================================

Repair puts one cell a step on a path that misses, and in these trials it took the
smallest cell that it was allowed (BUFx2, 12 ps at FF, when only LVT buffers were; why
R25 also used BUFx4 13,493 times was not traced). A ray input that needs some 46 ps at FF
thus took four or five cells. The kit's RVT
delay cells give more delay per area and per input capacitance (at FF, 10 ps slew and
1.5 fF load):

==============  =========  ===========  ===========  =========
cell            area um2   delay, FF    delay, SS    input fF
==============  =========  ===========  ===========  =========
BUFx2 (LVT)     0.073      12.2 ps      \-           0.60
HB1xp67 (RVT)   0.058      18.2 ps      36.2 ps      0.34
HB2xp67 (RVT)   0.073      25.5 ps      50.8 ps      0.52
HB3xp67 (RVT)   0.088      33.6 ps      67.4 ps      0.66
HB4xp67 (RVT)   0.102      42.5 ps      85.3 ps      0.80
==============  =========  ===========  ===========  =========

Trials from one placement, each with the cells named allowed in hold repair alone:

================================================  ===============  ===============
hold cells                                        top              tile
================================================  ===============  ===============
tree stage, full repair, LVT buffers (as R25)     26,884           1,387
tree stage, full repair, HB1 to HB4               14,137           1,426
global route, chains by leaf, HB1 to HB4          13,065           1,766
global route, chains by leaf, HB2 and HB3         12,358           1,658
global route, chains by leaf, HB3                 11,781           1,567
================================================  ===============  ===============

With HB1 to HB4 allowed, repair took HB1 and HB3 and the tile's count did not fall.
HB4 was never taken, also alone and with the buffer list unpruned, which we did not
trace. HB3 alone gave the fewest cells at both levels, and the flow uses it. Loading the
RVT library changed the top's tree in these trials (tile pins at 261 to 273 ps at SS in
the rebuild, 313 to 332 ps with RVT loaded and unused), which is within the spread that
the tree builder gives the tiles' pins from run to run; the ECO balances the taps after
routing.

R28: scan chains in the order of the clock leaves
==================================================

The chains are planned along the placed flops before the tree exists, so consecutive
flops hang on different leaves and each link needs hold cells for the skew and the
derate on the unshared part of the clock path. After the tree, each chain is now ordered
again by leaf (``order_chains_by_leaf`` in ``flow/scan.tcl``), keeping its flops, its
first link, its last flop and its repeated links:

=================================  ===========  ===========
                                   before       after
=================================  ===========  ===========
tile: links across leaves          1,614        136
top: links across leaves           4,080        510
tile: hold cells at the tree       1,426        453
tile: hold cells ending on SI      1,302 (R25)  173
top: hold cells ending on SI,      657          380
after global route
=================================  ===========  ===========

R29: the first routed top, and a sign error
============================================

The top routed with HB3, the chains by leaf and the output correction of R26 came out
with 14,146 hold cells, but the ECO's setup check failed at SS by 18.9 ps on 80 output
ends: every ``res_*`` output carried three or four HB3 cells, and repair had sized the
output buffers to HB3 too. The correction had been applied with the wrong sign. For an
output, the hold requirement is the capture edge less the minimum output delay, so the
delay must be raised, not lowered, to bring the requirement back to the early arrival.
With the sign mended the ECO found 2 hold ends short by up to 2.4 ps where it had found
29 by up to 16.9 ps (R29's global route, read again). A run from R29's global route,
which was stopped, showed that the padding was already in place there: the trials of
R27 and R28 had all run with the wrong sign, so their output ports carry some padding
that later runs do not.

In the tile, the routing stages read coupling as the top's have since R13 (by the tables,
as sign-off does): from the same tree, hold cells at global route fell from 1,518 to 902
and in the routed tile from 1,818 to 1,180, with sign-off's reading of hold at FF
+11.6 ps in func and +15.2 ps in shift (OpenSTA on the extracted wires,
``scripts/stage_hold.tcl``).

R30: both levels routed with every fix, judged by partial sign-off runs
=======================================================================

Commit 1df097a's flow, with the tile's routed setup margin of 5bbba9b added in a second
trial of the tile's route stage. The top was placed and routed with release 1.0's tile
views, so its figures judge the top's own changes; the release run (R31) rebuilds both
levels in order. Sign-off's slack, electrical and clocks checks (``signoff run --only``)
ran on the trial layouts.

=======================================  ==================  ==================
figure                                   R25 (release 1.0)   R30
=======================================  ==================  ==================
top: hold cells after the tree           10,431              6,486
top: hold cells after global route       19,224              9,642
top: hold cells after the route stage    27,847              9,646
top: hold cells routed (after the ECO)   34,999              13,097
top: their area, share of cell area      2,945 um2, 40.2%    1,144 um2, 20.7%
top: cell area (hold_cells.py)           7,321 um2           5,537 um2
top: ECO's first report, setup / hold    \-21.0 / -11.7 ps   \-10.7 / -1.2 ps
                                         (5 / 178 ends)      (3 / 1 ends)
top: ECO's tap-to-tap estimate, SS / FF  (R25 flat 15.4 /    9.3 / 8.5 ps
                                         13.9)
top: sign-off setup / hold               +15.1 / +10.0 ps    +17.1 / +9.4 ps
top: port registers' window (clocks)     passes              passes
tile: hold cells routed                  3,220               1,180 (no margin),
                                                             1,184 (35 ps)
tile: sign-off setup / hold              +30.6 / +10.4 ps    +1.8 / +8.5 ps (no
                                                             margin); setup
                                                             +14.3 ps (35 ps)
tile: cell area, power at TT             4,315 um2, 18.08    4,096 um2, 16.97 mW
                                         mW                  (no margin)
=======================================  ==================  ==================

The R25 column's stage counts are from this session's rebuild of release 1.0, whose
routed figures equal R25's. The tile's setup with the 35 ps margin is OpenSTA's reading
on the final SPEF at SS in func mode, which gave +1.8 ps on the first trial as sign-off
did. In the routed top, 7,488 hold cells lie behind the ray and fill input buffers
(about two for each of 3,800 ray input bits), 4,351 behind the inverters that turn the
scan flops' QN into Q on register-to-register paths, 528 on scan links or other paths
straight from a flop, and 40 on inputs without a buffer. The ECO added 3,451 of them,
2,401 after the tap balancing and the extraction as sign-off extracts, 1,050 after the
second route.

Not changed: the column's insertion delay, which sets most of an input's hold need. The
tree stage's report puts the top's registers at a mean of 496 ps at SS and 310 ps at FF
in R30, against 465 and 292 ps in the rebuild of release 1.0, within the spread that the
tree builder gives from run to run. Cutting the insertion delay is a change of the clock
structure and was not tried.
