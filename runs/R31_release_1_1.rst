==========================================================
R31: release 1.1, make signoff from a clean clone
==========================================================

Made with ``make signoff`` in a fresh clone of commit 7ff46d6 beside the specification's
lock folder, with an empty build folder, started at 23:03 UTC on 2026-12-23: both levels
from their sources to GDS at the Makefile's thread counts, the bump-source check, the
whole sign-off run of the tile and then of the top (``-j 8 --record``), and the
project's checks on the routed design. ``make handoff`` followed in the same clone. The
sign-off command's ``lock`` passed at both levels. CI (``.ci/run`` with an empty HOME)
passed on the same commit in 15 minutes. The hand-off view check came in a later commit
(ba8e65f) and ran on this run's layout afterwards (see below).

Both levels give SIGNOFF PASS: the tile with 27 checks passed, the top with 29, ``lock``
and ``levels`` among them, and the goals of this release within their bounds
(``goals``, 3 of 3 at the tile and 10 of 10 at the top).The run took 1 h 27 min and ended with ``make signoff: every
sign-off run and project check passed``. Excerpts are in ``runs/reports/*_R31.txt``, and
``runs/signoff.csv`` holds the run's figures.

=========================================  ======================  ======================
figure                                     R25 (release 1.0)       R31 (release 1.1)
=========================================  ======================  ======================
top: hold cells (``hold_cells.py``)        34,999                  12,848 (12,769 HB3xp67)
top: their area, share of the cell area    2,945 um2, 40.2%        1,123 um2, 20.3%
top: cell area                             7,321.3 um2             5,544.9 um2
top: power at TT, workload run             331.0 mW                303.4 mW
top's own cells: power, hold cells' part   36.8 mW, 11.7 mW        23.3 mW, 1.90 mW
top's clock buffers and gates              not taken               4.92 mW
top: setup WNS, SS / TT / FF               +15.1 ps at SS          +25.3 / +164.1 /
                                                                   +223.2 ps
top: hold WNS, SS / TT / FF                +10.0 ps worst          +32.2 / +19.5 /
                                                                   +11.1 ps
top: output hold WNS at FF                 +31.7 ps                +40.3 ps
top: port registers' window, SS / FF       30.4 / 24.9 ps          33.1 / 27.1 ps
top: mean clock arrival of the port        479 / 306 ps            478 / 300 ps
registers, SS / FF
top: tap-to-tap, ECO's estimate, SS / FF   (flat 15.4 / 13.9 ps)   12.6 / 12.1 ps, flat
                                                                   timing the same
tile: hold cells                           3,220                   1,184 (1,054 HB3xp67)
tile: their area, share of the cell area   256 um2, 5.9%           102 um2, 2.5%
tile: cell area                            4,315.0 um2             4,098.8 um2
tile: power at TT, hold cells' part        18.08 mW, 0.82 mW       17.00 mW, 0.16 mW
tile: clock buffers and gates              not taken               1.50 mW
tile: setup WNS, SS / TT / FF              +30.6 ps at SS          +14.3 / +100.3 /
                                                                   +143.8 ps
tile: hold WNS, SS / TT / FF               +10.4 ps worst          +28.3 / +18.1 / +8.4 ps
tile: insertion delay, SS / FF             200 / 117 ps            201 / 118 ps
tile: port registers' window, SS           not kept                12.5 ps
=========================================  ======================  ======================

R25's hold cells, their area and their power are counted from R25's routed DEFs and the
sign-off power check's per-instance report; R25's excerpts keep only the worst setup and
hold slack of each level, not each corner's. R31's power split comes from the per-instance
report of its power check (``build/signoff/LEVEL/power/instances.tsv``): the hold cells
are the cells named ``hold<N>``, the clock network the clock buffers and clock gates. The
tile's insertion delay is the tree stage's report of its 3,054 registers.

Where the top's hold cells end, traced in the routed DEF from each cell back to the
first cell that is not a hold cell: 7,254 behind the ray and fill input buffers, 4,544
behind the inverters that turn a scan flop's QN into Q on register-to-register paths,
420 straight from a flop's QN (scan links among them) and 40 on inputs without a buffer;
353 end on a scan input, against 5,300 in R25. In the tile, 724 are behind those
inverters, 154 behind input buffers and 150 straight from a flop; 154 end on a scan
input (R25: 1,302). The ECO added 4,049 of the top's cells: 2,991 after the tap
balancing, on the wires extracted as sign-off extracts them, and 1,058 after the second
route. Its first report found one setup end at SS 23.4 ps short and no hold end short.

Project checks: flat timing passes in func and shift at SS and FF (setup +14.3 ps at SS,
hold +11.2 ps at FF, the paths from the top into the tiles +46.7 ps at SS, tap-to-tap
12.6 and 12.1 ps); the broadcast registers drive at most 26 loads; the tile's stage
balance is 104.6 ps (limit 182 ps; R25: 20.0 ps), its fastest stage R3 to R4 now 100 ps
faster than the rest, which was not traced; the SLVT share is 33.2% in the tile and 2.7%
at the top, with the RVT cells counted among all cells; the hold-cell check passes at
both levels; the floorplan checks, four-state runs on the RTL and the routed netlist,
scan flush of all 34 chains (from the chain maps that the tree stage writes), latency
and throughput on the RTL and the routed netlist, the pin map, the bump sources and the
mutant proofs pass.

The hand-off view check (``make handoff-views-check`` of commit ba8e65f, run in the
release clone after ``make handoff``): the abstract matches the routed DEF and the pin map (3,987 signal and 2 supply pins), and
of 15,820 values a corner all but 192 lie within their margins. The 192 are the setup
values at the 32 scan inputs that enter the tiles' chains, at every corner: the views
ask 3.7 ps (FF) to 9.6 ps (SS) less setup than flat timing finds, where the check allows
2 ps on that side, so the check fails. The top's views are written with the tile's own
timing view in place of its netlist, and that view reads the tile's scan input path
faster than OpenSTA reads the tile's netlist; this was not traced further. The failing
check stays among the project checks of ``make signoff`` as a listed miss.

Its three OpenSTA sessions first stopped on the top's constraints of 7ff46d6 ("invalid
command name default"): the flow-only output-hold step asked for the layout tool's scene
objects, which an OpenSTA session does not have. The check's development had read
release 1.0's constraints, so it had not met this. The sessions above read the mended
constraints of commit ef2bd80, which return 0 there as in every other one-corner session;
the layout flow's two-corner sessions and sign-off's modes are unaffected, so R31's
layout and sign-off stand.
