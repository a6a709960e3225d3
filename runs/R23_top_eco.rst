===================================================================
R23: fill registers by their pins, and an ECO on the sign-off wires
===================================================================

Made with ``make top-final`` at 8 threads on commit 91a2b70 (the tile was made again and
came out byte for byte as before), then ``signoff run signoff/rtu_top.toml -j 8
--record`` and ``signoff run signoff/rtu_tile.toml -j 3 --record``, flat timing with
``make flat-timing`` and the project's checks on the same layouts. Two starts of this run
were stopped at placement when the probes below showed the decoder's gates still in the
north band; they are not recorded.

What changed from R18 (see its record for R18b to R20 and R21 for the clock script):

* The fill index and valid registers sit on the north fill gate beside the fill data
  register and the fill pins, as the RTL had them before R18.
* The 616 cells between those registers and the valid flags and the SRAM port are pulled
  back into the middle band, east of the SRAM, after each global placement, and taken out
  of the north band's region, which port buffering had voted them into.
* A post-route ECO stage (``flow/stages/eco.tcl``) extracts the routed top as sign-off
  does, reads that SPEF before the constraints so that the port budgets take the
  extracted mean, and repairs slew, setup and hold with 10 ps and 10% margins. It found
  136 hold ends inside the margin, added 5,832 hold cells, routed 10,674 nets again and
  left 0 markers.

==============================  ==================  ==================
figure                          R17                 R23
==============================  ==================  ==================
cells (top only)                53,483              60,000
cell area                       7,193 um2           7,493 um2
utilization, routed             40.0%               41.4%
flow's setup WNS (final)        -85.2 ps            0.0 ps
sign-off setup, SS func         -196 ps, 66 ends    +20.7 ps
sign-off hold, worst            -41 ps (SS)         +8.4 ps
slew over 320 ps                17 pins             0
port registers, worst corner    58.4 ps (R15)       41.0 ps (SS)
hold cells in the layout        26,003              34,575
==============================  ==================  ==================

Each stage still adds its own hold cells (R23: 3,269 at placement, 7,148 at the tree,
8,808 at global route, 9,519 in the route stage's rounds and 5,832 in the ECO), since the
ray inputs need about 50 ps at FF against a reference register whose clock path they
share only at the root (design review, CR-1). Scheduling the port registers could not
remove that need, and the kit's delay cells took as many cells (R18). The count is
higher than R17's because the ECO pads to a 10 ps margin on sign-off's wires.

Verdicts: the tile's whole run gives SIGNOFF PASS. The top's first whole run passed every
check but ``levels``, which found the tile's report older than the top's new RTL; after
the tile's run, a second whole run of the top on the same layout gave SIGNOFF PASS
(setup +20.7 ps, hold +8.4 ps, port registers within 41.0 ps of the mean, IR drop
0.51% and 1.02%, 0 judged DRC markers). Flat timing meets setup and hold in func and
shift at SS and FF (+13.8 ps and +4.2 ps; the paths from the top into the tiles +55.3 ps,
R15: -94.6 ps), and fails only on the tap-to-tap skew of 30.5 ps at SS and 28.4 ps at FF.
The project's checks on these layouts all pass (floorplan, SLVT 32.7% and 2.0%, fanout
26, stage balance 23.7 ps, bump sources, four-state, the flush of all 34 chains, latency
and throughput).

The excerpts are ``runs/reports/rtu_top_signoff_R23.txt``,
``runs/reports/rtu_tile_signoff_R23.txt`` and ``runs/reports/flat_timing_R23.txt``.
