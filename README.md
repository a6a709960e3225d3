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

*Left, the routed top of run R31, release 1.1 (125.17 x 991.44 um): tiles 0 to 7 above
the middle band, the SRAM on its west side, tiles 8 to 15 below, the long nets on M7 over
the west strip and the tiles. Right, the routed tile of run R31 (114.21 x 56.16 um). Both
made by `make tile-final-image top-final-image` and reduced to 256 colours (the tile also
to 1,000 pixels wide) for the repository.*

**Release 1.1 is commit 7ff46d6; release 1.0 is commit 159fa14.** Release 1.1 takes the
hold cells out at their causes: 12,848 in the routed top and 1,184 in each tile, against
34,999 and 3,220 in release 1.0. Its `make signoff` from a clean clone (run R31) gives
SIGNOFF PASS for the tile and for the top, with the release's goals for cell area and
power met, and every project check passes (flat timing, floorplan, fanout, stage balance, SLVT, hold cells, four-state on the RTL and the routed top, scan flush, latency and throughput on the RTL and the routed netlist, pin map, bump sources, mutant proofs). One of the specification's targets is not met and stays
open: the top's utilization, 33.5% against 52%, which the specification shows cannot be
reached with the SRAM at R0 (bound 46.4%). The hand-off view check, which came after
the release commit, fails on R31's views at the tiles' scan inputs by up to 9.6 ps and
is listed as open. See [Release](#release).

## Targets

Figures name the run in [runs/](runs/README.rst) and the commit they come from. Sign-off
figures are the sign-off command's; flow figures are the layout stages' own.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | tile: sign-off setup slack +14.3 ps; top: +25.3 ps at SS, met at TT and FF (R25: +30.6 and +15.1 ps) | R31 7ff46d6 |
| hold at SS, TT and FF | met | tile: +8.4 ps; top: +11.1 ps, outputs +40.3 ps (R25: +10.4 and +10.0 ps) | R31 7ff46d6 |
| flat timing across the hierarchy, func and shift | met at SS and FF | met in func and shift at SS and FF: setup +14.3 ps (func, SS), hold +11.2 ps (func, FF); the paths from the top into the tiles +46.7 ps (R25: +15.3, +10.0 and +31.4 ps) | R31 7ff46d6 |
| tap-to-tap skew of the tiles' clock pins | at most 20 ps at SS and FF | 12.6 ps at SS, 12.1 ps at FF in flat timing, by delay buffers at the tiles' clock pins in the post-route ECO (R25: 15.4 and 13.9; R23, without them: 30.5 and 28.4) | R31 7ff46d6, R24, R23 |
| port registers' clock window | 5% of the period around the mean | top: 33.1 ps at SS, 29.4 ps at TT, 27.1 ps at FF from the mean; tile: 12.5 ps at SS (R25 top: 30.4 ps at SS) | R31 7ff46d6 |
| configuration clock | 5 ns, asynchronous | met at sign-off; its port registers within 4.1 ps of their mean | R31 7ff46d6 |
| latency, port to port | one value, at most 20 cycles | 12 for every pair, on the RTL and on the routed netlist | F01 f8b6b8a, R31 7ff46d6 |
| throughput | 16 pairs a cycle less fill cycles | 15.75 pairs a cycle at a fill fraction of 1/64 (1.000 of the bound), on the RTL and on the routed netlist | F01 f8b6b8a, R31 7ff46d6 |
| lanes | 12 to 16, nearest 460,000 cells | 16 (the tile 27,567 cells, the top's own 17,432, by the sign-off's count after synthesis) | R01 f8b6b8a, R31 7ff46d6 |
| tile stage balance | at most 182 ps | 104.6 ps, routed (R25: 20.0 ps); the rise was not traced (see Status) | R31 7ff46d6 |
| fanout of rotation, exponent, error-bound registers | at most 32 loads | at most 26, routed | R31 7ff46d6 |
| SLVT share | at most 35% of cells | tile 33.2%, top 2.7%, routed, RVT hold cells counted among the cells (tile 1,121, top 15,980) | R31 7ff46d6 |
| utilization | tile 60%, top 52% | tile 64.3%, top 33.5% routed (R25: 41.7%, with 2,945 um2 of hold cells where R31 has 1,123); with the SRAM at R0 the top's bound is 46.4% (specification, Floorplan) | R31 7ff46d6, R19 |
| channels between tiles | at most 10 um | 0 (tiles abut) | R31 7ff46d6 |
| outline | about 1:8; die_area_um2 at most 124,101 from the RTL freeze | 125.17 x 991.44 um (124,101 um2), 1:7.9 | R31 7ff46d6 |
| routing layers | tile M1-M6, top M1-M7, M8-M9 power | tile signals M2-M5 with M6 for its supply pins; top M2-M7 | R11, R31 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.32% VDD, 0.32% VSS; top 0.51% VDD, 0.80% VSS, fed at the bumps | R31 7ff46d6 |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers at both levels; LVS passes (traced) | R31 7ff46d6 |
| RTL coverage | 90% of lines and branches | top 100% of 369 lines and 137 branches; tile 100% of 215 lines and 72 branches | R31 7ff46d6 |
| mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20, tile 28 of 30 and 20 of 20; the survivors are proved equivalent | F06 e429301, R31 7ff46d6 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF PASS | R31 7ff46d6 |

Goals of release 1.1, in the project's sign-off configurations and the hold-cell check
(not the specification's limits):

| goal | bound | R31 | R25, release 1.0 |
|---|---|---|---|
| hold cells, top | at most 17,000 | 12,848 (1,123 um2, 20.3% of its cells) | 34,999 (2,945 um2, 40.2%) |
| hold cells, each tile | at most 1,600 | 1,184 (102 um2, 2.5%) | 3,220 (256 um2, 5.9%) |
| cell area, top | at most 6,000 um2 | 5,544.9 um2 | 7,321.3 um2 |
| cell area, tile | at most 4,200 um2 | 4,098.8 um2 | 4,315.0 um2 |
| power at TT, workload run | at most 320 mW | 303.4 mW (hold cells 1.90 mW of the top's own 23.3 mW) | 331.0 mW (11.7 mW of 36.8 mW) |
| power of a tile | at most 17.7 mW | 17.00 mW (hold cells 0.16 mW) | 18.08 mW (0.82 mW) |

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

Open (also in `signoff/pending` with their figures, where a limit is involved):

* the top's utilization, 33.5% routed against 52% (R31; R25: 41.7%, before the hold
  cells were cut). With the SRAM at R0 the bound is 46.4% (specification, section
  Floorplan), and trials of the least strips and bands reached 40.8% (R19);
* the column's insertion delay, which sets most of an input's hold need (about a tenth
  of it at FF), is unchanged: 7,254 of the top's hold cells sit behind the ray and fill
  input buffers, about two an input bit. Cutting it is a change of the clock structure
  and was not tried;
* HB4xp67, the kit's longest delay cell, was never taken by hold repair when allowed,
  and why was not traced (R27);
* the tile's stage balance rose from 20.0 to 104.6 ps (limit 182 ps). The stage with
  the most slack (R3 to R4) is now 100 ps faster than the rest; we take it that the
  tile's repair, which now reads coupling by the tables, no longer slows that stage, but
  this was not traced;
* the hand-off view check fails on R31: the top's views ask up to 9.6 ps (SS) less setup
  at the 32 scan inputs that enter the tiles' chains than flat timing finds (2 ps
  allowed). The top's views are written with the tile's timing view, which reads that
  path faster than the tile's netlist does; not traced further, and the check stays in
  `make signoff` as a listed miss;
* the unordered one-edge power-up of the two resets, a listed miss of the four-state
  check (`make four-state-powerup-order` fails; interface, section Resets, gives the
  order that the check passes with).

## Release

Release 1.1 is commit 7ff46d6. `make signoff` ran from a fresh clone of it beside the
specification's lock folder, with an empty build folder (run R31,
[record](runs/R31_release_1_1.rst)): the tile's and the top's whole sign-off runs give
SIGNOFF PASS with `lock` passed, the goals of the release are met, and every project
check passes (`make signoff: every sign-off run and project check passed`, 1 h 27 min).
CI (`.ci/run`, empty HOME) passed on the same commit in 15 minutes. `make handoff` in
that clone wrote the hand-off views; their checksums are in
`runs/reports/handoff_R31.txt`, and [doc/integration.rst](doc/integration.rst) says how
each was made and checked, with R31's figures. The hand-off view check (`make
handoff-views-check`, commit ba8e65f, after the release commit) read the top's abstract
and timing views of R31 in that clone. The abstract matches the routed DEF and the pin map
(3,987 signal and 2 supply pins), and of 15,820 timing values a corner all but 192 lie
within their margins: at the 32 scan inputs that enter the tiles' chains the views ask
3.7 ps (FF) to 9.6 ps (SS) less setup than flat timing finds, against 2 ps allowed on
that side, so the check fails (see Status). Its sessions first stopped on the
constraints of 7ff46d6, whose flow-only output-hold step assumed the layout tool's
timer; commit ef2bd80 mends that for OpenSTA's own sessions, and the layout flow and
sign-off's modes read the same constraints as before. Excerpts of the sign-off reports, flat
timing and the project's checks of the run are in `runs/reports/` (`*_R31.txt`).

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
