# Archerfish-RTU

Archerfish-RTU is the ray transform and box-test unit of one shader core's ray-tracing
block. Every core clock it takes a group of up to 16 ray-node pairs that share one
instance, rotates each ray into the instance's frame with a matrix from a 256-entry cache,
tests it against the node's quantized child box with outward-rounded interval arithmetic,
and returns a hit flag and an entry distance for each pair exactly 12 cycles later. It is
a hierarchical ASAP7 macro: 16 identical lane tiles (`rtu_tile`) stacked north to south
around a middle band that holds the SRAM, inside the top level `rtu_top`, targeted at
1.1 GHz.

<img src="doc/images/rtu_top_routed.png" alt="routed top: 16 tiles and the SRAM in the middle band" height="400">

*The routed top of release 1.3, the released design (run R38, 125.17 x 991.44 um), with
tiles 0 to 7 above the middle band and the SRAM on its west side. Made by `make
eco-final-image` at fc7b3b4.*

## Targets

The released design is release 1.3 (commit fc7b3b4, run R38), and the figures below are
its own, from the sign-off command. Release 1.4's build at the current commit was not
signed off (see below). Figures name the run in [runs/](runs/README.rst) and the commit
they come from.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | tile: sign-off setup slack +14.3 ps; ECO'd top: +15.6 ps at SS, met at TT and FF (release 1.2's top, R35: +15.6 ps) | R38 fc7b3b4 |
| hold at SS, TT and FF | met | tile: +8.4 ps; ECO'd top: +10.1 ps, outputs +32.2 ps (R35: the same) | R38 fc7b3b4 |
| flat timing across the hierarchy, func and shift | met at SS and FF | met in func and shift at SS and FF: setup +14.3 ps (func, SS), hold +10.1 ps (func, FF); the paths from the top into the tiles +18.0 ps, the SRAM to tile 0's matrix register (R35: +14.3, +10.1 and +18.1 ps) | R38 fc7b3b4 |
| tap-to-tap skew of the tiles' clock pins | at most 20 ps at SS and FF | 14.9 ps at SS, 12.6 ps at FF in flat timing, by delay buffers at the tiles' clock pins in the post-route ECO (R35: 14.9 and 12.5; R32, before the ECO's joint sizing: 30.0 and 11.7) | R38 fc7b3b4, R32 |
| port registers' clock window | 5% of the period around the mean | ECO'd top: 26.0 ps at SS, 26.0 ps at TT, 25.1 ps at FF from the mean; tile: 12.5 ps at SS (R35 top: 26.1 ps at SS) | R38 fc7b3b4 |
| configuration clock | 5 ns, asynchronous | met at sign-off; its port registers within 8.1 ps of their mean | R38 fc7b3b4 |
| latency, port to port | one value, at most 20 cycles | 12 for every pair, on the RTL and on the routed netlist | F01 f8b6b8a, R38 fc7b3b4 |
| throughput | 16 pairs a cycle less fill cycles | 15.75 pairs a cycle at a fill fraction of 1/64 (1.000 of the bound), on the RTL and on the routed netlist | F01 f8b6b8a, R38 fc7b3b4 |
| lanes | 12 to 16, nearest 460,000 cells | 16 (the tile 27,567 cells, the ECO'd top's own 17,439, by the sign-off's count after synthesis of the patched RTL) | R01 f8b6b8a, R38 fc7b3b4 |
| tile stage balance | at most 182 ps | 98.2 ps, routed, with the final stage timed by the tables (R31: 104.6 ps; R25: 20.0 ps); the stage from R3 to R4 runs ahead on SLVT cells (see Status) | R38 fc7b3b4, R32 |
| fanout of rotation, exponent, error-bound registers | at most 32 loads | at most 26, routed | R38 fc7b3b4 |
| SLVT share | at most 35% of cells | tile 33.2%, top 2.8%, routed, RVT hold cells counted among the cells (tile 1,121, top 15,298) | R38 fc7b3b4 |
| utilization | tile 60%, top 52% | tile 64.3%, top 33.4% routed (R25: 41.7%, with 2,945 um2 of hold cells where R35 has 1,079); with the SRAM at R0 the top's bound is 46.4% (specification, Floorplan) | R38 fc7b3b4, R19 |
| channels between tiles | at most 10 um | 0 (tiles abut) | R38 fc7b3b4 |
| outline | about 1:8; die_area_um2 at most 124,101 from the RTL freeze | 125.17 x 991.44 um (124,101 um2), 1:7.9 | R38 fc7b3b4 |
| routing layers | tile M1-M6, top M1-M7, M8-M9 power | tile signals M2-M5 with M6 for its supply pins; top M2-M7 | R11, R35 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.32% VDD, 0.32% VSS; top 0.46% VDD, 0.83% VSS, fed at the bumps | R38 fc7b3b4 |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers at both levels; LVS passes (traced) | R38 fc7b3b4 |
| RTL coverage | 90% of lines and branches | top 100% of 369 lines and 137 branches; tile 100% of 215 lines and 72 branches | R38 fc7b3b4 |
| mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20, tile 28 of 30 and 20 of 20; the survivors are proved equivalent | F06 e429301, R38 fc7b3b4 |
| reset order at power-up | free (interface, section Resets) | either order, one edge each: the four-state power-up run passes on the ECO'd routed top and fails on release 1.2's | R38 fc7b3b4 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; ECO'd top SIGNOFF PASS (release 1.2's top: R35) | R38 fc7b3b4 |

Goals of release 1.1, met by releases 1.1 to 1.3, in the project's sign-off configurations and
the hold-cell check (not the specification's limits):

| goal | bound | R38, release 1.3 | R35, release 1.2 | R31, release 1.1 | R25, release 1.0 |
|---|---|---|---|---|---|
| hold cells, top | at most 17,000 | 12,370 | 12,370 (1,079 um2, 19.5% of its cells) | 12,848 (1,123 um2, 20.3%) | 34,999 (2,945 um2, 40.2%) |
| hold cells, each tile | at most 1,600 | 1,184 | 1,184 (102 um2, 2.5%) | 1,184 | 3,220 (256 um2, 5.9%) |
| cell area, top | at most 6,000 um2 | 5,522.8 um2 | 5,522.6 um2 | 5,544.9 um2 | 7,321.3 um2 |
| cell area, tile | at most 4,200 um2 | 4,098.8 um2 | 4,098.8 um2 | 4,098.8 um2 | 4,315.0 um2 |
| power at TT, workload run | at most 320 mW | 303.5 mW | 303.5 mW (hold cells 1.86 mW of the top's own 23.4 mW) | 303.4 mW (1.90 mW of 23.3 mW) | 331.0 mW (11.7 mW of 36.8 mW) |
| power of a tile | at most 17.7 mW | 17.00 mW | 17.00 mW (hold cells 0.16 mW) | 17.00 mW | 18.08 mW (0.82 mW) |

## Release 1.4: the scripted clock distribution, not signed off

Release 1.4 builds the top's `clk` distribution by script (specification, section
Clocking: a buffer at the pin, a root a half, six levels of inverters to one tap a tile,
the same tree in the east strip), folds release 1.3's reset change into the RTL, checks
the register request at power-up (design review, CR-12) and stops the router from moving
nets that an ECO never touched (R39). Its `make signoff` from a clean clone of e857e18
(R51, [record](runs/R51_release_1_4_candidate.rst)) gave SIGNOFF PASS for the tile and
SIGNOFF OPEN for the top: every check of the top passed but `goals`, which missed four
items that stand in `signoff/pending`. SIGNOFF OPEN is not a sign-off, so release 1.3
stays the released design:

| goal or limit | bound | R51, e857e18 | R47, 7b233ba | R38, release 1.3 |
|---|---|---|---|---|
| port registers' window, SS / TT / FF | 45.5 ps around the mean | 38.3 / 29.4 / 24.2 ps | 143.6 / 108.5 / 87.7 ps: **failed** | 26.0 / 26.0 / 25.1 ps |
| setup / hold, sign-off, worst corner | met | +2.7 ps (SS) / +2.1 ps (FF) | +4.0 / +4.4 ps | +15.6 / +10.1 ps |
| top's registers' mean clock arrival at SS | at most 450 ps | 459.7 ps (FF 311.1 ps): missed | 458.4 ps (FF 309.9 ps): missed | 556.7 ps (FF 333.6 ps) |
| hold cells in the top | at most 10,500 | 13,794: missed | 14,271: missed | 12,370 |
| clock buffers and gates, TT, workload run | at most 4.97 mW | 6.11 mW: missed | 6.24 mW: missed | 4.97 mW |
| power at TT, workload run | at most 303.5 mW | 304.76 mW: missed | 304.95 mW: missed | 303.45 mW |
| top's cell area | at most 5,522.8 um2 | 5,661.7 um2: missed | 5,707.0 um2: missed | 5,522.8 um2 |
| tap-to-tap skew, flat timing SS / FF | at most 20 ps | 2.0 / 6.5 ps | 8.4 / 12.7 ps | 14.9 / 12.6 ps |
| flat timing, func and shift at SS and FF | met | setup -15.6 ps at SS (`ray_instance` into the group register): **failed**; hold met | setup -16.5 ps at SS (`fill_data`): **failed**; hold met | met |

The post-route ECO moves the registers and clock gates of the taps' trees that come more
than 10 ps after their tile's registers up the tree on the extracted wires, and its hold
repair keeps the setup margin (bcd5824, [record of R49 and R50](runs/R49_port_window.rst)),
which keeps the port registers within their window. Of the project's checks in
R51, all passed but the top's hold cells and flat timing, which the pending list names,
so `make signoff` itself ends failed. The scripted tree's own record is in the runs R41
to R48.

## Status

Closed: the specification, the reference model, the RTL of both levels (the top's changed
after the freeze at 837c62f for run R15's reason, and in release 1.4 by release 1.3's
reset change), the testbench, the constraints, the sign-off configurations and the tile.
The top's timing was closed in the runs R18 to R25, its hold cells were cut in R26 to
R31, its hand-off views corrected in R32 to R35, and release 1.3 closed the reset order
at power-up (R36 to R38). The power-up with a register request already raised is now
simulated (R40), and a route with no edit moves no net (R39).

Open, with their figures in `signoff/pending` where a limit is involved:

* Release 1.4's top is not signed off: SIGNOFF OPEN in R51, on four goals, the
  registers' mean arrival (459.7 ps against 450 ps), clock power (6.11 mW against 4.97
  mW), power (304.76 mW against 303.5 mW) and cell area (5,661.7 um2 against 5,522.8
  um2); the project's checks miss the hold-cell goal (13,794 against 10,500) and flat
  timing, whose setup at SS misses by 15.6 ps from `ray_instance[7]` into the group
  register, an input path of its buffer and four hold cells that flat timing times
  against the mean arrival of every register, the tiles' included. Sign-off's own setup
  and hold margins are 2.7 and 2.1 ps. Four well-founded builds missed the arrival goal
  (R43 to R46, best 458 ps). What limits it: the tiles' pins come at about 300 ps at SS
  on the extracted wires against 216 ps derived, because the wide wires load the
  inverters (slews of 95 to 122 ps at their inputs), and the north half's tiles come 30
  to 55 ps after the south half's, for a cause not found. The ECO's delay buffers that
  even the tiles out then cost some 2,500 hold cells at the ray inputs (R47).
* The top's utilization, 33.4% routed against 52% in release 1.3 (R38) and 34.0% in
  release 1.4's candidate (R51). With the SRAM at R0 the bound is 46.4% (specification,
  section Floorplan), and trials reached 40.8% (R19).
* Hold repair never took HB4xp67 when allowed, and why was not traced (R27).
* No SLVT is recovered after routing, so the tile's stage from R3 to R4 keeps its SLVT
  cells (R32).

## Releases

* Release 1.4 (candidate e857e18, run R51; before it 7b233ba, run R47): not signed off,
  as above. Release 1.3 stays the released design and is built from its own commit. CI
  (`.ci/run` with an empty HOME, fresh clone) passed in 14 minutes on 3994b23, the
  records of R51, and in 12 minutes on 7d45a12. A first CI run on 3046ee9, made while the
  sign-off run loaded the machine, stopped in the mutant runs when the sign-off command
  could not start a bench script ("Text file busy"); it was not repeated on that commit.
* Release 1.3: commit fc7b3b4, run R38 ([record](runs/R38_release_1_3.rst)). A
  functional ECO on release 1.2's routed top lets the two resets be released in either
  order at power-up. CI passed in 15 minutes on 8d3b93a.
* Release 1.2: commit b807635, run R35 ([record](runs/R35_release_1_2.rst)).
* Release 1.1: commit 7ff46d6, run R31 ([record](runs/R31_release_1_1.rst)).
* Release 1.0: commit 159fa14, run R25 ([record](runs/R25_release_1_0.rst)).

Each release stays buildable from its commit. [runs/releases.rst](runs/releases.rst)
holds the history, and the [integration notes](doc/integration.rst) the hand-off views.

## Use

    make ci            # what CI runs: model, bench, mutants, both levels to placement
    make               # both levels from their sources to GDS, in build/
    make signoff       # the same, then the sign-off of both levels and the project checks
    make handoff       # each level's GDS, abstract, Liberty, netlist, SPEF and SDC
    make tile-final-image top-final-image top-clock-image   # pictures of the routed levels
    git checkout fc7b3b4 && make signoff   # release 1.3, the released design

`make signoff` signs off the tile and the top, runs every project check on the routed
design, and fails if any of them fails. `build/` can be a link to a folder elsewhere, and
a stage is redone when the content of one of its inputs changes. The project needs the
sign-off command `signoff` and the tools named in [tools/](tools/README.rst), which also
says which tool runs each step.

## Contents

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, test plan |
| model/ | the bit-exact reference model and its tests |
| rtl/ | SystemVerilog of the top and the tile |
| tb/, tests/ | the top-level testbench, the vectors that the model generates for it, the mutants' proofs and the review benches |
| constraints/ | SDC of each level, for the modes func and shift |
| flow/, scripts/ | layout scripts and the project's own checks |
| tools/ | synthesis script and tool commands |
| signoff/ | sign-off configurations, the specification's limits, open items |
| runs/ | the run table, its records and the [release history](runs/releases.rst) |
