==========================================
F06: the mutants that survived R11 and R13
==========================================

The tile's sign-off (R11) left three mutants alive and the top's (R13) two. Each was
worked through from the RTL to find an input that changes an output.

One could be caught. Survivor 92 of the tile holds the resolve stage's ``keep`` at 1 in
``keep && (forced || hit)``. It changes ``out_hit`` only in cycles where ``out_valid``
is 0, which the top's egress discards, so no test of the top can see it. The
specification now states what the tile drives in an empty slot, and a bench on the tile's
own pins (``tb/rtu_tile_tb.sv``, an extra bench of the tile's sign-off) checks that rule
in every cycle, with the latency and every result against the cases' expected values.
A run of ``signoff run signoff/rtu_tile.toml --only bench,coverage,mutants`` on the files of
commit bf28a03 caught it (control mutants 20 of 20, was 19 of 20; all 28 of 30). The tile bench
was also seen to fail on five broken copies of the RTL and on a hang. The tile's whole
sign-off on the layout of commit 5e27747 (the one recorded in ``runs/signoff.csv``) agrees:
100% of the control mutants, and survivors 5 and 21 alone. By the tile's own bench, which
is what counts at a release, control stays at 95%.

The other four change no output, and ``make mutant-proofs`` proves it with Yosys SAT on
the modules involved, each mutant made afresh from the current RTL:

=======================  ==============================================  ===============
survivor                 change                                          why it is safe
=======================  ==============================================  ===============
tile 5, tile 21          clip constant 45 becomes 47 or 44 in the slab   above 45 every
                                                                         product bit is
                                                                         dropped; 44
                                                                         differs only at
                                                                         a product of
                                                                         -2^33
top 0                    near-plane reciprocal step inverted             the product
                                                                         stays negative,
                                                                         and a negative
                                                                         near distance
                                                                         becomes 0
top 10                   divider's subtract-one result, bit 11 at 0      the remainder
                                                                         stays below the
                                                                         divisor, so
                                                                         that result is
                                                                         never chosen
=======================  ==============================================  ===============

The first three rest on the numerators staying within 1,179,648 (2^20 + 2^17), which the
target also proves on the normalize stage. Each harness is run as well where it must
fail (the bound loosened or tightened, a harmful clip constant of 37, free divisors), and
does. At commit e429301 the target passed 10 of 10 as expected, in 35 s.

Not proved: that the tile's registers from R5 to R8 pass the numerators on unchanged,
and that each substitution is the same change as the sign-off's mutated netlist. Both
were read from the RTL and the mutant lists.
