==========================================================
R25: release 1.0, make signoff from a clean clone
==========================================================

Made with ``make signoff`` in a fresh clone of commit 159fa14 with an empty build folder,
started at 14:04 UTC on 2026-12-23: both levels from their sources to GDS at the
Makefile's thread counts, the bump-source check, the whole sign-off run of the tile and
then of the top (``-j 8 --record``), and the project's checks on the routed design. The
clone has no specification lock folder beside it, so the sign-off command's ``lock`` is
not applicable there; ``signoff lock`` in the working checkout gives LOCK PASS. CI
(``.ci/run`` with an empty HOME) passed on the same commit in 19 minutes.

What changed from R24: the core scan chain's output pin stands beside the SRAM's lowest
write data pin and the chain ends on the flop nearest it (design review, CR-8), and flat
timing follows an unannotated port.

Verdicts:

* ``rtu_tile``: SIGNOFF PASS (26 passed; lock, frozen, macros, antenna, rebuilt, levels,
  faults and record not applicable). Setup +30.6 ps, hold +10.4 ps, 18.075 mW, the same
  figures as R23.
* ``rtu_top``: SIGNOFF PASS (28 passed, ``levels`` among them). Setup +15.1 ps at SS
  (the SRAM's read data into tile 0), hold +10.0 ps at FF, the port registers within
  30.4 ps of their mean at SS, 23.4 at TT and 24.9 at FF (at most 45.5 ps), the
  configuration clock's within 9.2 ps, IR drop 0.59% on VDD and 1.08% on VSS (at most
  1.5%), 331 mW at TT on the workload run (an estimate, with the SRAM at 5 mW), 0 judged
  DRC markers, LVS traced.
* Project checks: every one passes; ``make signoff`` ended with "every sign-off run and project check passed" at 16:55 UTC.

=====================================  ==================  ==================
figure                                 R23                 R25
=====================================  ==================  ==================
tap-to-tap, ECO's estimate, SS / FF    \-                  15.4 / 13.9 ps
tap-to-tap, flat timing, SS / FF       30.5 / 28.4 ps      15.4 / 13.9 ps
flat setup (func, SS) / hold (func,    +13.8 / +4.2 ps     +15.3 / +10.0 ps
FF)
delay buffers at the tiles' pins       0                   11
cells (top only)                       60,000              60,424
cell area (flow)                       7,493 um2           7,557 um2
utilization, routed                    41.4%               41.7%
sign-off setup, SS func                +20.7 ps            +15.1 ps
sign-off hold, worst                   +8.4 ps             +10.0 ps
port registers, worst corner           41.0 ps (SS)        30.4 ps (SS)
IR drop VDD / VSS                      0.51 / 1.02%        0.59 / 1.08%
power at TT (estimate)                 330.41 mW           330.97 mW
=====================================  ==================  ==================

The ECO's tap estimate went from 14.4 and 21.3 ps before the buffers to 15.5 and 7.8 ps
after the first route and 15.4 and 13.9 ps after they were sized again (3 of 11
resized): the second sizing traded FF for SS and ended worse at FF than the first
route left it. The first repair added 6,734 hold cells for 415 hold ends within the
margin and routed 13,054 nets again, the second added 418 for 8 ends and routed 1,071,
and both routes left 0 markers.

The final stage's own report still reads 5 output hold ends at FF short by up to 4.3 ps
(``scan_out[15]`` from lane 7's egress register), where sign-off finds +31.7 ps on the
same path: the final stage counts the port budgets from the register nearest the mean
clock arrival on its own wires (lane 13's ingress, 326 ps at FF), and sign-off's mean
is 306 ps. The flow's budget and sign-off's therefore differ by about 20 ps at FF; the
cause was not traced further.

The project's checks in the run: routed fanout at most 26 loads (limit 32), stage balance
20.0 ps (limit 182 ps), SLVT 32.7% in the tile and 2.1% in the top, the floorplan check
of both levels with 0 misses (chain 32 now ends beside its pin), four-state on the RTL
and on the routed top (4 resets each at both reset lengths, 0 failures), every chain
flushed on the routed netlists (2 in the tile, 34 at the top), flat timing in func and shift at SS and FF (setup +15.3 ps, hold +9.1 ps in shift at FF, the paths from the top into the tiles +31.4 ps, tap-to-tap 15.4 and 13.9 ps against 20), latency 12 cycles and 15.75 pairs a cycle on the RTL and from the gate-level runs on the routed netlist, the pin map, the bump sources and the mutant proofs (10 of 10).

Excerpts: ``runs/reports/rtu_tile_signoff_R25.txt``, ``runs/reports/rtu_top_signoff_R25.txt``,
``runs/reports/flat_timing_R25.txt`` and ``runs/reports/checks_R25.txt``.
