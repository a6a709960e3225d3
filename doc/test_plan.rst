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

Surviving mutants
=================

The sign-off mutant runs leave four mutants alive, two in the tile's run and two in the
top's, numbered below as in their mutant lists. Each one is equivalent to the RTL for
every value the tile can reach, and ``make mutant-proofs`` proves it with Yosys SAT on a
miter of the RTL against a mutated copy. The copy is made from the current RTL on every
run by a substitution that must match exactly once, so a changed line stops the proof
instead of leaving it behind.

=======  ==============================  ====================================================
mutant   change                          why it is equivalent
=======  ==============================  ====================================================
tile 5   clip constant 45 of axis 0's    Above position 45 every product bit is dropped, so
         near scale becomes 47           47 gives the same distances as 45.
tile 21  clip constant 45 of axis 1's    At 44 the product's sign bit is kept and the bits
         far scale becomes 44            below it are dropped. This changes a result only
                                         for a far product of exactly -2^33, which needs a
                                         numerator of -2^21.
top 0    ``recip_up_step`` inverted in   The change reaches only the near product of a
         the near step of axis 2         negative numerator. Within the bound that product
                                         stays at or below 0 either way, and both give a
                                         near distance of 0.
top 10   bit 11 of the partial           The bit is set only for a remainder of 2048 or
         remainder stuck at 0 in the     more, where four times the remainder is at least
         third step's one-divisor trial  twice the divisor, so the one-divisor trial is
         of the first divider stage      never taken. This needs the remainder below the
                                         divisor, which holds when the triple is three times
                                         the divisor.
=======  ==============================  ====================================================

The slab proofs feed the RTL's slab and the mutant's into the resolve logic and compare
the results, with every input free but the numerators, which are held within
±1,179,648 (2^20 + 2^17, a 21-bit centre less a 14-bit plane in sixteenths). A separate
proof shows that the normalize stage makes no numerator outside that bound. The divider
proof feeds both first stages from the normalize stage, so every triple is one that the
mantissa logic makes.

Each harness is also run where it must fail, and the target checks that it does: the
bound at 1,179,600, tile 21 and top 0 without the bound, a clip constant of 37, and the
divider with free fractions and triples. A proof that ends otherwise than expected,
including a time-out or an elaboration error, fails the target. The run takes about 40
seconds on four threads and is part of CI and of ``make signoff``.

The proofs cover the slab, resolve, normalize and divider modules. That the tile carries
their values through its registers unchanged, and keeps only the result of a valid slot,
is read from the tile's RTL and not proved.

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
