===================================
R02, R03: tile placement at 909 ps
===================================

R02 placed the tile's first RTL and missed 909 ps by 72 ps at 307 endpoints. Every
stage but the narrowing was too deep by a similar amount:

======  ========================================  ==========
stage   worst path                                delay (ps)
======  ========================================  ==========
R1-R2   r1_rotation to r2_rotated_direction       905
R2-R3   r2_origin_error_bound to r3_origin_high   914
R4-R5   r4_centre_high to r5_numerator_near       903
R5-R6   r5_fraction to r6_remainder               909
R6-R7   r6_remainder to r7_quotient               926
R7-R8   r7_quotient to r8_product_far             916
======  ========================================  ==========

About 855 ps are available per stage once setup, uncertainty and OCV are taken. The
divider was the worst: a radix-2 step took about 170 ps, so six steps a stage did not
fit. It became a radix-4 divider that compares against Y, 2Y and 3Y at once, with 3Y
formed in R5. The sums SU and SD moved from R2 into the align step, which also took the
sign bits of A and d off 41 and 31 loads. The reciprocal choice and the decode of the R9
shift moved into R8, which had room.

R03 placed the result (commit 88a811e):

====================  ==================
figure                value
====================  ==================
die                   113.13 x 56.70 um
cells                 28,667
cell area             4,002 um2
utilization           62.4% (60.4% at the floorplan)
SLVT share            34.7% (limit 35%)
setup WNS / TNS       0 / 0
hold WNS              0
scan chains           2, of 1,514 and 1,515 flops
====================  ==================

The stage-balance script read the worst register-to-register path of each tile stage:

::

  R5->R6 slowest  808.0 ps
  R8->R9 fastest  760.7 ps
  difference 47.3 ps, limit 182.0 ps: PASS

Synthesis itself chose about 10% SLVT. After repair the flow swaps the cells with the
most slack back to LVT until the share is under 35%, which cost no slack here. The
placed netlist was proved equivalent to the RTL in about 14 s.

Still open after R03: 24 of the 72 matrix registers drive more than 32 loads (up to
49), because synthesis recodes the 8-bit entries into radix-4 digits. The specification
asks for clones chosen from placed timing, which the flow does not make yet. The tile is
timed with ideal clocks.
