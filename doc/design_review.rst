=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only
the requirements and the plan. They worked concrete cases through it and reported the
faults they could show. A second reading later added the cases SR-1 to SR-5, and a third,
of the changes made for timing closure (the group valid qualified at rank 2, the fill
index register's place, the scan pins beside their chains, the designed clock
trees and the port-register schedule), added CR-1 to CR-10. CR-11 was found by a
simulation run, not by a reading. Release 1.3's change to the register port's reset
was read in the same way before its patch was written, from the requirements and the
changed sections of the specification and the interface description alone, which gave
CR-12 to CR-23. Release 1.4's clock distribution was read the same way, from the
requirements and the new Clocking section alone, before its script was written, which
gave CR-24 to CR-39. Each row
gives the failing case, its severity, what was changed, and the test or run that covers
it. Bench runs are named by their plusargs (``test=arith``), model tests by their class.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Groups on instances 5 and 9 in consecutive cycles: the lane operands reached the
       rotate at edge 3 and the matrix at edge 4, so group A met matrix 9. The exponent
       and error bound had the same fault.
     - high
     - No register between SRAM and tile. The matrix reaches every tile at edge 3, the lane
       data waits in a second west-strip rank, and exponent and error bound travel with
       the pair.
     - ``test=instance_switch``
   * - DR-2
     - Rotated direction (-5/128, -123/128), origin (33, 792), box x 1 to 4, y 0 to 5: a
       fixed rounding direction of the reciprocals turned the overlap 818.99 to 819.20
       into a miss.
     - high
     - Each axis carries its reciprocal rounded down and up, and each plane takes the one
       that moves its distance outward for its numerator's sign.
     - ``test=arith``; model ``DirectedCases``, ``RandomAgainstExact``,
       ``RandomSlabBounds``
   * - DR-3
     - Quarter turn about z, anchor (100, 0, 0), box 0 to 10, origin (5, -105, 5):
       subtracting the anchor before rotating gave a miss for a ray that starts inside the
       box.
     - high
     - The anchor and plane are subtracted after the rotation.
     - ``test=arith``; model ``DirectedCases``
   * - DR-4
     - A core reset after the acknowledge had crossed paired a stale acknowledge with the
       next request, so a read of B returned A's data.
     - high
     - ``reg_ack`` is a configuration-side register that only the fall of ``reg_req``
       clears, and a request is forwarded only while the synchronized acknowledge is low.
     - ``test=reg_reset``
   * - DR-5
     - ``rst_n`` falling 50 ps before an edge reset flops near the synchronizer one edge
       before those at the ends of the column.
     - medium
     - Assertion and release pass the synchronizer, and the reset is distributed through
       equal register stages, effective at edge k+4 everywhere.
     - ``test=core_reset``, ``test=cfg_reset``
   * - DR-6
     - A group on an instance never filled returned unknown data with ``res_valid`` 1.
     - medium
     - A 256-bit valid flag array. Such a group returns hit 1, distance 0 and sets a
       sticky status bit.
     - ``test=unfilled``; four-state simulation after reset
   * - DR-7
     - Identity, origin (0, 10.5, 0) one exponent below the node, direction
       (64, 8, 1)/128: truncation in the align shift lost a hit.
     - high
     - Four fraction bits in the aligned origin, and an inexact flag whose bound joins the
       interval. A second case six exponents below the node needs the flag.
     - ``test=arith``; model ``DirectedCases``
   * - DR-8
     - A rotation row (-91, 91, 0)/128 gives a y direction of exactly 0 with the origin on
       the box's top face; a finite reciprocal gave a miss.
     - medium
     - A zero direction is flagged; the slab is the whole line when the origin interval
       meets the planes and empty otherwise.
     - ``test=arith``; model ``DirectedCases``
   * - DR-9
     - One unbalanced clock spine spread the port registers' arrivals by about 92 ps
       against a window of 45 ps.
     - high
     - A balanced binary tree with branch points at segment midpoints, tap-to-tap skew
       held to 20 ps.
     - the top's clock tree report at SS and FF, sign-off ``clocks``
   * - DR-10
     - The matrix at edge 4 left tile stages of about 100 and 330 ps against full ones
       near 830 ps.
     - high
     - As DR-1; the align step runs from the top's second rank into R1.
     - the stage-balance report on the placed and routed tile
   * - DR-11
     - A 120 by 950 um die left the top at 16% utilization.
     - medium
     - The die is sized from the first synthesis, tiles abut, repeaters move into the west
       strip, and utilization is the top's cells and SRAM over the core less the tiles.
     - the project's utilization report at the floorplan and at every routed top
   * - DR-12
     - The limits' cell counts are twice the estimates.
     - medium
     - None: the limit is a ceiling for synthesis settings; the lane count follows the
       first synthesis.
     - the cell counts in the first synthesis's run record
   * - DR-13
     - The stage time was stated as 750 ps; the budget leaves about 700.
     - low
     - The plan budgets 700 ps of logic and wire a stage.
     - placed timing at SS
   * - SR-1
     - Identity, node exponent 0, origin exponent 8, origin (1000, -8, 0), direction
       (-1, 1/128, 0): the aligned origin overflows, and saturating or wrapping it loses
       a true hit.
     - high
     - The align and the narrowing check their ranges; a pair that does not fit returns
       hit 1 and distance 0.
     - ``test=arith``; model ``DirectedCases``
   * - SR-2
     - Direction (-1, 0, 0), a true entry of -0.0045 stored as -1/128, box x 1400 to
       2000, y 4 to 8: a distance widening cannot cover the matrix error along the ray.
       With the entry stored as 0, the zero rule called the slab empty.
     - high
     - The error bound is a bound on each matrix entry. It widens the rotated origin and
       the rotated direction before the reciprocals; a direction interval that contains
       zero is the whole line.
     - ``test=arith``; model ``DirectedCases``, ``RandomAgainstExact``
   * - SR-3
     - A request raised as soon as ``reg_ack`` fell met a synchronized acknowledge still at
       1, which set ``reg_ack`` for the new request.
     - high
     - A ``pending`` flag is set when a request is forwarded, and only the synchronized
       acknowledge with ``pending`` sets ``reg_ack``.
     - ``test=reg_reset``, ``test=registers``
   * - SR-4
     - The SRAM at R90 turns its bit cells' fins and gates across the kit's directions,
       which the abstract cannot show.
     - high
     - The SRAM stands at R0, with a middle band as tall as the SRAM; the outline and
       utilization are derived for R0.
     - the project's floorplan check (macro orientation)
   * - SR-5
     - M7 runs north to south, so the egress clock branch cannot cross a tile eastward on
       M7.
     - high
     - A second balanced tree along the east strip, fed from the root through the middle
       band and matched to the west taps; its space is kept in the east strip.
     - the top's clock tree report (not built yet)
   * - CR-1
     - The plan would clock rank 1 ahead of the mean so that the ray inputs meet hold
       without buffers. Rank 1 holds 3,184 of the 3,859 port registers and so sets the
       mean: with the egress registers 45.5 ps late it leads by 7.3 ps at most, and in
       R15 it was not late at FF (336.8 ps against a mean of 336.9 ps). Each ray input
       needs about 50 ps at FF, most of it the 5% derate on some 320 ps of clock path
       that it does not share with the register its delay counts from.
     - high
     - The schedule stays centred and hold repair keeps its input buffers. The kit's
       delay cells were tried in their place and took as many cells, with slower
       crossing paths (R18 record).
     - hold-buffer counts in the run records; sign-off hold at FF
   * - CR-2
     - Egress registers clocked late: tile-to-egress hold had +7.3 ps at FF in R15, so a
       lag over 7 ps fails it, while output hold on ``res_*`` already met by 28 ps.
     - high
     - No egress lag. The east leaf of lane ``i`` is clocked no later than its west tap.
     - sign-off hold at FF; flat timing hold at FF
   * - CR-3
     - "Hang on a branch of the root" gives the middle band's port registers, the north
       band's fill registers and the SRAM no arrival, and a short branch would clock them
       some 200 ps before the taps, far outside the port registers' window.
     - medium
     - Every branch that carries port registers should end in a leaf matched to the
       taps. A script that built the planned trees so (R21) put the middle band's
       registers 112 ps after the port registers' mean at sign-off; the flow keeps the
       builder's tree, which held them within 25 ps (R18). Open with the tree.
     - sign-off ``clocks`` check (port registers) at SS, TT and FF
   * - CR-4
     - The west and east trees share only the root, so tile-to-egress paths lose the
       credit of a shared clock path, and the 20 ps tap target had no sign.
     - medium
     - The east leaf of each lane should be no later than the west tap and at most
       about 15 ps earlier. Open with the designed tree (R21).
     - flat timing hold at FF
   * - CR-5
     - The tile's insertion delay scales from SS to FF unlike the top's buffers, so an
       early drive of the tile pins can be matched at one corner only.
     - low
     - Matched at SS, with TT and FF reported, in the designed tree (R21). Open with
       it.
     - flat timing at SS and FF
   * - CR-6
     - No routing space was planned for the clock trunks. In a trial of the designed tree
       the north half of the west trunk routed on M5, beside the broadcast on M7, and the
       south half on M7, so the taps matched to 4 ps at the tree stage drifted 49 ps apart
       at global route.
     - medium
     - The trunk and tap nets should keep to one layer set north and south. With the
       register port in the middle band the whole west trunk took M7 in a trial, and
       the taps were balanced again on the global route (R21). Open with the tree.
     - flat timing tap-to-tap skew
   * - CR-7
     - With its own clock gate in the middle band, the fill index register loses the late
       capture of the north gate, and its gate's enable comes 470 um from ``fill_valid``
       inside the 50% input budget. Run R18 bore this out: the gate, clocked 87 ps ahead
       of its registers, missed setup at SS by 32 ps on ``fill_valid``, and with an
       enable in place of the gate the input path still missed by 45 to 53 ps (R18b,
       R18c).
     - medium
     - The fill index and valid registers join the fill data register on the north gate
       by their pins, and the logic between them and the valid flags and the SRAM port
       is held in the middle band, so the column is crossed register to register (R20).
     - sign-off setup at SS on ``fill_*``; ``test=fill_hazards``, ``test=unfilled``
   * - CR-8
     - Chain 32 holds the fill data register in the north band, so with both its pins at
       the middle band it needs two links of about 450 um.
     - low
     - Chain 32 takes the north band first, from its scan input at the band's north end,
       and finishes on the SRAM write data copy register nearest its scan output, which
       sits beside the SRAM's lowest write data pin. (At the band's south-west corner,
       where the pin first stood, no register of the domain lies: the chain's last flop
       came 121 um from it in R24.)
     - the project's floorplan check (chain ends); the scan flush of all chains
   * - CR-9
     - The plan put chain 33 and the register port in the north band, but the register
       port sits in the middle band. Moved north in a trial, the request fields it holds
       for the core ran 450 um to the counters and missed their bound of one core period
       by 855 ps.
     - medium
     - The register port stays in the middle band and chain 33's pins are on the band's
       west edge beside it.
     - the project's floorplan check (pin sides); the scan flush of all chains
   * - CR-10
     - The integration notes still placed every scan pin on the north edge and did not
       say that a scan port in functional mode keeps a tenth of the period outside.
     - low
     - The integration notes and the interface description give the new pin plan and the
       scan ports' functional budget.
     - the project's floorplan check (pin sides)
   * - CR-11
     - Power-up with each reset released one edge later on its own clock: the core leaves
       reset at core edge 6, about 5 ns in, but the configuration reset clears the register
       port's forward flag only at configuration edge 3, at about 14 ns. The core reads the
       flag from power-up, so it may perform an access nobody requested, and a write of 0 to
       CONTROL stops every counter. Found by the routed four-state run on R23's netlists
       (CONTROL's count enable and GROUPS unknown); the RTL run does not show it.
     - high
     - Release 1.2: the interface description requires at power-up that ``rst_n`` be
       first sampled high no earlier than the first core edge after configuration edge k+2
       of the configuration reset. Release 1.3 (the ECO in ``eco/``) lifts the rule: the
       ``cfg_rst_n`` pin clears the forward flag at every edge that samples it low, and
       the flag's copy to the core passes an AND gate with the pin.
     - ``make four-state-routed`` (power-up at the rule's minimum); ``make
       four-state-powerup-order``, which fails on release 1.2's routed top and passes on
       the ECO'd top
   * - CR-12
     - Power-up with ``cfg_rst_n`` sampled low at one configuration edge k and ``reg_req``
       already high: at edge k+1 the pin is high and the synchronized reset still holds
       its unknown power-up value, so the flag may be set from a request raised during
       the reset and reach a core that is already running. In a four-state run it is
       unknown for one configuration period. In silicon the core performs the requested
       access early, and again after the reset ends.
     - high
     - No design change: at edge k+1 only the synchronizer's first stage holds a known
       value, and it must feed nothing but the second stage. The interface description
       requires ``reg_req`` to be 0, or a request held stable, from power-up on, and
       states that a request raised before the configuration reset takes effect may be
       performed before it and again after it ends.
     - ``make powerup-request``, two-state runs of the RTL with the request held from
       power-up, the synchronizers and the flag at every power-up value: 2008 of 2008
       runs pass, each with one of the two stated outcomes. It fails on a copy of the RTL
       without the pin's term. In 462 runs ``reg_ack`` rises on the acknowledge of the
       access made before the reset, after the core has performed the repeat (R40). That
       outcome, and the other reset outcomes of the register port, are correct only with
       ``clk`` within its limit in the interface description (section Clocks, resets and
       test); the bench runs at 909 ps against 5 ns, inside it.
   * - CR-13
     - After power-up, a one-edge ``cfg_rst_n`` pulse while a request is raised: the flag
       is cleared at edge k, set again at k+1 (the synchronized reset is still high) and
       cleared at k+2, so the core can perform the access before the reset takes effect
       and again after it. A pin released near edge k+1 can also leave the flag
       metastable.
     - medium
     - Unchanged from release 1.2, where the flag was also live until edge k+2. The
       interface rows on a configuration reset say that a request forwarded before the
       pin fell is withdrawn, that one still raised at edge k+1 of a one-edge pulse is
       forwarded again and withdrawn within two core edges of edge k+2, and that the
       core may have performed it; the specification limits the claim on metastability
       to a pin sampled low at two edges or more.
     - ``make four-state-routed`` (configuration reset in a read, one-edge resets)
   * - CR-14
     - A ``cfg_rst_n`` pulse shorter than a configuration period that the flag's clear
       samples and the synchronizer does not, or that neither samples: the flag clears
       without a reset, or the core's copy drops for a moment.
     - medium
     - The forward flag is also the pending flag, so a cleared flag is forwarded again
       once the acknowledge has fallen and the port does not hang. The interface
       description requires every low pulse on ``cfg_rst_n`` to last at least one
       configuration period.
     - not simulated
   * - CR-15
     - A core reset while the core's acknowledge is crossing: the repeated access can
       reload the holding register in the cycle where ``reg_rdata`` takes it.
     - medium
     - Unchanged from release 1.2. The interface row now says that the read data of that
       access are not specified and the requester reads again.
     - not simulated
   * - CR-16
     - The pin reaches the flag's next state and, through the AND gate, the core's
       synchronizer, outside the reset synchronizer.
     - medium
     - The sign-off configuration of the ECO lists the pin into the flag as a crossing
       with its reason. The AND gate is one cell, placed by the ECO stage, whose output
       drives only the synchronizer's first stage.
     - sign-off ``crossings`` of the ECO'd top
   * - CR-17
     - ``reg_ack`` can still rise at configuration edge k or k+1 after the pin falls,
       although the row says the access is dropped without it.
     - low
     - Row reworded: ``reg_ack`` may rise before edge k+2, and then the access was
       performed.
     - ``make four-state-routed`` (configuration reset in a read)
   * - CR-18
     - In test mode the synchronizers are bypassed, so the pin term of the flag's clear
       repeats the bypassed reset, and a stuck-at fault on it cannot be detected by scan.
     - low
     - Recorded as an undetectable fault in the specification's section Test.
     - none (no fault simulation of the ECO cells)
   * - CR-19
     - The review's copy of the section Test ended in mid-sentence, so it could not see
       whether the AND gate feeds a scan flop.
     - low
     - The section is complete in the specification: the first stages of the
       clock-domain synchronizers stay off the chains, and their second stages are on
       them.
     - the scan flush of every chain of the ECO'd top
   * - CR-20
     - The pin's new paths were said to have no hold check in every mode.
     - low
     - The specification says that both sign-off modes bound them by one configuration
       period without a hold check, and that test-mode capture is not a sign-off mode.
     - sign-off ``exceptions`` and ``slack`` of the ECO'd top
   * - CR-21
     - The core was said to read 0 from the moment the pin falls, though the pin's path
       may take up to one configuration period and the synchronizer two more core edges.
     - low
     - Reworded with that delay.
     - none (wording)
   * - CR-22
     - The power-up rule did not say from when the core clock runs.
     - low
     - Both clocks must run from the start of both reset assertions.
     - the four-state bench (both clocks from time 0)
   * - CR-23
     - The interface description spoke of the forward flag, which is internal, and did
       not give the requester's duty at power-up.
     - low
     - The duty is stated at the ports (CR-12). The flag stays named, as the reason for
       the rule.
     - none (wording)
   * - CR-24
     - Output ports: with the egress registers clocked at the tiles' mean (about 416 ps at
       SS), a ``res_*`` output whose 45% budget counts from the clock edge at the pin
       would miss setup by 37 to 127 ps.
     - high
     - No change. Every port budget counts from the edge at the register nearest the
       mean clock arrival (Timing budgets; integration notes, Clocks and budgets), so the
       insertion delay is handed to the integrator and not spent on the path.
     - sign-off ``slack`` and the port window of ``rtu_top``
   * - CR-25
     - Polarity of the east tree: fed from the west root's output, its six inverters would
       give the egress registers an inverted clock.
     - high
     - The east chain is fed from the pin's BUFx16f, ahead of the west roots, so every
       branch has six inverters: taps, the SRAM's tap (five on the pair net and its own),
       the east taps, and the leaf trees below them, which hold buffers only. The
       specification states the counts.
     - sign-off ``clocks`` and ``slack`` (a half-cycle path would fail setup by about
       450 ps)
   * - CR-26
     - The east, band and north chains are set at the clock tree stage, on the
       placement's wire estimates and at SS only, and a buffer chain scales from SS to FF
       by about 0.47 where the tile's tree scales by 0.6, so the groups can sit 20 ps
       apart at FF. The post-route ECO moves only the tiles' pins.
     - high
     - The post-route ECO adds to each chain on the extracted wires until its group
       meets the tiles' registers again at SS (R41 had the band and the east strip 40 to
       50 ps early). The chains are tuned at SS alone; the gap at FF is left to the 45 ps
       window, and a chain is never shortened.
     - sign-off's port window at SS, TT and FF, and the flat timing
   * - CR-27
     - The derivation used a 0.16 um wire with the capacitance of a 0.032 um one. At 1.3
       to 2 times that capacitance the taps come 23 to 81 ps later at SS, and the port
       registers' mean 439 to 497 ps.
     - medium
     - The measured arrivals of every run are recorded beside the derivation, and the
       goal is judged by sign-off's own figure.
     - sign-off ``clock_arrival_clk_func_SS_ns`` (goal at most 450 ps)
   * - CR-28
     - Tap loads differ: the SRAM's tap sits on one pair net, and the band's and north
       band's leaf buffers on taps 7 and 0, which puts those taps up to 20 ps late at SS.
     - medium
     - The post-route ECO brings every tile to the latest one on extracted wires, as
       before; the band's and the north band's leaves are fed through one BUFx4 each.
     - the ECO's tap report and flat timing's tap-to-tap figure (at most 20 ps)
   * - CR-29
     - A delay buffer put ahead of a tile's pin by the ECO delays the tile and not its
       lane's ingress registers on the same tap, so ingress-to-tile hold at FF loses that
       buffer's delay.
     - medium
     - Unchanged from release 1.3: the ECO repairs hold after placing the buffers, on the
       extracted wires.
     - sign-off ``slack`` (hold) and the hold-cell count
   * - CR-30
     - Leaf trees padded to the tile's insertion with buffers do not track the tile across
       corners, so ingress registers sit about 20 ps early against their tile at FF.
     - medium
     - The builder balances at SS, where setup is tight. Hold at FF is repaired.
     - sign-off ``slack`` (hold at FF) and the hold-cell count
   * - CR-31
     - OCV on the unshared clock paths (the band to the tiles shares only the root) costs
       up to 37 ps of setup at SS on the broadcast, which no budget names.
     - medium
     - Unchanged in kind from the builder's tree, whose band and tiles also shared only
       the root. Sign-off times with the common path's pessimism removed.
     - sign-off ``slack`` and the flat timing
   * - CR-32
     - The SRAM has a typical view only, and the 10% derate understates its delays at SS
       by about a third, on the paths that gain from its early clock.
     - medium
     - Unchanged: the SRAM is clocked as in release 1.3, with the tiles' pins. Listed.
     - none: the kit has no slow or fast SRAM view
   * - CR-33
     - Scan stitches between taps fail hold at FF without lockup latches.
     - medium
     - A chain stays on one clock and, but for chain 32, on one tap: chain ``2i`` runs
       through tile ``i`` and lane ``i``'s ingress, on tap ``i``. Chain 32 runs from the
       north band into the middle band.
     - sign-off ``slack`` in ``shift`` (hold at FF) and the scan flush
   * - CR-34
     - The wide M7 spine must share the west strip with the M7 straps and the M8 stacks.
     - medium
     - The router places the wide wires against the straps as it does the other nets.
     - sign-off ``drc`` and the router's violation count
   * - CR-35
     - The big inverters' IR drop and electromigration are not checked.
     - medium
     - IR drop is judged by sign-off with the clock switching. No tool here checks
       electromigration, and the kit gives no current limits. Listed.
     - sign-off ``ir_drop``; electromigration: none
   * - CR-36
     - A lane count that is not a power of two per half breaks the binary tree.
     - medium
     - The script computes every position from the tiles it finds and stops on a half
       whose tile count is not a power of two.
     - the clock tree stage (an error)
   * - CR-37
     - Clock gates below the taps are clocked ahead of their registers, which costs their
       enables 87 to 107 ps.
     - low
     - Each gate is put on the node of its tap's tree that brings its registers to the
       tile's time, and the gates' enable checks are timed at sign-off.
     - sign-off ``slack``
   * - CR-38
     - ``cfg_clk`` is not planned.
     - low
     - It keeps the builder's tree from its pin on the north edge, and its chain stays on
       its own clock.
     - sign-off ``clocks`` and ``crossings``
   * - CR-39
     - Duty cycle through six inverters: the high phase grows by 12 to 19 ps at SS.
     - low
     - No falling-edge element is clocked by ``clk`` in functional mode.
     - sign-off's pulse-width check
