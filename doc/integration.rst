===========================
Archerfish-RTU integration
===========================

Archerfish-RTU is delivered as one hard macro, ``rtu_top``, with the lane tiles and the
SRAM inside it. These notes are for the engineers who place it in the shader core.

Views
=====

``make views`` builds the hand-off views of a routed top under ``build/rtu_top/views``:
GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF for each corner and the SDC
of each mode. Timing and power figures that involve the SRAM rest on its abstract and
typical-only model and are estimates.

Placement in the core
=====================

The macro is a tall rectangle of about 1:8. The ray-node pins are on the west edge, each
lane's pins beside its own tile, so the traversal scheduler sits to the west. The
results leave on the east edge, lane by lane, toward the stack unit. The matrix fill
pins are on the west edge at the north end, and the register port, ``scan_en`` and
``test_mode`` on the north edge. ``clk`` and
``rst_n`` enter at the middle of the west edge. The other scan pins sit beside their
chains. Lane ``i``'s two scan inputs and ``scan_out[2i]`` are on the west edge beside its
tile and ``scan_out[2i+1]`` on the east edge, and the pins of the core and configuration
chains are on the west edge at the middle band. The interface description (*Archerfish-RTU interface*, section
Scan chains) lists them.

Clocks and budgets
==================

``clk`` must arrive at 909 ps or slower and ``cfg_clk`` at 5 ns or slower. The two are
asynchronous. Port budgets count from the mean clock arrival at the macro's registers:

=============  =======================================================================
ports          budget
=============  =======================================================================
``ray_*``      the scheduler may use 40% of the period (364 ps) before the pin
``fill_*``     50% (455 ps) before the pin
``res_*``      the stack unit gets 45% of the period (409 ps) after the pin
``reg_*``      50% of the ``cfg_clk`` period each way
``scan_*``     in shift mode (both clocks at 10 ns) the tester gets 25% each way; in
               functional mode nothing outside may use them, and 10% each way is left
               for the wire to the pin
=============  =======================================================================

Every port is characterized with a BUFx2 driver and a 5 fF load. Hold is met with a
minimum external delay of 0.

Resets
======

Both resets may be asserted and released asynchronously. The core reset takes effect
four core cycles after it is sampled, the configuration reset two configuration cycles
after. Either can be applied alone. The interface description (*Archerfish-RTU
interface*, section Resets) lists what each does to traffic and to a register access.

Power
=====

The macro's grid ends on M9. Each rail is expected at bumps on a 50 um square pitch, the
two rails offset by 25 um, and the static drop inside the macro is held to 1.5% in the top
and 0.5% in the tiles. The first VDD bump stands at (12.5, 12.5) um and the first VSS
bump at (37.5, 37.5) um, from the die's south-west corner; the M9 straps of each rail lie
in groups of eight under its bump columns. The SRAM is taken at 5 mW.

Test
====

``scan_en`` and ``test_mode`` are both 1 in shift mode, with both clocks at 100 MHz, and
both 0 in functional mode. There are ``2*LANES+2`` chains of the core and configuration
domains, none of which mixes clocks. In ``test_mode`` the reset synchronizers are bypassed
and the SRAM wrapper returns a registered copy of its write data.
