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

*Left, the routed top of run R35, release 1.2 (125.17 x 991.44 um): tiles 0 to 7 above
the middle band, the SRAM on its west side, tiles 8 to 15 below, the long nets on M7 over
the west strip and the tiles. Right, the routed tile of run R35, the same layout as R31's (114.21 x 56.16 um). Both
made by `make tile-final-image top-final-image` and reduced to 256 colours (the tile also
to 1,000 pixels wide) for the repository.*

**Release 1.2 is commit b807635; release 1.1 is commit 7ff46d6 and release 1.0 commit
159fa14.** Release 1.2 writes the tile's timing views as sign-off times the tile: release
1.1's views asked up to 35 ps too little setup at the tile's inputs, because the routing
stages' timing aim, kept in the tile's database, read late data 6% fast. The top built on
the corrected views needed a better tap balance in its post-route ECO. Its `make
signoff` from a clean clone (run R35) gives SIGNOFF PASS for the tile and for the top,
with the goals for cell area, power and hold cells met, and every project check passes
(flat timing, floorplan, fanout, stage balance, SLVT, hold cells, four-state on the RTL
and the routed top, scan flush, latency and throughput on the RTL and the routed netlist,
pin map, bump sources, the hand-off views, mutant proofs). One of the specification's
targets is not met and stays open: the top's utilization, 33.4% against 52%, which the
specification shows cannot be reached with the SRAM at R0 (bound 46.4%). See
[Release](#release).

## Targets

Figures name the run in [runs/](runs/README.rst) and the commit they come from. Sign-off
figures are the sign-off command's; flow figures are the layout stages' own.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | tile: sign-off setup slack +14.3 ps; top: +15.6 ps at SS, met at TT and FF (R31, on the tile's views of release 1.1: +25.3 ps) | R35 b807635 |
| hold at SS, TT and FF | met | tile: +8.4 ps; top: +10.1 ps, outputs +32.2 ps (R31: +11.1 and +40.3 ps) | R35 b807635 |
| flat timing across the hierarchy, func and shift | met at SS and FF | met in func and shift at SS and FF: setup +14.3 ps (func, SS), hold +10.1 ps (func, FF); the paths from the top into the tiles +18.1 ps, the SRAM to tile 0's matrix register (R31: +14.3, +11.2 and +46.7 ps) | R35 b807635 |
| tap-to-tap skew of the tiles' clock pins | at most 20 ps at SS and FF | 14.9 ps at SS, 12.5 ps at FF in flat timing, by delay buffers at the tiles' clock pins in the post-route ECO (R32, before the ECO's joint sizing: 30.0 and 11.7; R31: 12.6 and 12.1) | R35 b807635, R32 |
| port registers' clock window | 5% of the period around the mean | top: 26.1 ps at SS, 26.0 ps at TT, 25.1 ps at FF from the mean; tile: 12.5 ps at SS (R31 top: 33.1 ps at SS) | R35 b807635 |
| configuration clock | 5 ns, asynchronous | met at sign-off; its port registers within 8.2 ps of their mean | R35 b807635 |
| latency, port to port | one value, at most 20 cycles | 12 for every pair, on the RTL and on the routed netlist | F01 f8b6b8a, R35 b807635 |
| throughput | 16 pairs a cycle less fill cycles | 15.75 pairs a cycle at a fill fraction of 1/64 (1.000 of the bound), on the RTL and on the routed netlist | F01 f8b6b8a, R35 b807635 |
| lanes | 12 to 16, nearest 460,000 cells | 16 (the tile 27,567 cells, the top's own 17,537, by the sign-off's count after synthesis) | R01 f8b6b8a, R35 b807635 |
| tile stage balance | at most 182 ps | 98.2 ps, routed, with the final stage timed by the tables (R31: 104.6 ps; R25: 20.0 ps); the stage from R3 to R4 runs ahead on SLVT cells (see Status) | R35 b807635, R32 |
| fanout of rotation, exponent, error-bound registers | at most 32 loads | at most 26, routed | R35 b807635 |
| SLVT share | at most 35% of cells | tile 33.2%, top 2.8%, routed, RVT hold cells counted among the cells (tile 1,121, top 15,298) | R35 b807635 |
| utilization | tile 60%, top 52% | tile 64.3%, top 33.4% routed (R25: 41.7%, with 2,945 um2 of hold cells where R35 has 1,079); with the SRAM at R0 the top's bound is 46.4% (specification, Floorplan) | R35 b807635, R19 |
| channels between tiles | at most 10 um | 0 (tiles abut) | R35 b807635 |
| outline | about 1:8; die_area_um2 at most 124,101 from the RTL freeze | 125.17 x 991.44 um (124,101 um2), 1:7.9 | R35 b807635 |
| routing layers | tile M1-M6, top M1-M7, M8-M9 power | tile signals M2-M5 with M6 for its supply pins; top M2-M7 | R11, R35 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.32% VDD, 0.32% VSS; top 0.46% VDD, 0.83% VSS, fed at the bumps | R35 b807635 |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers at both levels; LVS passes (traced) | R35 b807635 |
| RTL coverage | 90% of lines and branches | top 100% of 369 lines and 137 branches; tile 100% of 215 lines and 72 branches | R35 b807635 |
| mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20, tile 28 of 30 and 20 of 20; the survivors are proved equivalent | F06 e429301, R35 b807635 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF PASS | R35 b807635 |

Goals of release 1.1, kept in release 1.2, in the project's sign-off configurations and
the hold-cell check (not the specification's limits):

| goal | bound | R35, release 1.2 | R31, release 1.1 | R25, release 1.0 |
|---|---|---|---|---|
| hold cells, top | at most 17,000 | 12,370 (1,079 um2, 19.5% of its cells) | 12,848 (1,123 um2, 20.3%) | 34,999 (2,945 um2, 40.2%) |
| hold cells, each tile | at most 1,600 | 1,184 (102 um2, 2.5%) | 1,184 | 3,220 (256 um2, 5.9%) |
| cell area, top | at most 6,000 um2 | 5,522.6 um2 | 5,544.9 um2 | 7,321.3 um2 |
| cell area, tile | at most 4,200 um2 | 4,098.8 um2 | 4,098.8 um2 | 4,315.0 um2 |
| power at TT, workload run | at most 320 mW | 303.5 mW (hold cells 1.86 mW of the top's own 23.4 mW) | 303.4 mW (1.90 mW of 23.3 mW) | 331.0 mW (11.7 mW of 36.8 mW) |
| power of a tile | at most 17.7 mW | 17.00 mW (hold cells 0.16 mW) | 17.00 mW | 18.08 mW (0.82 mW) |

## Status

Closed: the specification and review tables, the bit-exact reference model and its tests
against exact arithmetic, the RTL of both levels (the top's changed once after the freeze
at 837c62f, with its reason from run R15: the group valid is registered once and each
lane qualifies its pair at rank 2), the top-level testbench (all 12 runs pass, 28 of 30
mutants caught, the other two proved equivalent), constraints by mode, the sign-off
configurations, the lane count, and the tile: routed, with views written from its
extracted wires one corner a session, and signed off.

Closed in the runs R18 to R25: the top's setup, hold and slew at every corner and mode
(the group valid at rank 2, the scan pins beside their chains, the fill registers by
their pins with their decoder held in the middle band, chains planned from legal places,
and a post-route ECO on wires extracted as sign-off extracts them), the port registers'
window, the functional scan budget, the tap-to-tap skew of the tiles' clock pins (R25, the third attempt), and the core scan chain's end beside its
pin (R25). The design review's third reading (CR-1 to CR-11) lists what was found in
the changed plan.

Closed in the runs R26 to R31 (release 1.1): the hold cells, cut at their causes to
12,848 in the top and 1,184 in each tile. The flow reads an output's hold as sign-off
does (the cause of the 20 ps that R25 noted), hold repair adds the RVT delay cell
HB3xp67, the scan chains are ordered by clock leaf after the tree, and the tile's routing
stages read coupling by the tables. The hand-off views of the top are read back by `make
handoff-views-check` (see [Release](#release)).

Closed in the runs R32 to R35 (release 1.2): the hand-off view check, which failed on
R31's views at the scan inputs into the tiles. The tile's final stage and views are now
timed by the tables alone, as sign-off times, where the routing stages' timing aim had
read late data 6% fast; the top's post-route ECO sizes the tiles' delay buffers for the
least spread at the worse corner and frees a repeater chain that still misses setup for
repair; and the layout tool's own commands and options stand in `tools/layout.tcl`.
The tile's stage balance was traced (98.2 ps against 182 ps): the stage from R3 to R4
runs about 50 ps ahead of the others because the placement stage's repair gave it most
of its SLVT cells, and the clock tree later left it the most slack (R32).

Open (also in `signoff/pending` with their figures, where a limit is involved):

* the top's utilization, 33.4% routed against 52% (R35; R25: 41.7%, before the hold
  cells were cut). With the SRAM at R0 the bound is 46.4% (specification, section
  Floorplan), and trials of the least strips and bands reached 40.8% (R19);
* the column's insertion delay, which sets most of an input's hold need (about a tenth
  of it at FF), is unchanged: 7,254 of the top's hold cells sit behind the ray and fill
  input buffers, about two an input bit (R31). Cutting it is a change of the clock
  structure and was not tried. R35's tree, built for the corrected views, is longer
  still: the port registers' mean arrival is 557 ps at SS, against 478 ps in R31;
* HB4xp67, the kit's longest delay cell, was never taken by hold repair when allowed,
  and why was not traced (R27);
* no SLVT is recovered after routing, so the tile's fast stage from R3 to R4 keeps its
  SLVT cells, and with them their leakage (R32);
* the unordered one-edge power-up of the two resets, a listed miss of the four-state
  check (`make four-state-powerup-order` fails; interface, section Resets, gives the
  order that the check passes with).

## Release

Release 1.2 is commit b807635. `make signoff` ran from a fresh clone of it beside the
specification's lock folder, with an empty build folder (run R35,
[record](runs/R35_release_1_2.rst)): the tile's and the top's whole sign-off runs give
SIGNOFF PASS with `lock` passed, the goals are met, and every project check passes,
the hand-off view check among them (`make signoff: every sign-off run and project check
passed`, 1 h 54 min). `make handoff` in that clone wrote the hand-off views; their
checksums are in `runs/reports/handoff_R35.txt`, and
[doc/integration.rst](doc/integration.rst) says how each was made and checked, with
R35's figures. Excerpts of the sign-off reports, flat timing, the project's checks and
the hand-off view check of the run are in `runs/reports/` (`*_R35.txt`). The tile's
layout is the same as R31's; its views, and the top built on them, are new. CI
(`.ci/run` with an empty HOME) passed in 14 minutes on commit 3593a04, which adds only
these records to b807635.

Release 1.1 is commit 7ff46d6 (run R31, [record](runs/R31_release_1_1.rst)). Its top
was signed off on the tile's views of that release, which asked too little setup at the
tile's inputs (R32); flat timing of R31, which reads the tiles' netlists, met setup by
14.3 ps and the paths into the tiles by 46.7 ps, and its hand-off view check failed at
the tiles' scan inputs.

Release 1.0 is commit 159fa14 (run R25, [record](runs/R25_release_1_0.rst)), with the
same sign-off verdicts, 34,999 hold cells in the top and 3,220 in each tile; it stays
buildable from its commit.

## Use

    make ci            # what CI runs: model tests, bench, coverage and mutants,
                       # tile and top through placement, equivalence, early sign-off,
                       # floorplan, fanout, four-state and scan flush checks, and the
                       # proofs of the equivalent mutants
                       # (15 minutes on a fresh clone with an empty HOME at commit
                       # 7ff46d6, release 1.1, passing)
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
which also says which tool runs each step. The layout scripts use OpenROAD's commands,
and reach the layout tool's own through the procedures in `tools/layout.tcl`.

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
