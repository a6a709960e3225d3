================================================================
R51: release 1.4's candidate after the port-window fix (e857e18)
================================================================

``make signoff`` of commit e857e18, in a fresh clone beside the specification's lock
folder with an empty build folder, rebuilt both levels from committed files, in
106 minutes from 00:40 UTC, ran the whole sign-off of each level and every project
check. The tile gave SIGNOFF PASS (27 checks). The top gave **SIGNOFF OPEN**: 28 checks
passed, and only ``goals`` failed, on four items that the pending list names (the
registers' mean clock arrival, clock power, power and cell area). ``slack`` and
``clocks``, which failed in the ``make signoff`` of e685028, passed. SIGNOFF OPEN is not
a sign-off, so release 1.3 stays the released design. The top's ECO database is R50's
byte for byte (``eco.def``).

Of the project's checks, these passed: fanout (at most 26 loads), the tile's stage balance
(98.2 ps), the SLVT shares (tile 33.2%, top 0.7%), the tile's hold cells (1,184), the
floorplan checks of both levels, four-state on the RTL and the routed netlists,
``four-state-powerup-order`` on the routed top, ``powerup-request`` (2008 of 2008 runs),
the scan flush of all 34 chains of the top and both of the tile, latency and throughput
on the RTL and the routed netlist, the pin map, the hand-off views (abstract and three
corners) and the mutant proofs (10 of 10). Two failed, so ``make signoff`` ended failed: the top's hold cells (13,794 against
the goal of 10,500) and flat timing, whose func session at SS misses setup by 15.6 ps
(total -632.8 ps) from ``ray_instance[7]`` into ``u_sequencer.group_instance[7]``. Both
stand in the pending list. Excerpts are in ``reports/rtu_tile_signoff_R51.txt``,
``reports/rtu_top_signoff_R51.txt`` and ``reports/checks_R51.txt``. ``make handoff`` was
not run.

=============================================  ======================  ======================
figure (sign-off's unless named)               R51, e857e18            R47, 7b233ba
=============================================  ======================  ======================
port registers' window, SS / TT / FF           38.3 / 29.4 / 24.2 ps   143.6 / 108.5 / 87.7
  limit: 45.45 ps                              passed                  **failed**
setup, func, SS / TT / FF                      +2.7 / +130.5 / +197.4  +4.0 / +126.5 / +197.1
hold, func, SS / TT / FF                       +34.0 / +20.9 / +2.1    +37.0 / +19.5 / +4.4
top's registers, mean arrival SS / TT / FF     459.7 / 364.4 / 311.1   458.4 / 363.3 / 309.9
  goal at SS: at most 450 ps                   **missed** (pending)    **missed**
clock buffers and gates, TT, workload          6.11 mW                 6.24 mW
  goal: at most 4.97 mW                        **missed** (pending)    **missed**
power at TT, workload run                      304.76 mW               304.95 mW
  goal: at most 303.5 mW                       **missed** (pending)    **missed**
top's cell area                                5,661.7 um2             5,707.0 um2
  goal: at most 5,522.8 um2                    **missed** (pending)    **missed**
hold cells (``hold_cells.py``)                 13,794 (1,206 um2)      14,271 (1,248 um2)
  goal: at most 10,500                         **missed** (pending)    **missed**
flat timing, func at SS                        -15.6 ps                -16.5 ps
IR drop, VDD / VSS                             0.51 / 0.89%            0.51 / 0.94%
DRC markers judged                             0                       0
=============================================  ======================  ======================

The setup and hold ends: at SS ``ray_instance[7]`` into ``group_instance[7]`` (setup),
at FF ``fill_data[95]`` into ``ram_wdata[95]`` (hold). The worst port register at every
corner is tile 7's ``lane[7].u_ingress.rank1_anchor[15]``, 38.3 ps after the mean at SS.
Release 1.3 (fc7b3b4, R38) stays the released design.
