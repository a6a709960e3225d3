# Archerfish-RTU

Archerfish-RTU is the ray transform and box-test unit of one shader core's ray-tracing
block. Every core clock it takes a group of up to 16 ray-node pairs that share one
instance, rotates each ray into the instance's frame with a matrix from a 256-entry cache,
tests it against the node's quantized child box with outward-rounded interval arithmetic,
and returns a hit flag and an entry distance for each pair exactly 12 cycles later. It is
a hierarchical ASAP7 macro: 16 identical lane tiles (`rtu_tile`) stacked north to south
around a middle band that holds the SRAM, inside the top level `rtu_top`, targeted at
1.1 GHz.

<img src="doc/images/rtu_top_routed.png" alt="routed top: 16 tiles and the SRAM in the middle band" height="400"> <img src="doc/images/rtu_tile_routed.png" alt="routed tile" height="200">

*Left, the routed top of run R13 (125.17 x 991.44 um): tiles 0 to 7 above the middle
band, the SRAM on its west side, tiles 8 to 15 below, the west strip's wiring on the
left. Right, the routed tile of run R11 (114.21 x 56.16 um). Both made by
`make tile-final-image top-final-image`.*

The design is **not signed off**. The tile is routed and signs off (SIGNOFF PASS, run
R11). The top is routed to GDS with no routing markers, and its whole sign-off run
fails on timing, IR drop, port skew and DRC; the open list below and `signoff/pending`
give each item.

## Targets

Figures name the run in [runs/](runs/README.rst) and the commit they come from. Sign-off
figures are the sign-off command's; flow figures are the layout stages' own.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | tile: sign-off setup slack +33 ps; top: -273 ps at SS (433 ends), -29 ps at TT, met at FF | R11 b696c35, R13 b9f3427 |
| hold at SS, TT and FF | met | tile: sign-off hold slack +10 ps; top: -24 ps at FF (192 ends) | R11 b696c35, R13 b9f3427 |
| flat timing across the hierarchy, func | met at SS and FF | setup -254.9 ps at SS, hold -20.3 ps at FF; shift mode cannot be timed flat | R13 b9f3427 |
| tap-to-tap skew of the tiles' clock pins | at most 20 ps at SS and FF | 85.0 ps at SS, 61.0 ps at FF | R13 b9f3427 |
| configuration clock | 5 ns, asynchronous | met at sign-off (R12) | R12 b696c35 |
| latency, port to port | one value, at most 20 cycles | 12 for every pair | F01 f8b6b8a, R11 b696c35 |
| throughput | 16 pairs a cycle less fill cycles | 15.75 pairs a cycle at a fill fraction of 1/64 (1.000 of the bound) | F01 f8b6b8a, R11 b696c35 |
| lanes | 12 to 16, nearest 460,000 cells | 16 (458,537 cells at synthesis) | R01 f8b6b8a |
| tile stage balance | at most 182 ps | 20.3 ps, routed | R11 b696c35 |
| fanout of rotation, exponent, error-bound registers | at most 32 loads | at most 26, routed | R11 b696c35 |
| SLVT share | at most 35% of cells | tile 33.4%, top 9.8%, routed | R11 b696c35, R13 b9f3427 |
| utilization | tile 60%, top 52% | tile 67.5%, top 38.0% routed (27.4% placed) | R11 b696c35, R13 b9f3427 |
| channels between tiles | at most 10 um | 0 (tiles abut) | R13 b9f3427 |
| outline | about 1:8; die_area_um2 at most 124,101 from the RTL freeze | 125.17 x 991.44 um (124,101 um2), 1:7.9 | R13 b9f3427 |
| routing layers | tile M1-M6, top M1-M7, M8-M9 power | tile signals M2-M5 with M6 for its supply pins; top M2-M7 | R11, R13 |
| static IR drop | 0.5% tile, 1.5% top | tile passes at sign-off; top 5.33% VDD, 6.35% VSS | R11 b696c35, R13 b9f3427 |
| RTL coverage | 90% of lines and branches | 100% and 100% | F03 f8b6b8a |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | F04 829dabf |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF FAIL | R11 b696c35, R13 b9f3427 |

## Status

Closed: the specification and review table, the bit-exact reference model and its tests
against exact arithmetic, the RTL of both levels (frozen at 837c62f, the RTL of every
routed run; a later change needs a reason from a report, a review or a failing test),
the top-level testbench (all 12 runs
pass, 28 of 30 mutants caught), constraints by mode, the sign-off configurations, the
lane count, and the tile: routed, with views written from its extracted wires one corner
a session, and signed off (R11).

Open, each also listed in `signoff/pending` with its figure:

* the top's timing at sign-off: the matrix broadcast and the SRAM's write data, each
  built by repair from small buffers over half the column, and the scan pins of the
  southern tiles (run R13);
* the top's IR drop and the V1.S.1 markers in its bands (R13);
* equivalence of the top's netlist, where the chains stitched through the tiles change
  16 tiles' scan_in pins (R13);
* the top's utilization, which the R0 SRAM and the narrow strips hold well under 52%;
* the tap-to-tap skew of the tiles' clock pins (85 ps at SS), which needs the plan's
  balanced west tree, and flat timing, whose shift mode the timer cannot judge (R13);
* three surviving mutants in the tile's RTL (two in the slab clip constant, one in the
  resolve stage's keep term), listed by the tile's sign-off run.

## Use

    make ci            # what CI runs: model tests, bench, coverage and mutants,
                       # tile and top through placement, equivalence, early sign-off,
                       # floorplan, fanout, four-state and scan flush checks
                       # (10 minutes on a fresh clone with an empty HOME at commit
                       # 8ee0c01, passing; the tile is now routed on the way)
    make               # both levels from their sources to GDS, in build/
    make signoff       # the same, then the whole sign-off run of the tile and of the
                       # top and the project's checks on the routed design; it runs
                       # them all and fails if any fails
    make handoff       # GDS, abstract, Liberty for SS, TT and FF, netlist, SPEF and
                       # constraints of each level, in build/handoff/
    make tile-final-image top-final-image   # pictures of the routed levels

`build/` can be a link to a folder elsewhere; every result is rebuilt from the committed
files, and a stage is redone when the content of one of its inputs changes.

The project needs the sign-off command `signoff`, which judges the design against the
specification's limits in `signoff/`, and the tools named in [tools/](tools/README.rst),
which also says which tool runs each step. The layout scripts use OpenROAD's commands.

## Contents

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, test plan |
| model/ | the bit-exact reference model and its tests |
| rtl/ | SystemVerilog of the top and the tile |
| tb/, tests/cases/ | the top-level testbench and the vectors that the model generates for it |
| constraints/ | SDC of each level, for the modes func and shift |
| flow/, scripts/ | layout scripts and the project's own checks |
| tools/ | synthesis script and tool commands |
| signoff/ | sign-off configurations, the specification's limits, open items |
| runs/ | the run table and its records |
