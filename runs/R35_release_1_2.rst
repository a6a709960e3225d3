==========================================================
R35: release 1.2, make signoff from a clean clone
==========================================================

Made with ``make signoff`` in a fresh clone of commit b807635 beside the specification's
lock folder, with an empty build folder, started at 03:34 UTC on 2026-12-24: both levels
from their sources to GDS at the Makefile's thread counts, the bump-source check, the
whole sign-off run of the tile and then of the top (``-j 8 --record``), and the
project's checks on the routed design, the hand-off view check among them. ``make
handoff`` followed in the same clone. The sign-off command's ``lock`` passed at both
levels.

Both levels give SIGNOFF PASS: the tile with 27 checks passed, the top with 29, ``lock``
and ``levels`` among them, and the goals within their bounds (``goals``, 3 of 3 at the
tile and 10 of 10 at the top). The run took 1 h 54 min and ended with ``make signoff:
every sign-off run and project check passed``. Excerpts are in
``runs/reports/*_R35.txt``, and ``runs/signoff.csv`` holds the run's figures.

The release differs from release 1.1 in three ways (record `R32 <R32_tile_views.rst>`_):
the tile's final stage and views are timed by the tables alone, the top's post-route ECO
sizes the tiles' delay buffers for the least spread at the worse corner and frees for
repair a repeater chain that misses setup, and the layout tool's own commands are hook
procedures in ``tools/layout.tcl``. The tile's routed and final DEFs are byte for byte
those of R31, and the top's route and final DEFs those of R32's route and R34's ECO.

=========================================  ======================  ======================
figure                                     R31 (release 1.1)       R35 (release 1.2)
=========================================  ======================  ======================
top: setup WNS, SS / TT / FF               +25.3 / +164.1 /        +15.6 / +126.8 /
                                           +223.2 ps               +187.3 ps
top: hold WNS, SS / TT / FF                +32.2 / +19.5 /         +25.3 / +15.3 /
                                           +11.1 ps                +10.1 ps
top: output hold WNS at FF                 +40.3 ps                +32.2 ps
top: port registers' window, SS / TT / FF  33.1 / 29.4 / 27.1 ps   26.1 / 26.0 / 25.1 ps
top: mean clock arrival of the port        478 / 300 ps            557 / 334 ps
registers, SS / FF
top: tap-to-tap, flat timing, SS / FF      12.6 / 12.1 ps          14.9 / 12.5 ps
top: hold cells                            12,848                  12,370
top: cell area                             5,544.9 um2             5,522.6 um2
top: power at TT, workload run             303.4 mW                303.5 mW
top's own cells: power, hold cells' part   23.3 mW, 1.90 mW        23.4 mW, 1.86 mW
top's clock buffers and gates              4.92 mW                 4.97 mW
top: drop, VDD / VSS                       0.51 / 0.80%            0.46 / 0.83%
flat: setup into the tiles at SS           +46.7 ps                +18.1 ps
flat: setup and hold, worst                +14.3 / +11.2 ps        +14.3 / +10.1 ps
tile: setup, hold, power, area             +14.3 ps, +8.4 ps,      the same
                                           17.00 mW, 4,098.8 um2
tile: stage balance                        104.6 ps                98.2 ps
hand-off view check                        fails at 192 values     passes
=========================================  ======================  ======================

R31's top figures were timed on the tile's views of release 1.1, which asked too little
setup at the tile's inputs. The power split comes from the per-instance report of the
top's power check (``build/signoff/rtu_top/power/instances.tsv``): hold cells are the
cells named ``hold<N>``, the clock network the clock buffers, tap delay buffers and
clock gates.

The paths from the SRAM into the tiles now bind among the top's paths into the tiles
(+18.1 ps in flat timing, to tile 0's matrix register), and the SRAM's write data at the
top (+15.6 ps at sign-off). The top's clock tree reaches the port registers 79 ps later at
SS than R31's, with more BUFx4 and BUFx8 cells on its upper levels. It was left as the tree builder
made it, since a tree of BUFx12 alone (R33) gave a worse layout.

The hand-off view check passed: the abstract matches the routed DEF and the pin map
(3,987 signal and 2 supply pins), and every view value lies within its margin at SS, FF
and TT. At the scan inputs into the tiles the views ask between 0.39 ps less and 1.09 ps
more setup than flat timing finds.

Project checks: flat timing passes in func and shift at SS and FF; the broadcast
registers drive at most 26 loads; the SLVT share is 33.2% in the tile and 2.8% at the
top, with the RVT cells counted among all cells; the hold-cell check passes at both
levels; the floorplan checks, four-state runs on the RTL and the routed netlist, scan
flush of all 34 chains, latency and throughput on the RTL and the routed netlist, the
pin map, the bump sources and the mutant proofs pass.

Not part of this run: CI, and a comparison of the hand-off SPEF with sign-off's own
extraction.
