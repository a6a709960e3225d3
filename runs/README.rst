====
Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV,
30 ps of setup uncertainty and, until clock tree synthesis, ideal clocks. From R11 on,
the figures of a sign-off row are the sign-off command's (slack at SS in mode func,
hold at the worst corner, DRC markers judged). Areas are
standard-cell areas without the SRAM. A commit in parentheses means the run was made
on the working tree just before that commit, whose changes it motivated.

=====  =========  ===============  =========  =========  =====  ========  =====  =========  =======  =========================
run    level      stage reached    WNS (ps)   TNS (ps)   hold   overflow  DRC    area um2   cells    commit, record
=====  =========  ===============  =========  =========  =====  ========  =====  =========  =======  =========================
R01    both       synthesis        \+1 / +5   0          \-     \-        \-     3,627      27,567   f8b6b8a, `R01`_
                                                                                  (tile)     17,465
                                                                                             (top)
R02    rtu_tile   placement        \-72       \-         \-     \-        \-     \-         \-       (f8b6b8a), `R03`_
R03    rtu_tile   placement        0          0          0      \-        \-     4,002      28,667   88a811e, `R03`_
R04    rtu_top    placement        \-1,701    \-393,078  0      \-        \-     4,636      28,589   (88a811e), `R07`_
R05    rtu_top    placement        \-540      \-143,181  0      \-        \-     4,579      28,103   88a811e, `R07`_
R06    rtu_top    placement        \-410      \-5,607    0      \-        \-     4,550      27,939   33410fa, `R07`_
R07    rtu_top    placement        0          0          0      \-        \-     4,544      28,023   e960b51, `R07`_
R08    rtu_tile   placement        0          0          0      \-        \-     4,008      28,698   b8670ef, `R09`_
R09    rtu_tile   clock tree       0          0          0      \-        \-     4,133      30,174   b8670ef, `R09`_
R10    rtu_tile   global route     0          0          0      none      \-     4,276      31,657   (see record),
                                                                                             `R10`_
R11    rtu_tile   sign-off         +33        0          +10    none      0      4,328      32,085   b696c35, `R11`_
R12    rtu_top    sign-off         \-987      \-28,650   \-97   none      2,633  8,043      64,840   b696c35, `R12`_
R13    rtu_top    sign-off         \-273      \-35,010   \-24   none      2,560  6,762      53,963   b9f3427, `R13`_
R14    rtu_top    sign-off         \-157      \-2,917    +0     none      0      6,460      49,423   5e27747, `R14`_
R15    rtu_top    sign-off         \-222      \-7,923    +7     none      0      6,944      54,403   f46f196, `R15`_
R16    rtu_top    route            \-218      \-42,146   \-3    none      0      6,622      47,292   cca8782, `R16`_
R17    rtu_top    slack, slew      \-196      \-3,907    \-41   none      \-     7,193      53,483   790dc55, `R17`_
R18    rtu_top    slack, clocks    \-32       \-64       +7     none      \-     6,931      52,561   0f2f008, `R18`_
R18b   rtu_top    slack, slew      \-53       \-2,738    \-19   none      \-     6,904      51,483   (91a2b70), `R18`_
R18c   rtu_top    slack, slew      \-45       \-363      \-0    none      \-     6,779      51,734   (91a2b70), `R18`_
R19    rtu_top    route (trials)   \-69       \-         0      none      \-     6,920      \-       b9bac3b, `R19`_
R20    rtu_top    slack, slew      \-466      \-555      \-6    none      \-     6,816      50,476   (91a2b70), `R18`_
R21    rtu_top    slack, clocks    \-476      \-1,193    \-92   none      \-     7,141      54,970   (91a2b70), `R21`_
R23    rtu_top    sign-off         +21        0          +8     none      0      7,493      60,000   91a2b70, `R23`_
R24    rtu_top    slack, slew      +2         0          +10    none      \-     7,489      59,726   2749f3a, `R24`_
R25    both       sign-off         +15        0          +10    none      0      7,557      60,424   159fa14, `R25`_
R26    rtu_top    routed (timing)  \-         \-         +15    \-        \-     \-         \-       (1df097a), `R26`_
R27    both       global route     0          0          0      none      \-     \-         \-       (1df097a), `R26`_
R28    both       clock tree       0          0          0      \-        \-     \-         \-       (1df097a), `R26`_
R29    both       route (top),     \-19       \-1,182    0      none      0      \-         39,399   (1df097a), `R26`_
                  ECO
R30    both       slack, clocks    +17 / +2   0          +9     none      0      5,772      38,273   1df097a, 5bbba9b,
                                                                                  (top)      (top)    `R26`_
R31    both       sign-off         +25 / +14  0          +11    none      0      5,780      38,335   7ff46d6, `R31`_
                                                                                 (top)      (top)
R32    rtu_top    slack            \-6.5      \-6.5      +10    none      \-     5,756      38,113   4c5df8e, 9e75b59,
                                                                                                     `R32`_
R33    rtu_top    ECO (trial)      \-27       \-562      0      none      \-     \-         \-       (9e75b59), `R32`_
R34    rtu_top    slack, clocks    +15.6      0          +10    none      \-     5,758      38,109   b807635, `R32`_
R35    both       sign-off         +16 / +14  0          +10    none      0      5,758      38,109   b807635, `R35`_
                                                                                 (top)      (top)
R36    rtu_top    ECO, sign-off    +15.6      0          +10    none      0      5,758      38,112   (9ac5b2e), `R36`_
R37    rtu_top    ECO, route       +15.6      0          +10    none      0      5,758      38,112   9ac5b2e, `R36`_
R38    both       sign-off         +16 / +14  0          +10    none      0      5,758      38,112   fc7b3b4, `R38`_
                                                                                 (top)      (top)
R39    rtu_top    ECO route        \-         \-         \-     \-        0      \-         \-        77fd6b1, `R39`_
R41    rtu_top    slack, clocks    +6.8       0          +11.5  none      0      6,335      45,223   (7b233ba), `R41`_
R42    rtu_top    final            0          0          0      none      0      5,959      40,095   (7b233ba), `R41`_
R43    rtu_top    final            -0.7       -0.7       0      none      0      5,924      39,819   (7b233ba), `R43`_
R44    rtu_top    slack, power     0          0          0      none      0      5,942      39,990   (7b233ba), `R43`_
R45    rtu_top    final            -0.1       -0.1       0      none      0      5,875      39,172   (7b233ba), `R43`_
R46    rtu_top    final            -70.6      \-         0      none      0      6,077      41,501   (b39fcaf), `R43`_
R47    both       sign-off         +4.0 /     0          +4.4   none      0      5,942      39,990   7b233ba, `R47`_
                                   +14.3                                         (top)      (top)
R48    rtu_top    final            0          0          0      none      0      5,893      39,433   7d45a12, `R47`_
R49    rtu_top    slack, clocks    -0.2       -0.2       +9.1   none      \-     5,893      39,433   e685028, `R49`_
R50    rtu_top    slack, clocks    +2.7       0          +2.1   none      \-     5,897      39,471   (bcd5824), `R49`_
R51    both       sign-off         +2.7 /     0          +2.1   none      0      5,897      39,471   e857e18, `R51`_
                                   +14.3                                         (top)      (top)
=====  =========  ===============  =========  =========  =====  ========  =====  =========  =======  =========================

Hold cells by run, counted by ``scripts/hold_cells.py`` in the routed DEF (R27 and R28
at the stage named; the bounds are release 1.1's goals, 17,000 at the top and 1,600 in a
tile):

=====  ===============  ===============  =============================================
run    top              tile             note
=====  ===============  ===============  =============================================
R25    34,999           3,220            release 1.0; LVT BUFx2 and BUFx4
R27    11,781 (global   1,567 (global    HB3xp67 alone, chains by leaf; outputs padded
       route)           route)           by the sign error of R29
R28    \-               453 (tree)       chains by leaf, HB1 to HB4 (R27: 1,426)
R29    14,146           1,589            output correction with the wrong sign
R30    13,097           1,180 / 1,184    every fix; tile without and with the 35 ps
                                         setup margin
R31    12,848           1,184            release 1.1, ``make signoff``; 12,769 and
                                         1,054 of them HB3xp67
R32    12,377           1,184            the tile's views timed by the tables; the
                                         tile as in R31
R34    12,370           1,184            R32's routed top, ECO with the tap spread
                                         and the chains' repair
R35    12,370           1,184            release 1.2, ``make signoff``; 12,089 and
                                         1,054 of them HB3xp67
R36    12,370           1,184            release 1.3's ECO, the same hold cells
R38    12,370           1,184            release 1.3, ``make signoff``
R41    19,378           \-               the scripted clock distribution, first routed
R42    14,390           \-               the same, wires of the layer's own width
R43    14,117           \-               wide wires again, estimates by the extraction
                                         rules, chains set again in the ECO
R44    14,271           \-               a buffer at the pin, a root a half
R45    13,481           \-               the halves' nets at the layer's own width
R46    15,738           \-               R44 with 0.2 um of spacing on the wide nets
R47    14,271           1,184            release 1.4's candidate, ``make signoff``
R48    13,756           \-               the taps' own registers on their tile's node
R49    13,756           \-               e685028 rebuilt, as R48
R50    13,794           \-               late tap-tree sinks moved up in the ECO; hold
                                         repair keeps the setup margin
R51    13,794           1,184            release 1.4's candidate, ``make signoff``
=====  ===============  ===============  =============================================

Function runs, by the sign-off command on the RTL (F01 to F04) and by the project's own
checks (F05):

=====  ===================================  ====================================================  =========
run    checks                               result                                                commit
=====  ===================================  ====================================================  =========
F01    lock, design, bench (top)            11 of 11 runs pass; 16 lanes, 15.75 pairs a cycle,    f8b6b8a
                                            fill fraction 0.015625, latency 12
F02    mutants (top)                        24 of 30 caught (bar 26), 18 of 20 in control (bar    f8b6b8a
                                            14); `F02`_
F03    coverage (top)                       100% of 361 lines and of 133 branches                 f8b6b8a
F04    bench, mutants (top)                 12 of 12 runs pass; 28 of 30 caught, 20 of 20 in      829dabf
                                            control; `F04`_
F05    four-state, scan flush               four-state passes at both reset lengths; every chain  29b47d8
                                            flushes, 2 in the tile, 34 at the top
F06    bench, coverage, mutants (tile);     tile bench catches survivor 92 (control 20 of 20);    e429301
       mutant proofs                        the other four survivors proved equivalent; `F06`_
F07    register request at power-up         2008 of 2008 two-state runs pass; a copy of the RTL   8942d63
       (``make powerup-request``)           without the pin's term fails 292; `R40`_
=====  ===================================  ====================================================  =========

.. _R01: R01_first_synthesis.rst
.. _R03: R03_tile_placement.rst
.. _R07: R07_top_placement.rst
.. _R09: R09_tile_clones_and_clock.rst
.. _R10: R10_tile_global_route.rst
.. _R11: R11_tile_signoff.rst
.. _R12: R12_top_routed.rst
.. _R13: R13_top_coupling.rst
.. _R14: R14_top_repeaters.rst
.. _R15: R15_top_bumps.rst
.. _R16: R16_top_fill_north.rst
.. _R17: R17_top_scan_budget.rst
.. _R18: R18_top_rank2_valid.rst
.. _R19: R19_top_utilization.rst
.. _R21: R21_top_designed_tree.rst
.. _R23: R23_top_eco.rst
.. _R24: R24_top_tap_balance.rst
.. _R25: R25_release_1_0.rst
.. _R26: R26_hold_causes.rst
.. _R31: R31_release_1_1.rst
.. _R32: R32_tile_views.rst
.. _R35: R35_release_1_2.rst
.. _R36: R36_functional_eco.rst
.. _R38: R38_release_1_3.rst
.. _R39: R39_router_reroutes.rst
.. _R40: R40_powerup_request.rst
.. _R41: R41_top_scripted_tree.rst
.. _R43: R43_top_tree_drive.rst
.. _R47: R47_release_1_4_candidate.rst
.. _R49: R49_port_window.rst
.. _R51: R51_release_1_4_candidate.rst
.. _F02: F02_mutants.rst
.. _F04: F04_mutants.rst
.. _F06: F06_mutant_survivors.rst
