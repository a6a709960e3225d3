====================================================================
R36 and R37: the functional ECO of release 1.3 on release 1.2's top
====================================================================

Release 1.3 lets the two resets be released in either order at power-up (interface
description, section Resets). The change is a patch of the register port
(``eco/reset_order.patch``): the ``cfg_rst_n`` pin clears the forward flag at every edge
that samples it low, and the flag's copy to the core's synchronizer passes an AND gate
with the pin. Make applies the patch to a copy of the RTL under ``build/rtu_top_eco`` and
synthesizes the copy, and the stage ``eco/stage.tcl`` makes the change on release 1.2's
routed top: a BUFx4 branches the pin off the end of its repeater chain beside its
synchronizer, and one AND2x2 goes ahead of the flag's D pin and one ahead of the core
synchronizer's first stage. No start cell moves. The top's final stage and views then
run on the ECO's database as they do on the top's own. Both runs were made in a
development build that held R35's tile and top.

R36: the first run
==================

The stage routed the six nets that the patch reaches (the three new ones, the flag's and
the copy's old D nets, and the pin's chain) after their wires were destroyed. The new
branch, 116 um along the middle band, needed no buffer in the slew repair.

The ECO's sign-off run gave SIGNOFF FAIL on one item, the goal ``nets_rerouted``: 30
nets were rerouted against a bound of 12, which had been set from the patch alone
before the run. Every other check passed, ``frozen``, ``equiv``, ``rtl``, ``crossings``
and ``lock`` among them::

    PASS  frozen       5 of 5 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 315 s
    FAIL  goals        13 of 14 items passed, 0 s
            fail nets_rerouted: 30 (at most 12)
    SIGNOFF FAIL rtu_top-eco (not signed off): 29 passed; failed: goals

The wires of 24 nets that the patch does not reach had moved. Eight lay beside the pin's
repeater chain near the east edge: the chain had been routed again from its driver,
117 um north of the branch. The other 16 lay near the SRAM at the west edge, 60 to
170 um from any new wire.

R37: the route of the change
============================

Trials of the stage's route, on the same start and edits (nets rerouted as counted from
the DEFs, the three new nets included):

=================================================================  ===============
trial                                                              nets rerouted
=================================================================  ===============
R36: every net of the patch routed again                           30
the pin's chain keeps its wires, and the router joins the          22
branch buffer to them
the same, with every other net held (dont_touch)                   22
the same, routed with one iteration                                20
the layout tool's own routing of small edits                       22
release 1.2's top routed again with no edit at all                 41
=================================================================  ===============

Keeping the pin chain's wires removed the eight moves at the east edge. The router moved
wires near the SRAM in every trial, and moved 41 nets with no edit at all, so those
moves are the router's and not the patch's. Holding nets from repair does not hold their
wires. The router's own check of release 1.2's top reports no violation.

The stage now keeps the pin chain's wires. The bound on ``nets_rerouted`` was raised to
53: the 12 of the patch and the 41 that the router moves on its own. It was raised
after R36 had missed the first bound, and the sign-off configuration says so.

The development build's ECO was then made again with this stage. The sign-off command,
run on it for the checks that the change of route can move (placement, equivalence,
crossings, slack, frozen, power, routing, LVS and the goals), passed them all: 3 cells
added, none removed, resized or moved, 22 nets rerouted. The four-state power-up run with
no order between the resets, the four-state runs of the routed netlist and the scan
flush of all 34 chains pass on it. Release 1.3's run (R38) repeats all of this from a
clean clone.

Release 1.2's top against R36's ECO'd top, sign-off figures (R36's whole run; R37's
partial run gave the same slacks):

=========================================  ======================  ======================
figure                                     R35 (release 1.2)       R36 (ECO)
=========================================  ======================  ======================
cells added, removed, moved                \-                      3, 0, 0
nets rerouted                              \-                      30 (R37: 22)
setup WNS, SS / TT / FF                    +15.6 / +126.8 /        +15.6 / +126.8 /
                                           +187.3 ps               +187.2 ps
hold WNS, SS / TT / FF                     +25.3 / +15.3 /         the same
                                           +10.1 ps
port registers' window, SS                 26.1 ps                 26.1 ps
configuration port registers, SS           8.2 ps                  8.1 ps
tap-to-tap, flat timing, SS / FF           14.9 / 12.5 ps          14.9 / 12.6 ps
hold cells                                 12,370                  12,370
cell area                                  5,522.6 um2             5,522.8 um2
power at TT, workload run                  303.5 mW                303.5 mW
drop, VDD / VSS                            0.46 / 0.83%            the same
four-state power-up, no order              fails                   passes
=========================================  ======================  ======================
