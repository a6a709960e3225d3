=================================
Archerfish-RTU specification
=================================

Archerfish-RTU is the ray transform and box-test unit of one shader core's ray-tracing
block. Every core clock it takes a group of up to 16 ray-node pairs that share one
instance, rotates each ray into the instance's frame, tests it against the node's
quantized child box, and a fixed 12 cycles later returns a hit flag and an entry distance
for each pair. Nothing upstream or downstream can stall it: the traversal scheduler and
the stack unit always accept.

The unit is a column of LANES identical lane tiles (``rtu_tile``) with the top level
(``rtu_top``) around them. The top holds the ingress registers, the group sequencer, the
matrix cache (one 256x128 SRAM), decompress and broadcast, result egress, and the register
port on its own configuration clock. The kit is ASAP7 and the core clock is 1.1 GHz
(909 ps) at SS, 0.63 V, 100 C. The ports and registers, with every outcome that a user
can observe, are in the interface description (*Archerfish-RTU interface*). This document
explains how the unit works and why it is built this way.

Levels
======

================  ==========  =============================================  ==============================
level             module      contents                                       layout
================  ==========  =============================================  ==============================
lane tile         rtu_tile    align, rotate, bounds, reciprocals, slabs,     hardened once, placed LANES
                              compare                                        times, all R0
top               rtu_top     ingress ranks, sequencer, matrix cache,        flat around the tiles
                              decompress, egress, register port, resets
================  ==========  =============================================  ==============================

``LANES`` is a parameter of the top (16). The tile has no lane parameter, so one hardened
view serves every copy. The lane count rule (12 to 16 lanes, chosen at the first
synthesis to come nearest 460,000 cells) and the counts it rests on are in the run record
of the first synthesis.

Number formats
==============

All inputs are integers. Lengths carry a power-of-two unit given by an exponent, and a
pair's distances come out in the units of its node.

===================  ======================  ================================================
quantity             format                  value
===================  ======================  ================================================
origin               3 x 12-bit signed       ``o * 2^eo``, shared 6-bit unsigned ``eo``
node anchor          3 x 12-bit signed       ``a * 2^en``, 6-bit unsigned node exponent ``en``
child box            6 x 12-bit unsigned     planes ``(a + lo) * 2^en`` and ``(a + hi) * 2^en``
direction            3 x 8-bit signed Q1.7   ``d / 128``
rotation entry       9 x 8-bit signed Q1.7   ``m / 128 * 2^(em - 32)``, shared 6-bit ``em``
error bound          16-bit unsigned         ``eb / 256`` of one entry LSB, for every entry
reciprocal           13-bit unsigned         12 significant bits, one value rounded each way
distance             12-bit unsigned         node units, 0 to 4095
===================  ======================  ================================================

The anchor and the box are given in the instance's frame. The rotation maps the world to
the instance frame, and its exponent lets one format hold a plain rotation (entries of
64 with ``em = 33`` give exactly 1) as well as a scaled instance. The error bound says how
far the true matrix may lie from the stored one: every true entry lies within
``eb/256`` of a mantissa LSB of the stored entry. Quantizing a matrix to the nearest entry
therefore needs ``eb = 128``.

A box is expected to have ``lo <= hi`` on every axis. The result of a box with
``lo > hi`` is whatever the arithmetic below gives.

Lane arithmetic
===============

The lane computes in the instance's frame. The origin is shifted to the node's exponent,
rotated, and then the anchor and box plane are subtracted, so a slab distance is
``((anchor + plane) - R * origin) / (R * direction)``. Each result is an interval that
contains the exact value under the true matrix: every step that drops bits rounds outward
or adds its error bound to the interval. So a true hit is never reported as a miss. The
price is some false hits, which the traversal resolves one level down. On the random test
of the reference model, 9,246 of 20,000 pairs hit under exact arithmetic and 11,909 were
reported as hits.

The reference model (``model/rtu_model.py``, function ``lane_trace``) is the bit-exact
definition. The steps and the register that holds each result are as follows.

Align (into R1)
   ``L = eo - en + 4`` and ``A = floor(o * 2^L)``, an 18-bit signed origin in node units
   with four fraction bits. If bits are dropped (``L < 0``) the component's inexact flag
   is set, since the exact value then lies in ``[A, A + 1)``. If ``A`` does not fit in
   18 bits the pair's overflow flag is set. The plane sums ``a + lo`` and ``a + hi`` are
   formed here too.

Rotate (R2)
   ``S = m * A`` (27 bits) and ``G = m * d`` (17 bits), nine products each. The inexact
   flags give ``EO = sum |m| * ix``. The sums ``SU = sum fold(A) + 6`` and
   ``SD = sum fold(d) + 3``, where ``fold(x)`` is ``x`` or ``~x``, bound the 1-norms of the
   exact origin and direction without a carry chain.

Bounds (R3)
   The matrix error adds ``EM = ceil(eb * SU / 256)`` to the origin and
   ``ED = ceil(eb * SD / 256)`` to the direction. The rotated origin lies in
   ``[S - EO - EM, S + EO + EM]`` and the rotated direction in ``[G - ED, G + ED]``.

Narrow (R4)
   The origin interval is scaled by ``2^(em - 39)`` into node units with four fraction
   bits, the low end rounded down and the high end up, and checked against 21 bits (a
   second overflow flag). The direction interval is classed as positive, negative, or
   containing zero, and its magnitudes are taken.

Numerators and normalization (R5)
   The direction's sign is folded into the numerators, so that a positive numerator always
   means a plane ahead of the origin. The near plane's lower numerator and the far plane's
   upper numerator are formed. The largest direction magnitude is normalized up, and the
   smallest down, to 12-bit mantissas.

Reciprocals (R6, R7)
   ``Rlo = floor(2^23 / Yh)`` and ``Rhi = ceil(2^23 / Yl)``, a restoring division split over
   two stages. ``Rlo`` bounds the reciprocal from below and ``Rhi`` from above.

Slab products (R8)
   Each plane takes the reciprocal that moves its distance outward for the sign of its
   numerator: the near plane uses ``Rlo`` when its numerator is positive and ``Rhi`` when
   it is negative, and the far plane the other way round.

Resolve (R9)
   The products are scaled by ``2^(19 - em - x)``, the near distances rounded down and
   the far ones up, and clamped to 12 bits. An axis whose direction interval contains
   zero is the whole line, except when the direction is exactly zero with no matrix error.
   Then the axis is the whole line if the origin interval meets the two planes and empty
   otherwise. The entry is the largest near distance (at least 0), the exit the smallest
   far distance (at most 4095), and the pair hits when no axis is empty, no far distance is
   negative and the entry does not pass the exit.

A pair whose origin does not fit (either overflow flag), or whose instance has never been
filled, returns hit 1 and distance 0. Both are rare in practice, and both lose no hit. A
far origin with a small node is the common case for the first flag: with ``eo - en`` of 8
or more, a 12-bit origin no longer fits 18 bits at four fraction bits.

The matrix error must widen the direction as well as the origin. Widening only the
distances cannot cover an entry error along a direction that is nearly parallel to a
plane, because the distance error grows without bound as the direction component goes to
zero. For the same reason an interval that contains zero is always the whole line.

Pipeline and latency
====================

Edge 1 is the clock edge that samples a group on ``ray_*``. The matrix and the lane data
travel separate paths and meet at the tile's first register at edge 3.

======  ====================================================  ===================================
edge    matrix path                                           lane path
======  ====================================================  ===================================
1       the sequencer samples ``ray_valid`` (as the group     ingress rank 1 in the west strip
        valid) and ``ray_instance``                           samples the lane and marks it
                                                              pending on ``ray_lane_valid``
2       the SRAM samples the address, the valid flag is read  rank 2 takes a pending lane when
                                                              the group valid is set
3       every tile's matrix register samples the SRAM output  R1 samples the aligned origin,
        through decompress and the trunk                      direction and plane sums
4-11                                                          R2 to R9 in the tile
12      egress register in the east strip drives ``res_*``
======  ====================================================  ===================================

A group sampled at edge ``n`` is returned on ``res_*`` after edge ``n + 11`` and sampled
by the stack unit at edge ``n + 12``. The latency is 12 cycles for every pair, within the
specification's bound of 20. A group can be taken every cycle, so at full load the unit
returns 16 pairs a cycle, less the cycles that matrix fills take.

``ray_valid`` is registered once, beside its pin in the middle band, and only this group
valid is sent along the column. Rank 1 of each lane looks at its own ``ray_lane_valid``
alone, and rank 2 loads the lane and sets ``lane_valid`` when the lane was pending and the
group valid is set. The PAIRS count takes the same condition at edge 2, which gives the
lag in the interface description. In run R15, ``ray_valid`` went straight to every lane's
rank 1, up to about 500 um from its pin, and missed setup at SS by 222 ps inside its 40%
input budget. The group valid has a whole cycle for that distance. Rank 1 also loads a
lane whose ``ray_valid`` was 0, and that data is never passed on, since rank 2 stays
closed for it.

The align step is the one thin step. It runs from rank 2 into R1, so the wait for the SRAM
is spent in the top's second rank and never inside the tile.

Tile outputs
============

The tile is hardened and signed off on its own, and its results are specified at its pins
as well. A pair and the matrix on the ``mat_*`` pins are sampled together when
``lane_valid`` is 1 at a tile edge ``n``, and R9 drives the pair's result after edge
``n + 8``.

==============  ===  =====  ======================================================
port            dir  width  meaning
==============  ===  =====  ======================================================
out_valid       out  1      a result in this cycle
out_hit         out  1      the ray may meet the box
out_distance    out  12     entry distance in node units, a lower bound
out_tag         out  18     the pair's ``lane_tag``
==============  ===  =====  ======================================================

The tile registers ``rst_n`` once. A low ``rst_n`` sampled at edge ``k`` clears every
valid bit at edge ``k + 1``. A pair sampled at edge ``n`` is returned when ``rst_n`` was
sampled high at every edge from ``n - 1`` to ``n + 7``, and is lost otherwise.

From edge ``k + 1`` of the first reset on, ``out_hit``, ``out_distance`` and ``out_tag``
are 0 in every cycle in which ``out_valid`` is 0, and ``out_distance`` is 0 in every cycle
in which ``out_hit`` is 0. Before that edge all four outputs are unknown. R9 has no reset.
It also captures in the cycle after its valid bit falls and in every cycle of reset, and
there it takes the zeroed result, which replaces the last pair's. This holds with
``scan_en`` at 0. A scan shift leaves arbitrary values in R9 and the valid bits, and the
rule then holds again from the next reset.

Matrix cache
============

The cache is one ``fakeram_256x128`` behind the wrapper ``rtu_matrix_ram``. An entry holds
the nine rotation entries in bits 71 to 0 (entry ``3*row + col`` at bits ``8k+7`` to
``8k``), the exponent in bits 77 to 72 and the error bound in bits 93 to 78. Bits 127 to 94
are stored and never read.

Fills and group reads reach the single port through the same number of registers, so the
order at the port is the order at the inputs and at most one access occurs in a cycle.

* A group sampled one cycle after a fill to the same index reads the new entry.
* A fill sampled in the same cycle as a group is an upstream error. The group is served
  with the old entry, the fill is dropped, and a sticky status bit and a counter record
  it.
* A 256-bit valid flag array is cleared by the core reset and set by each written fill. A
  group whose instance has no valid entry returns hit 1 and distance 0 on every valid
  pair, which loses no true hit, and sets a sticky status bit.
* In ``test_mode`` the wrapper returns a registered copy of its write data, so scan capture
  never sees the array's unknown contents.

The matrix path from the SRAM to the farthest tile is the tightest single-cycle path of
the top. At SS it has 240 ps of SRAM clock to output (218 ps plus 10% for a typical-only
view), 40 ps of decompress, about 345 ps of repeated wire over half the column and about
85 ps of setup, uncertainty and OCV, leaving about 200 ps. Decompress is therefore only
unpacking, and everything heavier happens in the tile.

Resets
======

Each domain has its own active-low reset, asynchronous at its port. Both the assertion
and the release pass a two-stage synchronizer in the reset's own domain, so no flop sees
a reset edge that is not aligned to its clock. Every flop resets synchronously, and only
control state (valid bits, counters, flags, status, control and handshake state) has a
reset. Datapath registers have none because their valid bit qualifies them.

Core reset
   ``rst_n`` passes the synchronizer, then one distribution register in the middle band,
   then one more register in each tile and in each region of the top. A value of
   ``rst_n`` sampled at core edge ``k`` therefore takes effect at edge ``k + 4``
   everywhere. After edge ``k + 4`` of an assertion every valid bit is clear,
   ``res_valid`` is 0, pairs in flight are lost, the valid flags, counters and status are
   cleared, and any register access in progress on the core side is abandoned. After a
   release sampled at edge ``k``, a group or fill sampled at edge ``k + 4`` is accepted
   and one at ``k + 3`` is not.

Configuration reset
   ``cfg_rst_n`` passes its synchronizer and takes effect at configuration edge ``k + 2``.
   It clears the register port's handshake state and ``reg_ack``, and leaves the core
   domain and its traffic untouched.

Forward flag (release 1.3)
   The register port's forward flag is also cleared at every configuration edge that
   samples the ``cfg_rst_n`` pin itself low, so from edge ``k`` rather than ``k + 2``,
   and the flag reaches the core's synchronizer through an AND gate with the pin, so the
   core reads 0 from power-up on and, after a later fall of the pin, within one
   configuration period (the bound on the pin's paths) and two core edges. The two
   resets may then be released in either order at power-up (see the interface
   description, section Resets). When the pin has been sampled low at two edges or more,
   its release cannot leave the flag metastable: the synchronized reset is still low and
   holds new requests off, so the flag's next state is 0 whether the pin is seen high or
   low. At the pin's fall the flag may resolve either way at edge ``k``; it is cleared at
   a later edge by the pin or by the synchronized reset, and the core's copy is already
   0. In both sign-off modes the two new paths from the pin are bounded, as the pin's
   path to its synchronizer is, by one configuration period, and have no hold check.
   Test-mode capture at speed is not a sign-off mode. No register has an asynchronous
   reset, so there are no recovery or removal arcs. Release 1.2 clears the flag only by
   the synchronized reset and requires the order of the interface description's release
   1.2 rule. The change is a functional ECO on release 1.2's routed top (README, section
   Releases).

In ``test_mode`` both synchronizers are bypassed so that the tester controls reset from
the ports.

Register port
=============

The register port is a four-phase request and acknowledge on ``cfg_clk``. The
configuration side forwards a request to the core through a two-flop synchronizer. The
core performs the access once, holds its read data in a holding register and raises its
acknowledge, which returns through a synchronizer. The read data crossing is qualified by
the synchronized acknowledge.

Two rules keep a stale acknowledge from being taken as a new one. A ``pending`` flag is
set when a request is forwarded, and only the synchronized acknowledge together with
``pending`` sets ``reg_ack``. And a new request is forwarded only once the synchronized
core acknowledge has fallen. ``reg_ack`` is a configuration-side register that only the
fall of ``reg_req`` clears. Every access is idempotent, so a request that a core reset
interrupts before its acknowledge has crossed is simply performed again after the reset.

Across a reset of either domain, power-up included, the two rules and the repeat of an
interrupted access hold only with ``clk`` within its limit in the interface description
(section Clocks, resets and test). The configuration side forwards a request as soon as
its synchronized acknowledge reads 0 and does not know that an acknowledge for an access
that a reset cut short is still on its way: a configuration reset clears the forward flag
without waiting for the core to go idle, and a core reset clears the core's acknowledge
but not its request synchronizer. The core must therefore answer a forwarded request, and
drop its acknowledge after the flag falls, within about one configuration period. With a
slower core clock the acknowledge of the abandoned access can complete the next request
with the wrong read data, acknowledge a write before it has taken effect, or perform a
held write again after its acknowledge.

The counters lag the traffic by a fixed number of cycles, given for each counter in the
interface description.

Clocking
========

============  ========  ========  ==========================================
clock         func      shift     notes
============  ========  ========  ==========================================
clk           909 ps    10 ns     core, everything but the register port's
                                  configuration side
cfg_clk       5 ns      10 ns     asynchronous to clk
============  ========  ========  ==========================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Cells and nets carry a 5% OCV
derate early and late, and the SRAM, which has only a typical view, 10%. Setup and hold
are met at SS and FF with maximum and minimum RC. Power is taken at TT.

``clk`` enters at the middle of the west edge. The top's tree is built by a script
(``flow/rtu_top/clock.tcl``) in two parts: a distribution from the pin to one tap for each
tile, whose cells the script places and whose wires it keeps on M6 and M7, and leaf trees
below the taps, which the layout tool's builder makes. Each tap drives its tile's clock
pin and the leaf net of its lane's west-strip registers. The builder is given the tile's
insertion delay from the tile's timing view and balances the leaf registers against the
tile's own registers, so the ingress ranks are clocked with the tile that they feed.

The distribution is a binary tree of inverters in the west strip. A BUFx16f beside the
pin drives a root for each half, north and south of eight tiles, at the middle of the
band. Each half has a repeater halfway (134.5 um from the root), a branch point at the half's
middle (269 um), branch points at the middles of its two quarters (112.3 um further) and
of each pair of tiles (56.2 um further), and the taps 28.1 um from those, at the height of
each tile's clock pin. Every tap therefore has the same wire and cells from the root. The
six levels are inverters (INVx13, and INVx8 at the tap), an even count, so the taps see
``clk`` true. An inverter drives its wire with about two
thirds of a buffer's delay at SS, and at six levels that is 40 to 60 ps less than buffers
would take. The roots', the repeaters' and the half-branches' nets are routed as 0.16 um
wide wires on M7 (M7's second width), which divides their resistance by five.

Expected arrivals, from the kit's Liberty tables and the platform's wire values, with an
Elmore delay for each wire and 20 ps of input slew at the root:

=========================  ============  ============  ======================================
point                      SS            FF            notes
=========================  ============  ============  ======================================
taps (tiles' clock pins)   216 ps        135 ps        six inverters, wires 30 ps at SS
tile's own tree            190 ps        113 ps        the tile view's min and max tree
                                                       paths at 15 ps of slew, averaged
registers (mean)           about 416 ps  about 258 ps  taps, tile tree, and about 10 ps from
                                                       the pin to the root
same with plain wires      about 457 ps  about 314 ps  single-width M7 on every level
=========================  ============  ============  ======================================

The derivation left out the wide wires' own capacitance (design review, CR-27) and the
slew of the pin's driver. Once extracted, the inputs at the ends of the wide nets saw
slews of 100 to 120 ps at SS, and in R44 the tiles' pins came at about 300 ps at SS, not
216 ps, and the top's registers at a mean of about 460 ps. The top's registers' mean
arrival at SS is held to 450 ps (sign-off's figure), which the builds so far have not met
(see the runs R41 to R47).

Every branch has six inverters from the pin: the taps, the SRAM's tap (five to a pair
net and its own), the east taps, and the leaf trees, which hold buffers alone. The
builder times a clock gate's pin as it would a register's, so the gates are taken off the
leaf nets while it works. Each is then put on the node of its tap's tree that brings the
gate's registers to its tile's registers, or the first earlier one, and the tile's pin,
which the builder drives through a buffer of its own, goes back onto the tap itself.

The egress registers in the east strip are reached through the middle band, because M7
runs north to south and no signal layer crosses a tile from west to east. An east tree of
the same shape runs along the east strip from a second root at the band's east end. Its
input comes from the pin's BUFx16f through a chain of BUFx4 across the band, so that
the egress registers come about 10 ps after the tiles' registers at SS; egress registers
ahead of the mean padded the outputs for hold. The middle band's registers hang from the
tap of the tile just north of the band, and the north band's fill registers from tile 0's
tap, each behind a BUFx4 and a chain of its own, and these taps, and the pair that feeds
the SRAM's tap, have an inverter a size larger for that load. The chains are set at the
clock tree stage, a BUFx4 at a time, until each group's mean arrival at SS comes within
half a buffer of the tiles' registers', and the post-route ECO adds to them on the
extracted wires. The estimates of the clock tree and global route stages follow the
extraction rules, because by the kit's wire values the wide wires read about 120 ps
slower at SS than they extract (R41). The SRAM is clocked with the tiles' pins, ahead of
their registers by the tile's insertion delay, which goes to the matrix broadcast (R14).

After routing, the post-route ECO measures each tile's registers on the wires extracted as
sign-off extracts them, as the arrival at its clock pin plus the tile view's own tree path
at that pin's slew, and puts zero, one or two delay buffers ahead of each early tile's
pin, so that every tile meets the latest one at SS and at FF. The buffers sit at the pins,
are sized again for the wires that they got once routed, and setup and hold are repaired
once more before the last route. Tap-to-tap skew is held to 20 ps at SS and FF, and the
port registers to 45 ps (5% of the period) around the mean. ``cfg_clk`` keeps the
builder's tree from its pin on the north edge.

Up to release 1.3 the top's tree came from the builder alone, with the tiles' clock pins
as sinks. In R38 it put the registers' mean arrival at 557 ps at SS and 334 ps at FF,
and its buffers and gates took 4.97 mW. A script that built the planned trunks in run R21
matched the tiles' pins to 11.8 ps at SS, but sign-off found the middle band's registers
112 ps after the mean of the port registers, because its delay chains had been set against
the flow's estimate of the arrivals. The same happened to the first build of this tree
(R41), whose band and east strip came 40 to 50 ps early, and that is why the chains are
now set again on the extracted wires.

The fill registers (data, index and valid) and their clock gate sit in the north band by
the fill pins, and the logic between them and the middle band (the valid-flag decoder,
the SRAM's address, enable and write enable) is kept in the middle band. Only the
registers' outputs then cross the column, each on one repeater chain, in a whole cycle.
The fill index register was first kept in the middle band beside the valid flags, and
its 450 um input path failed each time: behind the north gate it was clocked 58.4 ps
from the mean at FF (run R15), behind a gate of its own its enable missed setup at SS by
32 ps, because a gate is clocked ahead of its registers by the branch it drives (R18),
and with an enable its input path missed by 45 to 53 ps (R18b, R18c).

Timing budgets
==============

A stage has about 700 ps for logic and wire at SS. From 909 ps we take 80 ps of scan-flop
clock to output, 22 ps of setup, 30 ps of uncertainty, about 50 ps of OCV and 20 ps of
skew.

=================  ===============  ======================================================
path               budget           what is left inside
=================  ===============  ======================================================
``ray_*`` input    40% (364 ps)     515 ps for the port buffer and the wire to rank 1
``fill_*`` input   50% (455 ps)     424 ps to the fill register at the north-west corner
``res_*`` output   45% (409 ps)     470 ps for the egress flop, its buffer and the wire
``reg_*``          50% of 5 ns      2.5 ns each way on ``cfg_clk``
=================  ===============  ======================================================

Inside the hierarchy the tile's own constraints budget its lane inputs from a west-strip
register a few micrometres away, its matrix pins from the SRAM through the trunk, and its
result outputs to an egress register nearby. Flat timing of the whole column proves these
budgets.

The layout stages estimate the wires, and their slack read about 70 ps better than
sign-off's at the top (R17). After routing, an ECO stage extracts the top as sign-off
does, reads those wires before the constraints, so that the port budgets count from the
same mean clock arrival, and repairs slew, setup and hold with 10 ps and 10% margins,
routing again only the nets that it touched.

Hold at an input port is set mostly by the clock's insertion delay. Its budget counts
from a register near the mean arrival, whose early arrival launches the input, while the
capture register's late arrival closes the window, so about a tenth of the insertion
delay (31 of some 46 ps at FF in release 1.0) must be made up on the input path (design
review, CR-1). Four choices keep the hold cells that this takes few. Hold repair adds
the kit's RVT delay cell HB3xp67, one 34 ps step at FF where an LVT BUFx2 gives 12 ps.
The scan chains are ordered by clock leaf once the tree is built (see Test). The
layout stages read an output's hold requirement at the reference register's early
arrival, as sign-off does, because the layout tool's timer takes the late one and
padded every output by the 5% derate each way on that clock path. The tile's routing
stages read coupling by the tables, as the top's do and as sign-off does. Release 1.0
routed about 35,000 hold cells into the top and 3,220 into each tile (R25); the runs
R26 to R30 trace each cause and its fix.

Every register-to-register stage inside the tile must carry enough logic that the slowest
and the fastest differ by no more than 182 ps (20% of the period). We merge thin steps
instead of spreading them out, which is why the align step sits in front of R1 and the
bounds share R3 with the error products.

No register on the rotation, exponent or error-bound paths drives more than 32 loads,
counted through buffers and inverters. A matrix register bit feeds its row of multipliers,
and the exponent's shift amounts are registered once for each shifter that uses them.
Synthesis recodes each 8-bit entry into radix-4 digits, which leaves some matrix bits
with up to 49 loads, so after the first global placement the layout copies each such
register and splits its loads by position.

Test
====

Every flop outside the reset synchronizers is a scan flop, and the first stages of the
clock-domain synchronizers stay off the chains. In release 1.3 the pin term of the
forward flag's clear repeats, in test mode, the bypassed synchronized reset, so a
stuck-at fault on it cannot be detected by scan. Each tile has two chains, ``scan_in[1:0]``
to ``scan_out[1:0]``. At the top, chain ``2i`` runs through tile ``i``'s chain 0 and then
lane ``i``'s ingress registers, and chain ``2i+1`` through tile ``i``'s chain 1 and then
lane ``i``'s egress registers. Every tile's ``scan_in`` pins are therefore driven straight
from the top's ``scan_in`` ports, as the RTL connects them. Chain 32 holds the central
core-domain logic and chain 33 the configuration domain, so no chain mixes clocks and no
lockup latch is needed. Every chain but chain 33 finishes beside its ``scan_out`` pin
(see Floorplan). The lane chains run through their strip towards its south-west corner,
and chain 32 takes the fill data register in the north band first, then comes back down
through the middle band and ends on the SRAM write data copy register nearest its
``scan_out`` pin. Once the clock tree is built, each chain is ordered again by clock
leaf, so that consecutive flops share their whole clock path and a scan link needs no
hold cell. A chain keeps its flops, its first link, its last flop and any link that was
routed as a repeater chain, and the leaves follow each other in the order of the chain's
placed route. Each register group has a
clock gate behind ``rtu_clock_gate``, enabled by that group's valid, with ``scan_en`` as
its test enable. ``scan_en`` has a buffer tree.

Floorplan
=========

North is up. The die is a tall rectangle of about 1:8 with the tiles stacked north to
south, eight above and eight below a middle band.

.. code-block:: text

        north edge: reg_ ports (cfg_clk), scan_en, test_mode
     +--------------------------------------------------+
     | fill ingress (NW corner)                         |
     |W |  tile 0                                   | E |
     |  |  ...                                      |   |
     |  |  tile 7                                   |   |
     |  +-------------------------------------------+   |
     |   middle band: SRAM (R0), decompress,            |
     |   sequencer, valid flags, register port, clock   |
     |   root                                           |
     |  +-------------------------------------------+   |
     |  |  tile 8                                   |   |
     |  |  ...                                      |   |
     |  |  tile 15                                  |   |
     +--------------------------------------------------+
     W: west strip (ingress ranks, broadcast repeaters, clock taps)
     E: east strip (egress registers, write-data repeaters, east clock taps)

Each lane is a straight pipe. Its ``ray_*`` pins sit on the west edge beside its tile, its
ingress ranks in the west strip beside the tile, and its ``res_*`` pins and egress
registers in the east strip beside the same tile. Inside the tile the stages run west to
east. The matrix enters each tile on its west edge, beside the lane inputs, so both
operands of the rotate arrive where the align and rotate logic sit.

The scan pins sit beside their chains, because in functional mode a scan port keeps only a
tenth of the period outside the macro (see the integration notes, *Archerfish-RTU
integration*, section Clocks and budgets), and a wire from the north edge to a southern
tile does not fit in the rest. The pins of lane ``i`` are placed as follows:

===================  ==========  ====================================================
pin                  edge        position
===================  ==========  ====================================================
``scan_in[2i]``      west        on the track of tile ``i``'s ``scan_in[0]``
``scan_in[2i+1]``    west        on the track of tile ``i``'s ``scan_in[1]``
``scan_out[2i]``     west        at the lane's south end, where chain ``2i`` finishes
``scan_out[2i+1]``   east        at the lane's south end, where chain ``2i+1`` finishes
===================  ==========  ====================================================

The tile's scan inputs are on its west edge about 28.1 and 28.3 um above its south edge,
between the ray pins, which keep their order and spacing. A lane's scan input must lie
within 0.5 um of its tile pin's height, so its wire runs straight across the west strip.
``scan_in[32]`` is on the west edge of the middle band at its north end, and
``scan_out[32]`` on the same edge at the height of the SRAM's lowest write data pin, where
the copy registers that drive the SRAM's write data sit in the west strip. No register of
the core domain sits at the band's south-west corner, which the SRAM's read data pins
face. The register port sits in the middle band beside the register file, so
that the request fields it holds for the core reach the counters within their bound of
one core period, and ``scan_in[33]`` and ``scan_out[33]`` are on the band's west edge
beside it. ``scan_en`` and ``test_mode`` stay on the north edge with the ``reg_*`` pins.
The last flop of every chain but chain 33 must lie within half a tile's height (28 um) of
its ``scan_out`` pin.

Every net that runs along the column has a chain of strong buffers (BUFx12) in a strip,
one beside the driver and then one every two tiles (112 um), each driving the loads up
to the next. The matrix broadcast leaves decompress in the middle band and runs north
and south on M6 and M7 over the west strip and the tiles' west edges. The SRAM's write
data runs from the north band down the east strip on M6 and M7 and crosses the middle
band to the SRAM's pins, which leaves the west strip's M7 tracks to the broadcast. The
nets from input ports (scan and fill control) also keep to M6 and M7, and the other long
nets, the registered group valid among them, to M4 to M7. A chain and its nets are not
changed by timing repair.

The SRAM stands in orientation R0. Its bit cells' fins and gates must keep the kit's
directions, so a quarter turn is not allowed even though the abstract would route. At R0
its pins are on its west edge, facing the trunk. The band is therefore as tall as the
SRAM (84 um) plus its halo, and the top's utilization is lower than a quarter-turned SRAM
would give.

Tiles route their signals on M1 to M5 and bring their supply pins out on M6, which the top
crosses between those pins to reach M7 over the tiles. The top routes signals on M1 to
M7, and its grid climbs to M8 and M9 for power. The static IR drop limit of 2% per
rail is shared out as 0.5% in the tile and 1.5% in the top, since the drops add. The
top's grid is fed at bump sites, each rail's bumps on a 50 um square pitch with the rails
offset by 25 um, each bump modelled as feed points on the M9 straps under a 20 um pad.
Under each column of bumps lie eight 2 um M9 straps of that column's rail. M8 straps of
1.5 um run east to west every 5 um for each rail, and the M7 straps stay 0.288 um wide
at 10.8 um, since M7 also carries the long nets. The first VDD bump is at (12.5, 12.5) um
and the first VSS bump at (37.5, 37.5) um.
The SRAM is taken at 5 mW, and every figure that rests on its abstract model is an
estimate.

The tile is sized at 60% utilization from its synthesized cell area, and the top's
utilization is its own cells and the SRAM over the core area less the tile footprints,
measured against 52%. Tiles abut or leave channels no wider than taps and the grid need,
and never wider than 10 um.

In a column of abutting tiles the free area is the middle band across the die, the two
strips beside the tiles and the north band. With strip widths w and e and band heights
b and n, in um, it is ``16 x 56.16 x (w + e) + (b + n) x (114.21 + w + e)``. Each part
has a least size. The middle band holds the SRAM's 84 um in whole steps of eight rows
(2.16 um), so it is 86.40 um with a halo of 1.2 um and 84.24 um with none. The west strip
holds the ingress ranks and the hold buffers of the ray inputs, and it already fills
82.5% of its rows in the routed R17 top, so it keeps its width. The east strip needs rows
as wide as a tap and the widest egress flop (SDFHx2), 1.51 um, and the ten sites cut
along the tile, 2.05 um in all. The north band keeps its two steps (4.32 um), because in one
step the hold buffers of its input ports leave the fill data register too few rows. The
table takes the cells and the SRAM of the routed R17 top (7,193 um2 and 1,404 um2) and
the share of each part's rows that its cells take in R17.

===============  ==================  ============  ====================
part             R17                 least         least, no margins
===============  ==================  ============  ====================
west strip       8.37 um (82.5%)     8.37 um       7.02 um (100%)
east strip       2.59 um (32.7%)     2.05 um       2.05 um
middle band      88.56 um (6.5%)     86.40 um      84.24 um
north band       4.32 um (33.3%)     4.32 um       none
free area        21,476 um2          20,671 um2    18,537 um2
utilization      40.0%               41.6%         46.4%
===============  ==================  ============  ====================

The last column fills the west strip to its last row, sets the SRAM against the tiles
and takes the pins off the north edge, and even that falls short of 52%, which would
need a free area of 16,534 um2. The middle band sets the bound. At 84.24 by 123.28 um
it takes 10,385 um2, where R17 has only 615 um2 of cells beside the SRAM, and it leaves
6,149 um2 for the strips against the 6,409 um2 of cells that they hold. With the SRAM
at R0 the top's utilization therefore stays near 42%, and 52% is out of reach. The flow
keeps R17's sizes. Trials of the least sizes (run R19) routed at 39.4% to 40.8%, because
the area of the hold buffers moves more from run to run than the free area does.

The RTL was frozen at commit 837c62f, the RTL of every routed run up to R17. A later
change to it needs a reason from a report, a review or a failing test. The group valid
qualified at rank 2 is such a change, with its reason from run R15 under Pipeline and
latency. At that RTL the routed top's
outline is 125.17 by 991.44 um (124,101 um2, an aspect of 1:7.9), set by the tile
(114.21 by 56.16 um), the two strips, the SRAM's 88 um band and the north band. That
outline is the target on die_area_um2, and a smaller one meets it.
