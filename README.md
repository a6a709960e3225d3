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

*Left, the routed top of run R25, release 1.0 (125.17 x 991.44 um): tiles 0 to 7 above
the middle band, the SRAM on its west side, tiles 8 to 15 below, the long nets on M7 over
the west strip and the tiles. Right, the routed tile of run R11 (114.21 x 56.16 um), which
R25 rebuilt with the same sign-off figures. Both made by `make tile-final-image
top-final-image`.*

**Release 1.0 is commit 159fa14.** Its `make signoff` from a clean clone (run R25) gives
SIGNOFF PASS for the tile and for the top, and every project check passes (flat timing, floorplan, fanout, stage balance, SLVT, four-state on the RTL and the routed top, scan flush, latency and throughput on the RTL and the routed netlist, pin map, bump sources, mutant proofs). One of the specification's targets is not
met and stays open: the top's utilization, 41.7% against 52%, which the specification
shows cannot be reached with the SRAM at R0 (bound 46.4%). See [Release](#release).

## Targets

Figures name the run in [runs/](runs/README.rst) and the commit they come from. Sign-off
figures are the sign-off command's; flow figures are the layout stages' own.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | tile: sign-off setup slack +30.6 ps; top: +15.1 ps at SS, met at TT and FF (R23: +20.7 ps; R17: -196 ps) | R25 159fa14 |
| hold at SS, TT and FF | met | tile: +10.4 ps; top: +10.0 ps (R23: +8.4 ps; R17: -41 ps) | R25 159fa14 |
| flat timing across the hierarchy, func and shift | met at SS and FF | met in func and shift at SS and FF: setup +15.3 ps (func, SS), hold +10.0 ps (func, FF); the paths from the top into the tiles +31.4 ps (R15: -94.6 ps) | R25 159fa14 |
| tap-to-tap skew of the tiles' clock pins | at most 20 ps at SS and FF | 15.4 ps at SS, 13.9 ps at FF in flat timing, by delay buffers at the tiles' clock pins in the post-route ECO (R23: 30.5 and 28.4; R15: 51.6 and 40.0) | R25 159fa14, R24, R23 |
| port registers' clock window | 5% of the period around the mean | 30.4 ps at SS, 23.4 ps at TT, 24.9 ps at FF from the mean (R23: 41.0 ps at SS; R15: 58.4 ps at FF) | R25 159fa14 |
| configuration clock | 5 ns, asynchronous | met at sign-off; its port registers within 9.2 ps of their mean | R25 159fa14 |
| latency, port to port | one value, at most 20 cycles | 12 for every pair, on the RTL and on the routed netlist | F01 f8b6b8a, R25 159fa14 |
| throughput | 16 pairs a cycle less fill cycles | 15.75 pairs a cycle at a fill fraction of 1/64 (1.000 of the bound), on the RTL and on the routed netlist | F01 f8b6b8a, R25 159fa14 |
| lanes | 12 to 16, nearest 460,000 cells | 16 (the tile 27,567 cells, the top's own 17,428, by the sign-off's count after synthesis) | R01 f8b6b8a, R25 159fa14 |
| tile stage balance | at most 182 ps | 20.0 ps, routed (R23: 23.7 ps on the layout tool's extraction) | R25 159fa14 |
| fanout of rotation, exponent, error-bound registers | at most 32 loads | at most 26, routed | R25 159fa14 |
| SLVT share | at most 35% of cells | tile 32.7%, top 2.1%, routed | R25 159fa14 |
| utilization | tile 60%, top 52% | tile 67.7%, top 41.7% routed; with the SRAM at R0 the top's bound is 46.4% (specification, Floorplan) | R25 159fa14, R19 |
| channels between tiles | at most 10 um | 0 (tiles abut) | R25 159fa14 |
| outline | about 1:8; die_area_um2 at most 124,101 from the RTL freeze | 125.17 x 991.44 um (124,101 um2), 1:7.9 | R25 159fa14 |
| routing layers | tile M1-M6, top M1-M7, M8-M9 power | tile signals M2-M5 with M6 for its supply pins; top M2-M7 | R11, R25 |
| static IR drop | 0.5% tile, 1.5% top | tile passes; top 0.59% VDD, 1.08% VSS, fed at the bumps | R25 159fa14 |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers at both levels; LVS passes (traced) | R25 159fa14 |
| RTL coverage | 90% of lines and branches | top 100% of 369 lines and 137 branches; tile 100% and 100% | R25 159fa14 |
| mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20, tile 28 of 30 and 20 of 20; the survivors are proved equivalent | F06 e429301, R25 159fa14 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF PASS | R25 159fa14 |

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

Open (also in `signoff/pending` with their figures, where a limit is involved):

* the top's utilization, 41.7% routed against 52% (R25). With the SRAM at R0 the bound
  is 46.4% (specification, section Floorplan), and trials of the least strips and bands
  reached 40.8% (R19);
* the hold cells: about 35,000 in the routed top, since each ray input needs about 50 ps
  at FF against the register its delay counts from (design review, CR-1);
* the final stage's port budgets count from a register about 20 ps later at FF than
  sign-off's mean, so its own report reads 5 output hold ends short by up to 4.3 ps
  where sign-off finds +31.7 ps (R25); the cause was not traced;
* the unordered one-edge power-up of the two resets, a listed miss of the four-state
  check (`make four-state-powerup-order` fails; interface, section Resets, gives the
  order that the check passes with).

## Release

Release 1.0 is commit 159fa14. `make signoff` ran from a fresh clone of it with an empty
build folder (run R25, [record](runs/R25_release_1_0.rst)): the tile's and the top's whole
sign-off runs give SIGNOFF PASS, with the figures in the table above, and every project check passes (`make signoff: every sign-off run and project check passed`, 2 h 51 min). CI
(`.ci/run`, empty HOME) passed on the same commit. `make handoff` in that clone wrote
the hand-off views; their checksums are in `runs/reports/handoff_R25.txt`, and
[doc/integration.rst](doc/integration.rst) says how each was made and checked. Excerpts
of the sign-off reports, flat timing and the project's checks of the run are in
`runs/reports/` (`*_R25.txt`).

## Use

    make ci            # what CI runs: model tests, bench, coverage and mutants,
                       # tile and top through placement, equivalence, early sign-off,
                       # floorplan, fanout, four-state and scan flush checks, and the
                       # proofs of the equivalent mutants
                       # (19 minutes on a fresh clone with an empty HOME at commit
                       # 159fa14, release 1.0, passing)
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
