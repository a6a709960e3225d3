=========================
F02: first mutant draw
=========================

The sign-off mutant check drew 30 mutants over all modules and 20 more in control logic,
on the RTL and bench of commit f8b6b8a. It caught 24 of 30 (the bar is 26) and 18 of 20
(the bar is 14), in 804 s on 4 cores.

The survivors:

* 0, ``rtu_tile_slab``: the near reciprocal choice inverted for a negative numerator. A
  negative near numerator is clamped to 0 whichever reciprocal it takes, except at rare
  scales.
* 10, ``rtu_tile_recip``: a divider step's difference bit stuck at 0. No vector reached
  that quotient step.
* 23, ``rtu_tile_scale``: the far sign stuck at 0. No box lay wholly behind the origin.
* 24, ``rtu_tile_slab``: the far reciprocal choice for a negative numerator. As for 0, it
  shows only when the scaled far product rounds to 0.
* 25, ``rtu_tile_scale``: the scale shifter's saturation detection. No product sat at the
  saturation edge.
* 28, ``rtu_tile_narrow_shift``: the narrowing shifter's overflow detection. No origin sat
  at the edge of 21 bits.
* 93, ``rtu_reg_port``: ``reg_rdata`` captured outside the acknowledge. The bench did not
  check ``reg_rdata`` between acknowledges.
* 110, ``rtu_matrix_ram``: the SRAM's test copy never written. No run used ``test_mode``.

Each survivor is answered with a better test, not a design change: boundary vectors from
the model for the shifters, the divider and boxes behind the origin, a check of
``reg_rdata`` in every configuration cycle, and a test-mode run.
