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

Four-state simulation
=====================

``tb/four_state_tb.sv`` starts ``rtu_top`` with every register and the SRAM array unknown and
checks that the resets alone make the outputs known, and keep them known through traffic and
later resets. ``make four-state`` runs it on the RTL. ``make four-state-routed`` runs it on
the routed top (``build/rtu_top/rtu_top.final.v``) with the tile's routed netlist
(``build/rtu_tile/rtu_tile.final.v``) in every lane, the SRAM model and the kit's cell models
at zero delay, in the LVT and SLVT copies that the scan flush also uses. Each target runs the
bench twice, with every reset held for one edge of its own clock (``short``) and for 40
(``long``), and keeps the logs in ``build/checks/four_state`` and
``build/checks/four_state_routed``.

Both runs of each target follow the power-up rule of the interface description (*Archerfish-RTU
interface*, section Resets): with ``cfg_rst_n`` first sampled low at configuration edge k,
``rst_n`` is first sampled high no earlier than the first core edge after configuration
edge k+2. The ``short`` run applies the rule at its minimum. It holds ``cfg_rst_n`` for one
configuration edge and holds ``rst_n`` until configuration edge 3 (k+2, with k = 1), where
the configuration reset takes effect, and releases it right at that edge, so core edge 16 is the first to
sample it high. The ``long`` run meets the rule with its 40 edges, as its core reset is
released at core edge 41, about 37 ns after power-up. The later resets are applied one at
a time or together, which the interface allows in any order.

``make four-state-powerup-order`` runs the bench once more on the routed top, as the run
``powerup_order`` (``+powerup=unordered``), with the one-edge power-up and no order between
the two resets. Release 1.3's ECO'd top must pass it (logs in
``build/checks_eco/four_state_powerup_order``). On release 1.2's routed top
(``SIGNED_TOP=build/rtu_top``) it stays a listed miss of that release and the check's bad
input (logs in ``build/checks/four_state_powerup_order``). The RTL run is blind to this
hazard (it passes with ``+powerup=unordered``), so the target has no RTL run.

A run applies four resets and sends traffic after each of them:

==============================  ==========================================================
reset                           traffic
==============================  ==========================================================
both, at power-up, in the       idle, then two fills, 8 groups on all 16 lanes, the sparse
interface's order               pattern below and 8 register accesses
core alone                      asserted under groups on every lane with a read of GROUPS
                                on its way to the core, and groups go on while it is held;
                                then fills, 2 full groups and a read
configuration alone             asserted two configuration cycles into a read of PAIRS
                                while the sparse pattern runs; the read is issued again
                                after it
both, together                  asserted under groups and during a write to CONTROL; then
                                fills, 4 full groups, the sparse pattern and 8 accesses
==============================  ==========================================================

The sparse pattern is a group on one lane, a fill followed at the next edge by a group on
the filled entry, groups on lanes 0x5a5a, 0x8421 and 0x8000, a group and a fill at the same
edge, a group on an entry never filled (lanes 0xf00f), a group with no lane valid and one on
lane 8.

In the middle of every core cycle the bench judges the outputs. Here k is the first edge of
its own clock that sampled the latest reset of a domain.

==================================  ========================================================
output                              judged
==================================  ========================================================
``res_valid``                       known from core edge k+4 of the power-up reset on, and
                                    0 from k+4 of each core reset until the next group
``res_hit``, ``res_distance``,      known on every lane from core edge k+6 of the power-up
``res_tag``                         reset on, 0 on a lane whose ``res_valid`` is 0, and
                                    ``res_distance`` 0 wherever ``res_hit`` is 0
``reg_ack``, ``reg_rdata``          known from configuration edge k+2 of the power-up reset
                                    on, and 0 from k+2 of each configuration reset until
                                    the next request
==================================  ========================================================

The data outputs are judged on every lane, not only where the valid flag is 1, because the
interface holds them at 0 while it is 0. So that a quiet design cannot pass, the bench also
counts the results of each pattern against the pairs sent, reads ID, GROUPS, PAIRS, STATUS
and CONTROL against the traffic since the last core reset, and requires an unknown output
before the power-up reset has acted. It prints a line for each reset with the failures seen
up to the next one, and one verdict line.

``scripts/four_state_check.py`` passes a run only when the simulator exits with 0, the log
has no error line and exactly one verdict line, and that verdict is a pass over at least two
resets. A missing source, a simulator that does not start and a run still going after 600 s
fail the target. On R23's netlists a routed run takes about 2 s on four threads, compilation
included, and 0.8 GB.

The check was seen to fail on these inputs, each run again on R23's netlists after the
bench took up the power-up rule, with ``+reset_edges=1`` and ``+reset_edges=40`` where two
runs are named:

============================================  ===============================================
input                                         result
============================================  ===============================================
the routed top with the D input of lane 3's   both runs fail after every reset: ``res_valid``
egress reset register tied to X (a copy)      bit 3 and lane 3's data unknown under traffic
``+inject_x=ray_valid``, X on ``ray_valid``   both targets fail: every ``res_valid`` unknown
for one cycle                                 when that group's results are due
``+inject_x=reg_req``, X on ``reg_req`` for   both routed runs fail (``reg_ack`` and
one configuration cycle                       ``reg_rdata`` unknown); both RTL runs pass
the routed top's netlist missing              ``four-state: missing source``, before any run
a truncated netlist                           simulator error, exit 1, no verdict line
the simulator's own time limit, short of the  exit 1, no verdict line (``short`` run only)
bench's end
a time-out of 1 s                             ``no end after 1 s`` (``short`` run only)
============================================  ===============================================

The RTL run is optimistic where an unknown value decides an ``if``: the else branch is taken
and the register keeps a known value, as the ``reg_req`` case and the power-up order below
show. The cell models of the routed run do not have this blind spot (the SRAM model, which
is behavioural, still has it), which is why both runs are kept.

Power-up order, a listed miss
-----------------------------

Before the bench took up the power-up rule, its ``short`` run released each reset one edge
after power-up on its own clock. On R23's netlists that run failed, with 68 failures after
the power-up reset and none after the other three, while the RTL run passed. The core
leaves such a reset at core edge 6, about 5 ns after power-up, but the configuration reset
takes effect only at configuration edge 3, at about 14 ns. Until then the register port's
forward flag and its request registers hold their power-up values, and the core's access
engine reads the flag through its synchronizer. In the netlist the count enable of CONTROL
becomes unknown at core edge 6, so GROUPS and PAIRS read back unknown. In silicon the flag
and the request are each 0 or 1, so the core may perform one access that was never
requested, and a write of 0 to CONTROL stops every counter until the next core reset. With
the register port forced at time 0 to such a forwarded write, the RTL reads GROUPS as 0
after 16 groups.

No RTL can give registers that have not yet been reset a known value, so the gap is closed
in the interface: its power-up rule now requires the core reset to be held until the
configuration reset has taken effect. The rule leaves two core edges of margin, since the
core first acts on the flag as sampled two edges after ``rst_n`` is first sampled high. On
the netlist, a power-up with no order and resets held for 12 edges (``rst_n`` first sampled
high at core edge 13) fails in the same way, and one held for 14 edges (core edge 15, just
before configuration edge 3) passes.

The ``powerup_order`` run of ``make four-state-powerup-order`` keeps the old one-edge
power-up. It fails on R23's netlists with the same 68 failures after the power-up reset and
none after the other three: ``reg_ack`` rises with ``reg_rdata`` partly unknown, and GROUPS
reads back unknown. It shows what a system that breaks the rule would see, and it is kept
as it is, failing, as long as the design reads the forward flag this way. ``make
four-state`` and ``make four-state-routed`` follow the rule and pass on R23's netlists.

Release 1.3 changes the way the design reads the flag (specification, section Resets):
the ``cfg_rst_n`` pin clears it at every edge that samples the pin low, and the flag's
copy to the core passes an AND gate with the pin. The bench is unchanged, and its
``powerup_order`` run is the test of the change. It passes on the ECO'd routed top with
no failure after any of the four resets, and still fails on release 1.2's. From release
1.4 the change is part of the RTL, and the run passes on the routed top.

The case in which ``reg_req`` is already raised during a one-edge power-up reset (design
review, CR-12) has a bench of its own, ``tests/review/powerup_request_tb.sv``, run by
``make powerup-request``. It runs the RTL in two states, with the request held from time
0 and every power-up value of the configuration reset synchronizer, the forward flag and
the synchronizers between the domains, and passes a run only if the core performs the
request once after the reset, or once before it and again after it, and nothing else. A
copy of the RTL without the pin's term fails it (R40).

What the check does not cover: test mode and scan shift (``test_mode`` and ``scan_en`` stay
at 0), ``scan_out``, any timing (the cell models run at zero delay), internal state that does
not reach an output, and other phases between the two clocks, which keep one phase here.
Nothing in the unit or the bench checks that a system keeps the power-up order: the bench
only follows it.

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
four-state simulation of the RTL    no control output unknown after a reset     CI
four-state simulation, routed top   the same on the routed netlists             not yet
four-state power-up with no order   the hazard of CR-11, closed in release 1.3  sign-off
==================================  ==========================================  ===========
