# Archerfish-RTU

Archerfish-RTU is the ray transform and box-test unit of one shader core's ray-tracing
block. Every core clock it takes a group of up to 16 ray-node pairs that share one
instance, rotates each ray into the instance's frame with a matrix from a 256-entry cache,
tests it against the node's quantized child box with outward-rounded interval arithmetic,
and returns a hit flag and an entry distance for each pair exactly 12 cycles later. It is
a hierarchical ASAP7 macro: 16 identical lane tiles (`rtu_tile`) stacked north to south
around a middle band that holds the SRAM, inside the top level `rtu_top`, targeted at
1.1 GHz.

<img src="doc/images/rtu_top_placed.png" alt="placed top: 16 tiles and the SRAM in the middle band" height="400">

*The placed top of run R07 (121 x 998 um): tiles 0 to 7 above the middle band, the SRAM
at R0 on its west side, tiles 8 to 15 below, made by `make top-image`.*

The design is **not signed off**. Both levels are placed at full size with setup met at
SS, and the tile has its clock tree; routing, GDS and the sign-off runs of the layout
are still to come.

## Targets

Figures name the run in [runs/](runs/README.rst) and the commit they come from.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | tile WNS 0, top WNS 0 at placement, ideal clocks | R03 88a811e, R07 e960b51 |
| hold at SS and FF | met | tile met at SS and FF after its clock tree; top met at SS at placement | R09 b8670ef, R07 e960b51 |
| configuration clock | 5 ns, asynchronous | constrained, met at placement | R07 e960b51 |
| latency, port to port | one value, at most 20 cycles | 12 for every pair | F01 f8b6b8a |
| throughput | 16 pairs a cycle less fill cycles | 15.75 pairs a cycle at a fill fraction of 1/64 (1.000 of the bound) | F01 f8b6b8a |
| lanes | 12 to 16, nearest 460,000 cells | 16 (458,537 cells at synthesis) | R01 f8b6b8a |
| tile stage balance | at most 182 ps | 47.3 ps | R03 88a811e |
| fanout of rotation, exponent, error-bound registers | at most 32 loads | at most 26, after 25 copies placed by load | R08 b8670ef |
| SLVT share | at most 35% of cells | tile 31.8%, top 7.3% | R09, R07 |
| utilization | tile 60%, top 52% | tile 62.4%, top 32.1% | R03, R07 |
| channels between tiles | at most 10 um | 0 (tiles abut) | R07 e960b51 |
| outline | about 1:8 | 121.39 x 997.92 um, 1:8.2 | R07 e960b51 |
| routing layers | tile M1-M6, top M1-M7, M8-M9 power | set in the flow, held by the floorplan check | R07 e960b51 |
| static IR drop | 0.5% tile, 1.5% top | not yet analysed | |
| RTL coverage | 90% of lines and branches | 100% and 100% | F03 f8b6b8a |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | F04 829dabf |
| sign-off | SIGNOFF PASS at both levels | not run on a layout yet | |

## Status

Closed: the specification and review table, the bit-exact reference model and its tests
against exact arithmetic, the RTL of both levels, the top-level testbench (all 12 runs pass,
28 of 30 mutants caught),
constraints by mode, the sign-off configurations, synthesis and placement of both levels
with timing met at SS, and the lane count.

Open, each also listed in `signoff/pending`:

* the top's utilization, which the R0 SRAM holds near 32% (see runs/R07);
* the top's clock trees (the balanced west tree and the east-strip tree), routing, GDS,
  views of the routed tile, IR drop, and every layout check of the sign-off command.
  The tile has reached global route with setup and hold met and no overflow (runs/R10,
  before commit 8214cf6); its detailed route, final stage and GDS (`make tile-final`)
  have not yet run to their end;
* flat timing across the hierarchy, which needs routed levels.

The four-state check after reset and the scan flush of every chain pass on the placed
netlists (F05), and the fanout report passes on the placed tile (R08).

## Use

    make ci            # what CI runs: model tests, bench, coverage and mutants,
                       # tile and top through placement, equivalence, early sign-off,
                       # floorplan, fanout, four-state and scan flush checks
                       # (17 minutes on 15 cores at commit b8670ef, 8 of them mutants)
    make top-place     # synthesis and placement of the tile and the top, in build/
    make top-image     # pictures of the placed top
    make tile-final    # the tile routed, with its DEF, netlist, SPEF and GDS (not yet
                       # run to its end)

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
