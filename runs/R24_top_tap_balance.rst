==============================================================
R24: the tiles' clock pins balanced by delay pads in the ECO
==============================================================

Made with ``make tile-views`` and ``make top-final`` at the Makefile's thread counts (tile
4, top 8) on commit 2749f3a, on a machine whose build folder started empty; the tile came
out with the same sign-off figures as R23's (setup +30.6 ps, hold +10.4 ps, 18.075 mW).
Then ``signoff run signoff/rtu_tile.toml -j 4`` (SIGNOFF PASS), ``signoff run
signoff/rtu_top.toml --only slack,electrical -j 4``, ``make flat-timing`` and the routed
floorplan, fanout, balance, SLVT, pin map and bump checks on the same layouts. This is
the third attempt at the tap-to-tap target, after the tree builder's tree (R15, R23) and
the planned trunks built by a script (R21).

What changed from R23:

* The post-route ECO times each tile's registers as the arrival at its clock pin plus
  the tile view's own tree path at that pin's slew, on the wires extracted as sign-off
  extracts them (``flow/taps.tcl``). On R23's layout that estimate matched the mean
  register arrival of each tile in flat timing to within 0.5 ps.
* Ahead of the first repair it puts zero, one or two delay buffers (BUFx2 to BUFx12, L
  and SL) before each tile's clock pin, so that every tile meets the latest tile at both
  SS and FF, and moves small cells within 4 um aside so that the buffers sit at the
  pins. After the first route it sizes the buffers again on their routed wires, repairs
  setup and hold once more on those wires, and routes the touched nets again.
* The final stage writes its SPEF by the same extraction (OpenROAD with the cut
  resistances) in place of the layout tool's own.

=====================================  ==================  ==================
figure                                 R23                 R24
=====================================  ==================  ==================
tap-to-tap, ECO's estimate, SS / FF    (30.8 / 26.1)       4.8 / 8.0 ps
tap-to-tap, flat timing, SS / FF       30.5 / 28.4 ps      not measured
delay buffers at the tiles' pins       0                   20
cells (top only)                       60,000              59,726
cell area                              7,493 um2           7,489 um2
utilization, routed                    41.4%               41.4%
flow's setup / hold WNS (final)        0.0 / 0.0 ps        0.0 / 0.0 ps
sign-off setup, SS func                +20.7 ps            +2.0 ps
sign-off hold, worst                   +8.4 ps             +9.9 ps (FF)
=====================================  ==================  ==================

The R23 column's estimate is the ECO's first report on R24's routed layout before any
buffer went in (``eco_taps_before.tsv``), which is the same layout up to the route stage.
The ECO's steps: 30.8 and 26.1 ps before; 7.3 and 7.8 ps after the first route; 4.8 and
8.0 ps after the buffers were sized again (9 of 20 resized). The first repair found 404
hold ends within the margin and added 6,184 hold cells, and the first route left 38
markers; the second repair resized 5 cells for 15 setup ends within the margin and added
1,016 hold cells for 3 hold ends, 2,164 nets were routed again, and 0 markers were left.
A trial of this run without the second repair (its logs were lost with its machine and
it is not counted) left the SRAM's write data 8.6 ps short at SS.

Sign-off's slack and electrical checks pass on the routed top: setup +2.0 ps at SS
(``u_sequencer.ram_wdata[75]`` to the SRAM's ``wd_in[75]``), hold +9.9 ps at FF. The
whole run of the top was not made on this layout.

Two project checks failed on it, and both were fixed before the next run:

* Flat timing stopped in every session: the unread register write data inputs have no
  wire in OpenROAD's extraction, and the check's annotation step could not follow a
  port (commit 8cf10eb). One session repeated by hand with the fix (func, SS, the first
  slice) gave setup +2.0 ps, hold +20.8 ps and +11.5 ps on the paths from the top into
  the tiles; the tap-to-tap figure needs every slice and was not formed.
* The floorplan check found chain 32's last flop 121 um from ``scan_out[32]`` (at most
  28 um): the chain was planned to end at the middle band's south-west corner, where no
  register of the core domain sits. The pin moved beside the SRAM's lowest write data
  pin, and the chain ends on the flop nearest it (commit 159fa14, design review CR-8).

The routed tile's fanout (at most 26 loads) and stage balance (20.0 ps between the
slowest and fastest stage, R23: 23.7 ps, now on the final stage's OpenROAD extraction),
the SLVT share (tile 32.7%, top 2.2%), the tile's floorplan check, the pin map and the
bump sources passed.
