=====================================================
R38: release 1.3, make signoff from a clean clone
=====================================================

Made with ``make signoff`` in a fresh clone of commit fc7b3b4 beside the specification's
lock folder, with an empty build folder, started at 08:53 UTC on 2026-12-24: both levels
from their sources to GDS at the Makefile's thread counts, release 1.2's routed top, the
ECO on it, the bump-source check, the whole sign-off run of the tile and then of the
ECO'd top (``-j 8 --record``), and the project's checks on the ECO'd top, the hand-off
view check among them. ``make handoff`` followed in the same clone. A first start of this
run, at commit 759840c, was stopped: its ``make signoff`` did not make the design
description and synthesis of the patched RTL, so every check of the ECO's sign-off run
stopped on the missing files (fixed in fc7b3b4).

The tile gives SIGNOFF PASS with 27 checks passed, as in R35, and the ECO'd top gives
SIGNOFF PASS with 30: every check of R35's top and ``frozen``, with ``lock``,
``levels``, ``equiv``, ``rtl`` and ``crossings`` among them, and the goals within their
bounds (14 of 14)::

    PASS  frozen       5 of 5 items passed, 106 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS rtu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The run took 1 h 42 min and ended with ``make signoff: every sign-off run and project
check passed``; ``make handoff`` then wrote the views in a few seconds (checksums in
``runs/reports/handoff_R38.txt``). Excerpts are in ``runs/reports/*_R38.txt``, and
``runs/signoff.csv`` holds the run's figures.

The ECO adds three cells (a BUFx4 that branches the ``cfg_rst_n`` pin off its repeater
chain and two AND2x2), removes, resizes and moves none, and reroutes 22 nets, as in
R37. Release 1.2's databases in the clone are those of R35: the tile's and the top's
final DEFs are byte for byte R35's. The ECO needed no timing repair: slack moved by
under 0.2 ps.

==========================================  ======================  ======================
figure                                      R35 (release 1.2)       R38 (release 1.3)
==========================================  ======================  ======================
cells added, removed, resized, moved        \-                      3, 0, 0, 0
nets rerouted                               \-                      22 (bound 53)
top: setup WNS, SS / TT / FF                +15.6 / +126.8 /        +15.6 / +126.8 /
                                            +187.3 ps               +187.2 ps
top: hold WNS, SS / TT / FF                 +25.3 / +15.3 /         the same
                                            +10.1 ps
top: port registers' window, SS / TT / FF   26.1 / 26.0 / 25.1 ps   26.0 / 26.0 / 25.1 ps
configuration port registers, SS            8.2 ps                  8.1 ps
top: mean clock arrival of the port         557 / 334 ps            the same
registers, SS / FF
flat: setup and hold, worst                 +14.3 / +10.1 ps        +14.3 / +10.1 ps
flat: tap-to-tap, SS / FF                   14.9 / 12.5 ps          14.9 / 12.6 ps
top: hold cells                             12,370                  12,370
top: cells, cell area                       38,109, 5,522.6 um2     38,112, 5,522.8 um2
top: power at TT, workload run              303.5 mW                303.5 mW
top: drop, VDD / VSS                        0.46 / 0.83%            the same
four-state, RTL and routed, one-edge and    pass                    pass (patched RTL,
40-edge resets in the interface's order                             ECO'd top)
four-state power-up, no order               fails                   passes (and fails on
                                                                    release 1.2's top)
==========================================  ======================  ======================

Project checks on the ECO'd top, all passed (``runs/reports/checks_R38.txt``): flat timing
in func and shift at SS and FF, with the paths into the tiles at +18.0 ps (R35: +18.1);
the SLVT share (2.8% at the top), the hold cells (12,370 against 17,000), the floorplan
checks, four-state runs on the patched RTL and on the routed netlists with one-edge and
40-edge resets in the interface's order, the four-state power-up with no order between
the resets, the scan flush of all 34 chains (no chain changed), latency and throughput
on the patched RTL and on the routed netlist, the pin map (``doc/pin_map.rst`` names the
ECO'd top's DEF, with the same 3,987 pins), the bump sources, the hand-off view check
(15,822 values a corner within their margins) and the mutant proofs. The tile's fanout
and stage balance checks pass as in R35.

The power-up run with no order was also made in the same clone on release 1.2's routed
top (``make SIGNED_TOP=build/rtu_top SIGNED_RTL=rtl four-state-powerup-order``): it fails
as before, with 68 failures after the power-up reset and none after the other three.
It is release 1.2's listed miss and the check's bad input.

Not part of this run: CI (``.ci/run`` with an empty HOME passed in 15 minutes on commit
759840c, which differs from fc7b3b4 only in the prerequisites of the ``signoff`` target),
a sign-off run of release 1.2's top (``make signoff-release-1.2``; R35's stands), and a
comparison of the hand-off SPEF with sign-off's own extraction.
