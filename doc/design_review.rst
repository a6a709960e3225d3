=====================
Design review
=====================

The plan was reviewed before design work by readers who had no part in it and had only
the requirements and the plan. They worked concrete cases through it and reported the
faults they could show. A second reading later added the cases SR-1 to SR-5. Each row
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
