===================================================
R13: the top with coupling read by the tables alone
===================================================

Made with ``make top-final`` at 8 threads on commit b9f3427 (the tile was made again in
the same call and came out byte for byte as in R11), then ``signoff run
signoff/rtu_top.toml -j 8 --record``.

What changed from R12: the routing stages read coupling by the tables alone
(their timing aim, now in ``tools/layout.tcl``), the flow times the scan pins at the core clock, the
top keeps its port buffers, and the clock-crossing exceptions each carry a comment. The
sign-off configuration allows the 30 unread reg_wdata bits.

=========================  ==================  ==================
figure                     R12                 R13
=========================  ==================  ==================
cells (top only)           64,840              53,963
cell area                  8,042.6 um2         6,761.5 um2
utilization, routed        44.0%               38.0%
SLVT share                 13.0%               9.8%
flow's setup WNS           -614.6 ps           -205.9 ps
flow's hold WNS            -205.2 ps           -20.3 ps
sign-off setup, SS func    -987 ps, 329 ends   -273 ps, 433 ends
sign-off setup, TT func    -503 ps, 17 ends    -29 ps, 3 ends
sign-off hold, worst       -97 ps, 705 ends    -24 ps, 192 ends
IR drop VDD / VSS          5.36% / 5.38%       5.33% / 6.35%
=========================  ==================  ==================

The flow and sign-off now agree to within about 70 ps on setup. What fails at SS:

==========================================  ========  =========
paths                                       failing   worst
==========================================  ========  =========
matrix broadcast, SRAM to the tiles         337       -273 ps
SRAM write data, north band to the SRAM     52        -251 ps
scan pins to and from the tiles             30        -201 ps
other (fill index and enables)              27        -139 ps
==========================================  ========  =========

The matrix and write-data nets each cross half the column. Repair built them from
about twenty BUFx2 and BUFx3 cells of about 40 ps each, so the worst broadcast takes
845 ps from the SRAM's output to lane 0's pin, where a strong repeated wire on M7
would take about 300 ps. The SRAM is clocked at the tap of the tile beside it, about
90 ps ahead of the top's registers, which helps the broadcast and costs the write
data the same. The next step is a broadcast and write-data tree of our own, with
strong repeaters placed in the west strip and the nets held to M6 and M7, ahead of
repair.

The run's verdict is SIGNOFF FAIL. Apart from the open rows of ``signoff/pending``
that this run replaces, the failing items are:

* ``slack``: the setup figures above, and hold by up to 24 ps at FF (192 ends, mostly
  scan inputs of the west strip's rank-1 registers);
* ``ir``: 5.33% on VDD and 6.35% on VSS against 1.5%, fed over the 40 M8 pin shapes;
* ``drc``: 2,560 V1.S.1 markers in the 260 windows that the deck drew, all in the top's
  own rows of the middle and north bands;
* ``equiv`` and ``rtl``: they did not run in this call, since a configuration entry that
  named the tiles' scan_in pins as inserted is refused (inserted ports are the top's
  own). On the same layout, ``signoff run signoff/rtu_top.toml --only equiv,rtl`` then
  gave 16 tiles' scan_in pins that differ from the netlist and the RTL, because the
  layout stitches the chains through the tiles, and 8 registers of the register file
  and sequencer whose next states stay undecided while that difference stands.

The port skew of R12 (50 ps in the east strip) is gone: every port register lies within
the 45 ps window. The clock-crossing exceptions now pass, and so do structure and
electrical.

Flat timing across the hierarchy (``make flat-timing``: both routed netlists, the top's
SPEF and the tile's SPEF on every copy, one corner and mode a session, in four slices of
four tiles) agrees with sign-off:

==================  ===============  ==============
func                SS               FF
==================  ===============  ==============
setup WNS           -254.9 ps        +117.3 ps
hold WNS            -3.6 ps          -20.3 ps
inside the tiles    +29.8 / +24.3    met
tap-to-tap skew     85.0 ps          61.0 ps
==================  ===============  ==============

The tiles' registers meet the top's on average (10.5 ps apart at SS), but the tiles
differ from each other: lanes 8 to 15 are clocked about 50 ps earlier than lanes 0 to
7, so the tap-to-tap skew is four times the 20 ps of the design review (DR-9). The
builder balanced the tile pins as sinks among many others; the plan's own binary west
tree is still to be built. The shift sessions cannot be judged: with scan_en held at 1
the timer drops the kit clock gate's rising clock arc, so most registers see only the
falling edge, and the check stops with exit 2. Key lines are in
`reports/flat_timing_R13.txt`_.

The project's checks on the routed levels of this run all pass: the scan flush of the
routed netlists (``make scan-flush-routed``: both tile chains and all 34 top chains,
with the tiles' own netlists inside), the four-state run after reset, the latency and
throughput from the bench's figures (``make perf-check``: latency 12, 15.75 pairs a
cycle), SLVT share (top 9.8%), and the floorplan check of the routed top (no misses,
tiles abut).

The verdict lines are in `reports/rtu_top_signoff_R13.txt`_, and the figures in
``runs/signoff.csv``. The picture of this layout is ``doc/images/rtu_top_routed.png``.

.. _reports/rtu_top_signoff_R13.txt: reports/rtu_top_signoff_R13.txt
.. _reports/flat_timing_R13.txt: reports/flat_timing_R13.txt
