========
Releases
========

These are the releases of Archerfish-RTU, newest first. For each we give what it changed
and why, its sign-off verdicts and main figures, how it was made and where its record
is. Every release stays buildable from its commit, and every one was made by ``make
signoff`` in a fresh clone of its commit with an empty build folder.

Release 1.4 was not made. Its candidate builds the top's clock distribution by script.
``make signoff`` of the first, commit 7b233ba (R47), gave SIGNOFF PASS for the tile and
SIGNOFF FAIL for the top, whose port-register window failed (143.6 ps at SS against
45.5 ps). That of e857e18 (R51), whose post-route ECO moves the taps' late registers and
gates up their tree, gave SIGNOFF PASS for the tile and SIGNOFF OPEN for the top: the
window passed (38.3 ps at SS), and the goals on the registers' mean arrival (459.7 ps
against 450 ps at SS), clock power (6.11 mW), power (304.76 mW) and cell area
(5,661.7 um2) stand missed in the pending list, as do the hold cells (13,794) and flat
timing (-15.6 ps at SS) among the project's checks. Release 1.3 stays the released
design. The records are ``R47_release_1_4_candidate.rst`` and
``R51_release_1_4_candidate.rst``.

=======  =======  ===  ===================  ==============  ===============  ===================  ========
release  commit   run  verdicts             top setup,      hold cells,      cell area, top /     power at
                                            hold (ps)       top / tile       tile (um2)           TT
=======  =======  ===  ===================  ==============  ===============  ===================  ========
1.3      fc7b3b4  R38  SIGNOFF PASS, both   +15.6, +10.1    12,370 / 1,184   5,522.8 / 4,098.8    303.5 mW
1.2      b807635  R35  SIGNOFF PASS, both   +15.6, +10.1    12,370 / 1,184   5,522.6 / 4,098.8    303.5 mW
1.1      7ff46d6  R31  SIGNOFF PASS, both   +25.3, +11.1    12,848 / 1,184   5,544.9 / 4,098.8    303.4 mW
1.0      159fa14  R25  SIGNOFF PASS, both   +15.1, +10.0    34,999 / 3,220   7,321.3 / 4,315.0    331.0 mW
=======  =======  ===  ===================  ==============  ===============  ===================  ========

Setup is the sign-off slack at SS in mode func, hold the worst over SS, TT and FF. Hold
cells are counted by ``scripts/hold_cells.py`` in the routed DEF. Power is the whole top's
at TT on the workload run. The bounds that releases 1.1 to 1.3 meet
(17,000 and 1,600 hold cells, 6,000 and 4,200 um2, 320 mW) are release 1.1's goals.

More figures of the three sign-off runs, from their records:

=========================================  ========================  ========================  ==================
figure                                     R35, release 1.2          R31, release 1.1          R25, release 1.0
=========================================  ========================  ========================  ==================
top: setup, SS / TT / FF                   +15.6 / +126.8 / +187.3   +25.3 / +164.1 / +223.2   +15.1 ps at SS
top: hold, SS / TT / FF                    +25.3 / +15.3 / +10.1     +32.2 / +19.5 / +11.1     +10.0 ps at FF
top: output hold at FF                     +32.2 ps                  +40.3 ps                  +31.7 ps
tile: setup, hold                          +14.3, +8.4 ps            +14.3, +8.4 ps            +30.6, +10.4 ps
flat timing: setup, hold, worst            +14.3, +10.1 ps           +14.3, +11.2 ps           +15.3, +9.1 ps
flat timing: paths into the tiles          +18.1 ps                  +46.7 ps                  +31.4 ps
tap-to-tap, flat timing, SS / FF           14.9 / 12.5 ps            12.6 / 12.1 ps            15.4 / 13.9 ps
port registers' window at SS               26.1 ps                   33.1 ps                   30.4 ps
port registers' mean arrival, SS / FF      557 / 334 ps              478 / 300 ps              479 / 306 ps
top: IR drop, VDD / VSS                    0.46 / 0.83%              0.51 / 0.80%              0.59 / 1.08%
tile: power at TT                          17.00 mW                  17.00 mW                  18.08 mW
tile: stage balance                        98.2 ps                   104.6 ps                  20.0 ps
SLVT share, tile / top                     33.2 / 2.8%               33.2 / 2.7%               32.7 / 2.1%
hand-off view check                        passes                    fails at 192 values       not yet written
=========================================  ========================  ========================  ==================

Release 1.3
===========

Release 1.3 is commit fc7b3b4, signed off in run R38. It lets the two resets be released
in either order, with any overlap, at power-up (interface description, section Resets).
Release 1.2 required ``rst_n`` to be held until the configuration reset had taken effect,
since the core reads the register port's forward flag as soon as it leaves reset and a
flag left over from power-up could start an access that nobody requested. In release 1.3
the ``cfg_rst_n`` pin clears the flag at every edge that samples it low, and the flag's
copy to the core passes an AND gate with the pin.

The change was read before its patch was written, from the requirements and the changed
sections of the specification and the interface description alone (design review,
CR-12 to CR-23). It is a functional ECO on release 1.2's routed top, which make still
rebuilds from the unchanged RTL, constraints and flow.

* The RTL change is ``eco/reset_order.patch``, which make applies to a copy of the RTL
  under ``build/rtu_top_eco``. The copy is synthesized, and the sign-off run proves the
  ECO'd top equal to that netlist.
* ``eco/stage.tcl`` adds three cells to the routed top beside the register port and the
  reset synchronizer (a BUFx4 and two AND2x2), moves no start cell and routes the changed
  nets. No flop is added, so the scan chains are unchanged. The top's final stage and
  views follow.
* The ECO has its own sign-off configuration, ``signoff/rtu_top_eco.toml``, with the
  top's locked limits and bump sources, a ``[frozen]`` table whose start is release 1.2's
  routed top, and goals on the cells and nets that change. Its first bound on rerouted
  nets was missed in R36, because the router moves nets that the patch does not reach,
  and was raised (record `R36 <R36_functional_eco.rst>`__).
* ``make signoff`` signs off the tile and the ECO'd top and runs the project's checks on
  the ECO'd top. ``make four-state-powerup-order`` passes there and still fails on
  release 1.2's top.

``make signoff`` of commit fc7b3b4 in a fresh clone beside the lock folder, with an
empty build folder, took 1 h 42 min (run R38): SIGNOFF PASS for the tile (27 checks) and
the ECO'd top (30, ``frozen`` among them), and every project check passed on the ECO'd
top. The ECO added 3 cells, moved none and rerouted 22 nets; setup, hold, power and drop
are within 0.2 ps and 0.1 mW of release 1.2's. CI (``.ci/run`` with an empty HOME) passed
in 15 minutes on commit 759840c, which differs from fc7b3b4 only in the ``signoff``
target's prerequisites, and again on 8d3b93a, which adds only the release's records. The record of R38 is `R38 <R38_release_1_3.rst>`__, with
excerpts in ``runs/reports/*_R38.txt``.

Release 1.2
===========

Release 1.2 is commit b807635, signed off in run R35. It writes the tile's timing views
as sign-off times the tile. Release 1.1's views asked up to 35 ps too little setup at
the tile's inputs, because the routing stages' timing aim, kept in the tile's database,
read late data 6% fast. The top built on the corrected views needed a better tap balance
in its post-route ECO. The release therefore differs from release 1.1 in three ways
(record `R32 <R32_tile_views.rst>`__).

* The tile's final stage and views are timed by the tables alone.
* The top's post-route ECO sizes the tiles' delay buffers for the least spread at the
  worse corner and frees for repair a repeater chain that misses setup. On R32's routed
  top the tap-to-tap spread at SS fell from 30.0 to 14.9 ps, and the top's setup slack
  went from -6.5 ps (R32) to +15.6 ps at sign-off (R35).
* The layout tool's own commands and options are hook procedures in
  ``tools/layout.tcl``.

The tile's routed and final DEFs are byte for byte those of R31, so its layout is R31's.
Its views, and the top built on them, are new. The top's route and final DEFs are those
of R32's route and R34's ECO.

Both levels give SIGNOFF PASS, the tile with 27 checks passed and the top with 29,
``lock`` and ``levels`` among them, and the goals are within their bounds (``goals``, 3
of 3 at the tile and 10 of 10 at the top). Every project check passes, the hand-off view
check among them. At the scan inputs into the tiles the views now ask between 0.39 ps
less and 1.09 ps more setup than flat timing finds. The paths from the SRAM into the
tiles bind among the top's paths into the tiles (+18.1 ps in flat timing, to tile 0's
matrix register). The top's clock tree reaches the port registers 79 ps later at SS than
R31's. It was left as the tree builder made it, since a tree of BUFx12 alone (R33) gave a
worse layout.

``make signoff`` ran in a fresh clone of b807635 beside the specification's lock folder,
started at 03:34 UTC on 2026-12-24, and ended after 1 h 54 min with ``make signoff:
every sign-off run and project check passed``. ``make handoff`` followed in the same
clone. The integration notes say how each hand-off view was made and checked, with R35's
figures. CI (``.ci/run`` with an empty HOME) passed in 14 minutes on commit 3593a04,
which adds only the release's records to b807635. A comparison of the hand-off SPEF with
sign-off's own extraction was not made.

Release 1.2 keeps one listed miss, the unordered one-edge power-up of the two resets.
``make four-state-powerup-order`` fails on it and is not among release 1.2's project
checks. The interface, section Resets, gives the order of release that the check passes
with. Release 1.3 is the change for it.

The record is `R35 <R35_release_1_2.rst>`__, with excerpts of the sign-off reports, flat
timing, the project's checks, the hand-off view check and the hand-off checksums in
``runs/reports/*_R35.txt``, and the run's figures in ``runs/signoff.csv``.

Closed in the runs R32 to R35: the hand-off view check, which failed on R31's views at
the scan inputs into the tiles. The tile's final stage and views are now timed by the
tables alone, as sign-off times, where the routing stages' timing aim had read late data
6% fast. The top's post-route ECO sizes the tiles' delay buffers for the least spread at
the worse corner and frees a repeater chain that still misses setup for repair, and the
layout tool's own commands and options stand in ``tools/layout.tcl``. The tile's stage
balance was traced (98.2 ps against 182 ps). The stage from R3 to R4 runs about 50 ps
ahead of the others because the placement stage's repair gave it most of its SLVT cells,
and the clock tree later left it the most slack (R32).

Release 1.1
===========

Release 1.1 is commit 7ff46d6, signed off in run R31. It cuts the hold cells at their
causes, from 34,999 to 12,848 in the top and from 3,220 to 1,184 in each tile, and sets
the project's goals for hold cells, cell area and power that releases 1.1 and 1.2 meet.
The flow reads an output's hold as sign-off does, hold repair adds the RVT delay cell
HB3xp67 (12,769 of the top's hold cells and 1,054 of the tile's), the scan chains are
ordered by clock leaf after the tree, and the tile's routing stages read coupling by the
tables. The top's hold cells fell from 2,945 um2 (40.2% of its cell area) to 1,123 um2
(20.3%), and the hold cells' part of the top's own power from 11.7 to 1.90 mW. Of the
top's hold cells, 7,254 sit behind the ray and fill input buffers, about two an input
bit. The column's insertion delay sets most of an input's hold need (about a tenth of
it at FF), and it was left as it was because cutting it is a change of the clock
structure.

Both levels give SIGNOFF PASS, the tile with 27 checks passed and the top with 29,
``lock`` and ``levels`` among them, and the goals are within their bounds (3 of 3 at the
tile and 10 of 10 at the top). Every project check of the release passes.

``make signoff`` ran in a fresh clone of 7ff46d6 beside the specification's lock folder,
started at 23:03 UTC on 2026-12-23, and ended after 1 h 27 min with ``make signoff:
every sign-off run and project check passed``. ``make handoff`` followed in the same
clone. CI (``.ci/run`` with an empty HOME) passed on the same commit in 15 minutes.

Two faults of the release were found later. Its top was signed off on the tile's views
of that release, which asked too little setup at the tile's inputs (R32). Flat timing of
R31, which reads the tiles' netlists, met setup by 14.3 ps and the paths into the tiles
by 46.7 ps. The hand-off view check came in a later commit (ba8e65f) and, run on R31's
layout, failed at 192 values, the setup values at the 32 scan inputs into the tiles at
every corner. There the views ask 3.7 ps (FF) to 9.6 ps (SS) less setup than flat timing
finds, where the check allows 2 ps. The check's sessions read the top's constraints as
mended in commit ef2bd80, and R31's layout and sign-off stand.

The record is `R31 <R31_release_1_1.rst>`__, with excerpts in ``runs/reports/*_R31.txt``
and the run's figures in ``runs/signoff.csv``. The runs R26 to R30 that led to it are in
`R26 <R26_hold_causes.rst>`__.

Closed in the runs R26 to R31: the hold cells, cut at their causes to 12,848 in the top
and 1,184 in each tile. The flow reads an output's hold as sign-off does (the cause of
the 20 ps that R25 noted), hold repair adds the RVT delay cell HB3xp67, the scan chains
are ordered by clock leaf after the tree, and the tile's routing stages read coupling by
the tables. The hand-off views of the top are read back by ``make handoff-views-check``.

Release 1.0
===========

Release 1.0 is commit 159fa14, signed off in run R25, and is the first release in which
both levels give SIGNOFF PASS. Its last run changed two things from R24. The core scan
chain's output pin stands beside the SRAM's lowest write data pin and the chain ends on
the flop nearest it (design review, CR-8), and flat timing follows an unannotated port.
Its hold cells are LVT BUFx2 and BUFx4.

The tile gives SIGNOFF PASS with 26 checks passed (lock, frozen, macros, antenna,
rebuilt, levels, faults and record not applicable), setup +30.6 ps, hold +10.4 ps and
18.075 mW. The top gives SIGNOFF PASS with 28 passed, ``levels`` among them. Its setup
is +15.1 ps at SS (the SRAM's read data into tile 0) and its hold +10.0 ps at FF. The
port registers lie within 30.4 ps of their mean at SS, 23.4 ps at TT and 24.9 ps at FF
(at most 45.5 ps), and the configuration clock's within 9.2 ps. Power is 331 mW at TT on
the workload run (an estimate, with the SRAM at 5 mW). DRC gives 0 judged markers, and
LVS was traced. The post-route ECO placed 11 delay buffers at the tiles' clock pins, and
the routed top's utilization is 41.7%. Every project check passes.

``make signoff`` ran in a fresh clone of 159fa14, started at 14:04 UTC on 2026-12-23,
and ended at 16:55 UTC with "every sign-off run and project check passed". The clone
had no specification lock folder beside it, so the sign-off command's ``lock`` did not
apply there. ``signoff lock`` in the working checkout gave LOCK PASS. CI (``.ci/run``
with an empty HOME) passed on the same commit in 19 minutes.

The final stage's own report still read 5 output hold ends at FF short by up to 4.3 ps,
where sign-off finds +31.7 ps on the same path. The flow's port budget and sign-off's
differed by about 20 ps at FF. The cause was found in release 1.1.

The record is `R25 <R25_release_1_0.rst>`__, with excerpts in ``runs/reports/*_R25.txt``.

Closed in the runs R18 to R25: the top's setup, hold and slew at every corner and mode.
The group valid is registered at rank 2, the scan pins stand beside their chains, the
fill registers are placed by their pins with their decoder held in the middle band,
chains are planned from legal places, and a post-route ECO works on wires extracted as
sign-off extracts them. Also closed are the port registers' window, the functional scan
budget, the tap-to-tap skew of the tiles' clock pins (R25, the third attempt), and the
core scan chain's end beside its pin (R25). The design review's third reading (CR-1 to
CR-11) lists what was found in the changed plan.
