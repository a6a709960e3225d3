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
instance_switch     a new instance every cycle (DR-1), then every lane valid with
                    ``ray_valid`` at 0 and other pairs on the lanes, just before, between
                    and after groups of partial masks and on a fill edge: none of it may
                    return a result, count or change a neighbouring group's results
fill_hazards        fill and group in one cycle, group after a fill to the same index,
                    against the model's sequencing
unfilled            a group on an unfilled instance (DR-6); on entries never filled since
                    the reset, a fill and groups on its entry one and two edges later, a
                    group the edge before a fill, and back-to-back fills to two entries,
                    with STATUS and UNFILLED read after each; a fill at edge k + 3 of a
                    core reset asserted at edge k, whose entry then reads as unfilled
arith               the directed arithmetic cases (DR-2, DR-3, DR-7, DR-8, SR-1, SR-2) and
                    2,247 boundary pairs: scale and narrowing shifter edges, boxes behind
                    the origin, aligned-origin range ends and divider mantissas
reg_reset           ``rst_n`` pulsed at each phase of a read and a write (DR-4), and a
                    request raised as soon as ``reg_ack`` falls (SR-3)
core_reset          the core reset alone in mid-traffic and the first group after it
                    (DR-5); releases with pairs on several lanes at every edge from k + 1,
                    those at k + 3 ignored and those at k + 4 accepted, in three mask
                    patterns (one with a fill at k + 3), and every register read after
                    each release without a clear
cfg_reset           the configuration reset alone in mid-access and mid-traffic
registers           every register, the counters against the traffic sent, and the
                    counter lags (below)
random (seeds 1,2)  random groups, fills, lane masks and idle cycles, every idle cycle
                    with all lanes valid and other pairs on them
test_mode           the SRAM's write copy and the bypassed reset synchronizers, with
                    ``scan_en`` at 0
==================  =====================================================================

A read returns the counters as they stand at the core edge where the access is performed,
and the interface does not give that edge, because it depends on the phase between the
clocks. The absolute lag of a counter can therefore only be bounded at the ports. In the
registers run every counter read under traffic must lie between its count at the last
core edge before ``reg_req`` rose and its count at the last core edge before ``reg_ack``
rose, each taken at the counter's lag. In that run the window is 19 to 20 core edges
wide, so an error of a few edges that moves every counter alike is not seen.

The lags of the counters against each other are checked exactly. A stop or a clear
written to CONTROL acts on all six counters at one edge, so after such a write under
traffic one edge must explain all six counters at their own lags, and that edge must lie
inside the write's handshake. Since HITS lags GROUPS by twelve edges, a stop also shows
that the count enable is applied where each counter changes and not where its event was
seen. The run makes four writes: a stop and a clear under a group with a colliding fill
on every edge, and a stop and a clear where the groups give way to a fill on every edge
once the request has risen. For each write the bench works out which counters it would
have caught with a lag one edge longer or shorter, and it fails unless every counter has
been caught both ways. The STATUS bits are not gated by the count enable, so no write gives
them an edge in common with the counters, and their lag is checked only by the reads after
the traffic has drained.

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
