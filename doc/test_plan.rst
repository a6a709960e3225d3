=========
Test plan
=========

The unit is verified at three levels: the reference model against exact arithmetic, the
RTL against the model in the top-level testbench, and the layout by the sign-off command
and a few scripts of our own. Each line below names what runs it today, or says that it
does not run yet.

Reference model
===============

``python3 -m unittest model/test_rtu_model.py`` runs in CI.

=========================  ===============================================================
test                       what it shows
=========================  ===============================================================
DirectedCases              the review cases DR-2, DR-3, DR-7 (two depths), DR-8 (both
                           faces), SR-1 and SR-2 (both variants) hit, under the exact
                           matrix as well as in the model
RandomAgainstExact         20,000 random pairs, a third of them with an exact matrix and
                           error bound 0: no pair that hits under exact rational
                           arithmetic is reported as a miss
RandomSlabBounds           10,000 random pairs: every near bound lies at or below the exact
                           near distance and every far bound at or above the exact far one
TopSequencing              latency, collision, unfilled instance and a group after a fill
=========================  ===============================================================

Testbench
=========

``tb/rtu_top_tb.sv`` drives ``rtu_top`` and compares every result with the model's,
bit-exactly and with its 12-cycle latency. Its runs are listed in ``design.json``, and the
sign-off command runs them on the RTL (bench, coverage, mutants) and on the netlists
(gatesim).

==================  =====================================================================
run                 what it covers
==================  =====================================================================
workload            full groups every cycle except one fill every 64 cycles; prints the
                    throughput figures
instance_switch     a new instance every cycle (DR-1)
fill_hazards        fill and group in one cycle, group after a fill to the same index,
                    against the model's sequencing
unfilled            a group on an unfilled instance (DR-6)
arith               the directed arithmetic cases (DR-2, DR-3, DR-7, DR-8, SR-1, SR-2) and
                    2,247 boundary pairs: scale and narrowing shifter edges, boxes behind
                    the origin, aligned-origin range ends and divider mantissas
reg_reset           ``rst_n`` pulsed at each phase of a read and a write (DR-4), and a
                    request raised as soon as ``reg_ack`` falls (SR-3)
core_reset          the core reset alone in mid-traffic and the first group after it
                    (DR-5)
cfg_reset           the configuration reset alone in mid-access and mid-traffic
registers           every register, the counters against the traffic sent
random (seeds 1,2)  random groups, fills, lane masks and idle cycles
test_mode           the SRAM's write copy and the bypassed reset synchronizers, with
                    ``scan_en`` at 0
==================  =====================================================================

Layout and project scripts
==========================

==================================  ==========================================  ===========
check                               covers                                      runs
==================================  ==========================================  ===========
stage balance                       DR-10                                       CI
floorplan and scan targets          utilization, pin sides, SRAM R0 (SR-4),     CI
                                    routing layers, chains
fanout of the broadcast registers   32 loads at most                            CI
top clock tree report at SS and FF  DR-9, and the east-strip tree of SR-5       not yet
flat timing across the hierarchy    the tile's port budgets                     not yet
scan shift simulation               every chain flushes                         CI
four-state simulation               no control output unknown after reset       CI
==================================  ==========================================  ===========
