======================================================
R47: release 1.4's candidate, not signed off (7b233ba)
======================================================

``make signoff`` of commit 7b233ba, in a fresh clone beside the specification's lock
folder with an empty build folder, rebuilt both levels from committed files, in 106
minutes from 17:10 UTC, ran the whole sign-off of each level and every project check. The tile
gave SIGNOFF PASS (27 checks). The top gave **SIGNOFF FAIL** on two checks of its 29:
``clocks``, where 25 of the 3,843 port registers lie outside the window of 5% of the
period around the mean at SS (20 at TT, 8 at FF), and ``goals``, where four of the
release's bounds were missed. Every other check passed, ``lock``, ``slack``, ``equiv``,
``rtl``, ``crossings``, ``drc``, ``lvs`` and ``ir`` among them. The top's layout is
R44's, rebuilt the same (14,271 hold cells).

Of the project's checks, these passed: fanout (at most 26 loads), the tile's stage balance
(98.2 ps), the SLVT shares (tile 33.2%, top 0.7%), the tile's hold cells (1,184), the
floorplan checks of both levels, four-state on the RTL and the routed netlists,
``four-state-powerup-order`` on the routed top, ``powerup-request`` (2008 of 2008 runs),
the scan flush of all 34 chains, latency and throughput on the RTL and the routed netlist,
the hand-off views (abstract and three corners) and the mutant proofs. Three failed: the
top's hold cells (14,271 against 10,500); flat timing, whose func session at SS misses
setup by 16.5 ps (total -858.5 ps) on the ``fill_data`` inputs into the fill data
register in the north band, where sign-off's own ``slack`` passed with +4.0 ps (flat
timing's hold is met, +11.6 ps at FF, and its tap-to-tap is 8.4 ps at SS and 12.7 ps at
FF); and the pin map, whose committed file still named release 1.3's DEF in its header
line, the pins being the same (regenerated in b39fcaf). Excerpts are in
``reports/rtu_tile_signoff_R47.txt``, ``reports/rtu_top_signoff_R47.txt`` and
``reports/checks_R47.txt``.

``make handoff`` then wrote the views; their checksums are in ``reports/handoff_R47.txt``.

=============================================  ======================  ======================
figure (sign-off's unless named)               R47, release 1.4 cand.  R38, release 1.3
=============================================  ======================  ======================
top's registers, mean arrival SS / TT / FF     458.4 / 363.3 / 309.9   556.7 / 415.1 / 333.6
  goal at SS: at most 450 ps                   **missed**
tiles' clock pins, mean SS / FF (OpenSTA)      302.5 / 220.0 ps        366.7 / 225.4 ps
west strip, mean SS / FF (OpenSTA)             453.6 / 306.5 ps        558.3 / 333.5 ps
east strip, mean SS / FF (OpenSTA)             471.3 / 314.5 ps        542.0 / 330.7 ps
middle band, mean SS / FF (OpenSTA)            488.7 / 335.2 ps        550.8 / 336.8 ps
SRAM's clock pin, SS / FF (OpenSTA)            327.2 / 240.6 ps        361.7 / 227.2 ps
tap-to-tap, the ECO's estimate SS / FF         8.5 / 12.7 ps           14.9 / 12.5 ps
tap-to-tap, flat timing SS / FF                8.4 / 12.7 ps           14.9 / 12.6 ps
port registers' window, SS / TT / FF           143.6 / 108.5 / 87.7    26.0 / 26.0 / 25.1 ps
  limit: 45.5 ps                               **failed**
hold cells (``hold_cells.py``)                 14,271                  12,370
  behind input buffers                         10,304                  7,519
  behind scan flops' inverters                 2,790                   3,711
  the rest                                     1,177                   1,140
  goal: at most 10,500                         **missed**
clock buffers and gates, TT, workload          6.24 mW                 4.97 mW
  goal: at most 4.97 mW                        **missed**
power at TT, workload run                      304.95 mW               303.45 mW
  goal: at most 303.5 mW                       **missed**
top's cell area                                5,707.0 um2             5,522.8 um2
  goal: at most 5,522.8 um2                    **missed**
setup, func, SS / TT / FF                      +4.0 / +126.5 / +197.1  +15.6 / +126.8 / +187.2
hold, func, SS / TT / FF                       +37.0 / +19.5 / +4.4    +25.3 / +15.3 / +10.1
IR drop, VDD / VSS                             0.51 / 0.94%            0.46 / 0.83%
=============================================  ======================  ======================

The mean arrivals by group and at the pins were taken with OpenSTA (and the layout tool
for the pins) from each top's final DEF and SPEF with the top's constraints in mode
``func``; hold cells were traced back from each cell to the first cell that is not a hold
cell, as in R31.

The distribution brings the tiles' pins 64 ps earlier at SS than the builder's tree did,
but not the 150 ps that the plan derived, and it costs clock power: the wide wires' and
the big inverters' load, and the chains, take 1.27 mW more than the builder's 546
buffers. The registers outside the window are those on the taps' own trees that are not
behind a clock gate (lane 7's ``lane_pending`` at 602 ps against a mean of 458 ps at SS):
the builder had balanced them against the tile's pin before the script put the pin back
onto the tap. The input buffers' hold cells rose by 2,785: the north half's tiles come 30
to 55 ps after the south half's, the post-route ECO delays the early tiles to meet them,
and the early and late arrivals at a tile's pin lie some 65 ps apart at SS, against about
40 ps in R38, so the ray inputs' hold windows are wider. The cause of the north half's
lateness was not found (R43 to R46).

R48, after this run, put the registers of the taps' own trees on the node of their tap's
tree that meets their tile, as the gates are (7d45a12). Rebuilt with ``make top-final``,
the top's registers lay from 431.7 to 531.9 ps at SS around a mean of 460.0 ps (OpenSTA;
R47: 426.1 to 602.0 around 458.4), with 13,756 hold cells and 5,893.3 um2 by the flow's
count. Sign-off was not run on R48, so its port window is not judged.

The pictures ``images/R47_top_clock.png`` (the column) and ``images/R47_top_clock_band.png``
(the middle band) show R47's clock nets alone, drawn by ``flow/image.tcl`` with
``FLOW_IMAGE_NETS=clock`` (``make top-clock-image``) from its final DEF; the tiles'
abstracts cover the column.

Not met in this release, and listed in the README: the port registers' window, and the
goals on the registers' mean arrival, hold cells, clock power, power and cell area.
Release 1.3 (fc7b3b4, R38) stays the released design.
