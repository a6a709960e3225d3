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

*Left, the routed top of run R15 (125.17 x 991.44 um): tiles 0 to 7 above the middle
band, the SRAM on its west side, tiles 8 to 15 below, the long nets on M7 over the west
strip and the tiles. Right, the routed tile of run R11 (114.21 x 56.16 um). Both made by
`make tile-final-image top-final-image`.*

The design is **not signed off**. The tile is routed and signs off (SIGNOFF PASS, run R11,
again on the layout of commit 5e27747). The top is routed to GDS with no routing marker
and no judged DRC marker, its IR drop, equivalence and hold pass, and its whole sign-off
run (R15) fails on setup timing, port skew, slew and a missing scan budget; the open list
below and `signoff/pending` give each item.

## Targets

Figures name the run in [runs/](runs/README.rst) and the commit they come from. Sign-off
figures are the sign-off command's; flow figures are the layout stages' own.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | tile: sign-off setup slack +33 ps; top: -222 ps at SS (178 ends, R15; -157 ps in R14, -196 ps in R17), -36 ps at TT, met at FF | R11 b696c35, R15 f46f196, R17 790dc55 |
| hold at SS, TT and FF | met | tile: +10 ps; top: +7.3 ps at FF (R15), -41 ps at SS on the layout of R17 | R11 b696c35, R15 f46f196, R17 790dc55 |
| flat timing across the hierarchy, func and shift | met at SS and FF | func setup -208.7 ps at SS, hold +10.1 ps at FF; shift sessions now run | R15 f46f196 |
| tap-to-tap skew of the tiles' clock pins | at most 20 ps at SS and FF | 51.6 ps at SS, 40.0 ps at FF | R15 f46f196 |
| port registers' clock window | 5% of the period around the mean | 58.4 ps at FF (8 registers over) | R15 f46f196 |
| configuration clock | 5 ns, asynchronous | met at sign-off | R15 f46f196 |
| latency, port to port | one value, at most 20 cycles | 12 for every pair | F01 f8b6b8a, R15 f46f196 |
| throughput | 16 pairs a cycle less fill cycles | 15.75 pairs a cycle at a fill fraction of 1/64 (1.000 of the bound) | F01 f8b6b8a, R15 f46f196 |
| lanes | 12 to 16, nearest 460,000 cells | 16 (458,578 cells by the sign-off's count of both levels) | R01 f8b6b8a, R15 f46f196 |
| tile stage balance | at most 182 ps | 23.7 ps, routed | R15 f46f196 |
| fanout of rotation, exponent, error-bound registers | at most 32 loads | at most 26, routed | R15 f46f196 |
| SLVT share | at most 35% of cells | tile 32.7%, top 1.5%, routed | R15 f46f196 |
| utilization | tile 60%, top 52% | tile 67.7%, top 40.0% routed | R15 f46f196 |
| channels between tiles | at most 10 um | 0 (tiles abut) | R15 f46f196 |
| outline | about 1:8; die_area_um2 at most 124,101 from the RTL freeze | 125.17 x 991.44 um (124,101 um2), 1:7.9 | R15 f46f196 |
| routing layers | tile M1-M6, top M1-M7, M8-M9 power | tile signals M2-M5 with M6 for its supply pins; top M2-M7 | R11, R15 |
| static IR drop | 0.5% tile, 1.5% top | tile passes; top 0.53% VDD, 1.02% VSS, fed at the bumps | R11 b696c35, R15 f46f196 |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers at both levels; LVS passes (traced) | R11 b696c35, R15 f46f196 |
| RTL coverage | 90% of lines and branches | 100% and 100% | R15 f46f196 |
| mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30, tile 28 of 30 and 20 of 20; the four survivors are proved equivalent | F06 e429301 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF FAIL | R11, R15 f46f196 |

## Status

Closed: the specification and review table, the bit-exact reference model and its tests
against exact arithmetic, the RTL of both levels (frozen at 837c62f, the RTL of every
routed run; a later change needs a reason from a report, a review or a failing test),
the top-level testbench (all 12 runs
pass, 28 of 30 mutants caught), constraints by mode, the sign-off configurations, the
lane count, and the tile: routed, with views written from its extracted wires one corner
a session, and signed off (R11).

Closed in the last runs: the top's long nets have chains of strong repeaters in the
strips (R14, R15), the supply grid is fed at the bumps and meets the drop limit (R15), the
V1.S.1 markers are gone (R14), equivalence and the RTL comparison pass at the tiles' scan
pins (R14), and every surviving mutant is either caught by the tile's own bench or proved
equivalent (F06).

Open, each also listed in `signoff/pending` with its figure:

* the top's timing: hold at the layout of the current commit (-41 ps at SS on scan links,
  R17, judged for slack and slew only), which R15 met, and setup at SS (R15): input paths that hold repair padded for the fast
  corner (the group valid and the fill ports), the scan_in ports to the southern tiles,
  and the ray inputs by a few ps; about 7,200 hold buffers go onto the ray inputs in every
  run, because the rank-1 registers are clocked after the mean at FF;
* the port registers' clock window (58.4 ps at FF) and 21 slew misses, both at the fill
  index register, which the fill gate clocks from the north band; moving the register
  there spread its decoder and failed worse (R16), so it needs a clock gate of its own;
* the functional budget of the scan ports, now a tenth of the period each way, which
  R15 did not yet have;
* the tap-to-tap skew of the tiles' clock pins (51.6 ps at SS), which needs the plan's
  balanced west tree, and flat timing of the top's own paths;
* the top's utilization, which the R0 SRAM and the narrow strips hold under 52%.

## Use

    make ci            # what CI runs: model tests, bench, coverage and mutants,
                       # tile and top through placement, equivalence, early sign-off,
                       # floorplan, fanout, four-state and scan flush checks, and the
                       # proofs of the equivalent mutants
                       # (11 minutes on a fresh clone with an empty HOME at commit
                       # 790dc55, passing)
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
