===================================
F04: mutants after better tests
===================================

After F02 the bench got three kinds of new test, each aimed at survivors and each seen to
fail on its mutant in a scratch copy of the RTL:

* 2,247 boundary pairs from the model (``tests/cases/corners.hex``): near and far
  distances at 0, 4095 and 4096 for shift positions over every byte of the scale shifter,
  boxes wholly behind the origin with far distances of -1 and 0, narrowed origins on both
  sides of -2^20 and 2^20 for every coarse shifter position, aligned origins at both ends
  of 18 bits, and divider mantissas at 2048, 2730, 3072 and 4095;
* a check in every cfg_clk cycle that ``reg_rdata`` changes only when ``reg_ack`` rises;
* a twelfth run, ``test=test_mode``, of the SRAM's write copy and the bypassed reset
  synchronizers.

The sign-off check on the same draw then caught 28 of 30 over all modules (bar 26) and
20 of 20 in control logic (bar 14), with two more control mutants proved equivalent and
replaced. All 12 runs pass, 2.35 s of simulation together.

The two survivors change no output:

* 0 swaps the near reciprocal for a negative near numerator. The product stays negative
  (the reciprocal is positive either way and the 34-bit product cannot wrap for a
  numerator under 2^21), so the near distance clamps to 0 as before.
* 10 clears bit 11 of a divider step's single-divisor trial. That trial is used only when
  the double-divisor trial fails, which needs the partial remainder below 2^11, so the bit
  is already 0. An exhaustive emulation over all 2,048 divisors changed no quotient bit.

A scratch build with either mutant in every lane passes all runs.
