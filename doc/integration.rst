==========================
Archerfish-RTU integration
==========================

Archerfish-RTU is delivered as one hard macro, ``rtu_top``, with its 16 lane tiles
(``rtu_tile``) and the matrix cache SRAM inside it. These notes are for the engineers who
place it in the shader core. The interface description (*Archerfish-RTU interface*)
defines what the ports and registers do, and the specification (*Archerfish-RTU
specification*) explains how the unit is built.

These notes are those of release 1.3 (commit fc7b3b4). Release 1.3 is release 1.2's
routed top with a functional ECO of three cells at the register port, which lets the two
resets be released in either order at power-up (section Resets and test mode); the tile
is release 1.2's. Its run R38 was ``make signoff`` from a clean clone, which builds both
levels from their sources to GDS, makes the ECO on the routed top, runs the sign-off
command's whole run on the tile and on the ECO'd top and then the project's checks on
the ECO'd top, followed by ``make handoff``, which writes the hand-off views from the
same layout. Both got SIGNOFF PASS in R38, the tile with 27 checks passed and the ECO'd
top with 30, none failed and the rest not applicable, and ``make signoff`` ended
with "every sign-off run and project check passed". Every measured figure below comes
from R38's own reports and outputs, and each is given once. ``scripts/integration_figures.py``
prints them all, with the file that each comes from, from a run's build folder.

Hand-off
========

``make handoff`` collects the two signed-off databases in ``build/handoff/``, one folder
for the tile (``rtu_tile/``) and one for the top (``rtu_top/``), with a ``SHA256SUMS``
file over both. It first writes the views of each level (``make tile-views`` and ``make
top-views``) from the routed layouts. The top's GDS already holds the tile's layout, so
the tile's folder is needed only to time or check the column flat, with each tile's own
netlist and wires.

The netlists hold cells of all three threshold flavours of the kit. Hold repair adds the
RVT delay cell HB3xp67 besides LVT buffers, and in R38 every RVT cell is an HB3xp67:

=========  ======  ======  =====================
level      LVT     SLVT    RVT (all HB3xp67)
=========  ======  ======  =====================
top        21,741  1,073   15,298
tile       18,913  9,938   1,121
=========  ======  ======  =====================

Timing the macro, checking it or merging its GDS therefore needs the kit's RVT Liberty,
LEF and GDS besides the LVT and SLVT ones.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - file
     - how it is made
     - what checked it in R38
   * - ``LEVEL.gds``
     - Written by the final stage from the routed database (at the top, the database
       after the post-route ECO), with the kit's cell layouts. The top's GDS holds the
       tile's own GDS whole, and the SRAM as an empty cell, since the platform has an
       abstract of it and no layout.
     - Sign-off's ``drc`` and ``lvs`` at both levels. ``drc`` finds every wire, via, pin
       and cell of the database in the GDS, and runs the kit's DRC deck on a sample of
       windows (36 of the tile's 72 and 260 of the top's 1,300) without judging the
       markers of rules that stock blocks also break. The kit has no LVS deck, so
       ``lvs`` traces the GDS's metal and vias to the cells' pins, finds every pin and
       port on the net that the database gives it and extracts no device. At the top
       both take the SRAM as its LEF pins and the tiles as traced to their pins.
   * - ``LEVEL.lef``
     - Abstract written in the views stage's SS session. Every layer that the layout
       occupies is obstructed over the whole outline, except the tile's M6, which holds
       its supply pins and is left open for the top's wires.
     - The tile's abstract by ``macros`` at the top (its LEF, Liberty and model agree on
       pins). The top's abstract is read by ``make handoff-views-check`` (in R38's
       ``make signoff``) against the routed DEF and the pin map.
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing model of one corner, each written in a session of its own on the extracted
       wires of the final stage, with clocks propagated from a source latency of 0 and
       the constraints read without their port drivers. With several corners loaded,
       every view would get the slow corner's clock to output, and a driver on the clock
       port would be counted into every arc.
     - The tile's views by ``macros`` and ``corners`` at the top, which is timed through
       them. Sign-off does not compare a view with its layout: the project's flat timing
       (``make flat-timing``) times the column with the tiles' own netlists and wires
       instead, and met setup and hold in func and shift at SS and FF (in R38 by at
       least 14.3 ps of setup and 10.1 ps of hold). The top's views are read by ``make
       handoff-views-check`` (in R38's ``make signoff``) against flat timing of the
       routed top at SS, FF and TT. Every view is timed by the tables alone, as sign-off
       times; the routing stages' timing aim is turned off first.
   * - ``LEVEL.v``
     - Final netlist, without tap, filler and decap cells. The top's netlist holds the
       tiles and the SRAM as instances.
     - ``equiv`` (proved equal to the synthesized netlist with ``scan_en`` and
       ``test_mode`` at 0, the scan outputs not compared), ``rtl`` (matches the RTL,
       where 617 of the tile's 9,194 compare points and 2 of the top's 28,670 rest on
       random simulation),
       ``gatesim`` (the testbench passes on it) and ``structure``, at both levels.
   * - ``LEVEL.spef``
     - The final stage's extraction by OpenROAD in a session of its own, with the kit's
       rules and the cut resistances, as the post-route ECO extracts; one set for every
       corner, since the rules hold one.
     - Flat timing reads it, the top's and the tile's, for the whole column. Sign-off
       extracts the layout itself and does not read it.
   * - ``LEVEL.sdc``
     - The constraints as the final stage read them, written out. That is the layout
       flow's mode: functional clocks, ``test_mode`` held at 0 and ``scan_en`` free, with
       the two flow-only settings described below.
     - The source constraints (``constraints/LEVEL.sdc``) in sign-off's two modes,
       ``func`` and ``shift``, by ``sdc``, ``constrained`` and ``exceptions``.

The hand-off view check compares every pin of the top's abstract with the routed DEF
and the pin map, and every setup, hold and clock-to-output value of the three timing
views with timing of the routed top and its tiles' own netlists and wires. It does not
compare pin capacitances, limits, transition tables or the abstract's obstructions. Its
result in R38: the abstract matches the routed DEF and the pin map (3,987 signal and 2
supply pins), and all 15,822 values of each corner lie within their margins. At the 32
scan inputs that enter the tiles' chains, where release 1.1's views asked up to 9.6 ps
less setup than flat timing found, the views now ask between 0.39 ps less and 1.09 ps
more (run R32 traced the difference to the tile's views). The abstract, netlists and
SPEF that it read are the hand-off's. The SDC and GDS of the hand-off folder are read by
no check of the project (sign-off reads ``final.gds`` itself).

The top's sign-off run also passed ``levels``, which requires the tile's own whole run to
have passed on the same GDS and RTL. The reports are not copied into the hand-off folder.
``make signoff`` leaves each level's sign-off report in ``build/signoff/LEVEL/report.json``,
and ``make flat-timing`` leaves the flat timing report in ``build/flat_eco/flat_timing.rpt``.

Three limits of the hand-off should be known before it is used:

* The SRAM is the platform's ``fakeram_256x128``: an abstract, a behavioural model and a
  typical-only Liberty view. DRC and LVS saw its abstract only. A real memory must be
  merged into the GDS, and the macro checked again, before tape-out.
* The SPEF and the views rest on OpenROAD's extraction with the kit's rules and the cut
  resistances, the one that the post-route ECO uses. Sign-off extracts the layout again
  in its own run and leaves its parasitics in ``build/signoff/rtu_top_eco/parasitics/``. No
  check has compared the two files.
* The written SDC is the layout flow's mode, and it holds two settings that exist only
  in the flow. The top's leaves ``scan_en`` untimed for setup. Both levels raise the
  minimum output delays by the reference register's early-to-late clock spread at FF,
  because the flow's timer checks output hold against that register's late arrival and
  sign-off's against its early one. In R38's written SDC the raised minimum is 40.66 ps
  on the top's 545 ``clk`` outputs, 28.20 ps on its 34 ``cfg_clk`` outputs and 14.01 ps
  on the tile's 34 outputs. Sign-off's modes keep a minimum of 0 on every output (as
  read in R38's sign-off timing of both levels), and so do the sessions that write the
  timing views. The two signed-off modes come from ``constraints/LEVEL.sdc`` with
  ``SIGNOFF_MODE`` set to ``func`` or ``shift``.

Placement in the core
=====================

The macro is 125.172 by 991.440 um (124,100.5 um2), a tall rectangle of about 1:8 with
north up. The pin map, the bump sites and the drop are given for the macro at R0. A quarter
turn is not allowed, because the SRAM's bit cells must keep the kit's directions
(*Archerfish-RTU specification*, section Floorplan). The top routes signals on M2 to M7
and its supply grid on M1, M2 and M5 to M9, and R38's abstract obstructs M1 to M9 over
the whole outline, so the core routes nothing over the macro and reaches every pin at
the edge.

The signal pins are on M4 on the west and east edges and on M5 on the north edge. The
south edge has none. The ray-node pins are on the west edge, each lane's pins beside its
own tile, so the traversal scheduler sits to the west. The results leave on the east
edge, lane by lane, toward the stack unit. The matrix fill pins are on the west edge at
the north end. The register port, ``cfg_clk``, ``cfg_rst_n``, ``scan_en`` and
``test_mode`` are on the north edge. ``clk`` and ``rst_n`` enter at the middle of the west
edge, in the middle band with ``ray_valid`` and ``ray_instance``. The scan pins sit beside
their chains (see Scan chains).

The pin map at the end of these notes gives every signal pin with its edge, layer and
position, in order along each edge. ``make pin-map`` writes it from the routed top's DEF,
and ``make pin-map-check`` fails when the committed map no longer matches the DEF. In
R38 the check found the map equal to the routed top's DEF, all 3,987 signal pins.

Clocks and budgets
==================

Clocks
------

============  ===============================  ======  ==================================
clock         functional                       shift   registers
============  ===============================  ======  ==================================
``clk``       909 ps or more, and at most a    10 ns   every register but the register
              quarter of the ``cfg_clk``               port's configuration side, and
              period wherever a reset can              every tile
              occur while register accesses
              are made (interface
              description, section Clocks,
              resets and test)
``cfg_clk``   5 ns or more                     10 ns   the register port's configuration
                                                       side
============  ===============================  ======  ==================================

``cfg_clk`` may be stopped between register accesses while the core runs.

The two clocks are asynchronous to each other. Inside the macro every crossing ends at a
two-flop synchronizer or at held data that a synchronized flag qualifies. The
constraints carry 30 ps of setup and 8 ps of hold uncertainty, 5% on-chip variation on
cells and nets and 10% on the SRAM.

The macro builds its own clock trees from the ``clk`` and ``cfg_clk`` pins, and its timing
views contain them. The core's trees should therefore reach ``clk`` and ``cfg_clk`` early
by the macro's insertion delays, so that the macro's registers are clocked with the
core's. The insertion delay is the mean clock arrival at the top's own registers,
measured from the clock pin by the top's sign-off run in R38. The port registers, the
registers on port paths (3,843 on ``clk`` and 42 on ``cfg_clk``), must lie within 5% of
the period of that mean at every corner, which is 45.45 ps for ``clk`` and 250 ps for
``cfg_clk``:

======  ===============  ================  ===============  ================
corner  ``clk`` delay    farthest from it  ``cfg_clk``      farthest from it
======  ===============  ================  ===============  ================
SS      556.7 ps         26.0 ps           355.8 ps         8.1 ps
TT      415.1 ps         26.0 ps           283.5 ps         6.2 ps
FF      333.6 ps         25.1 ps           240.1 ps         5.5 ps
======  ===============  ================  ===============  ================

These are release 1.3's figures, the released design's. The build of the current RTL
and scripts, release 1.4's candidate, clocks the top's registers at a mean of 459.7 ps
at SS, 364.4 ps at TT and 311.1 ps at FF, with its port registers within 38.3 ps of that
mean at SS (R51), but it is not signed off, so its views are not for integration.

The tiles' registers are excluded from the mean, and the top clocks each tile's pin early
by the tile's own insertion delay. The specification holds the tiles' clock pins to
20 ps of each other at SS and FF. The post-route ECO puts delay buffers ahead of the
early tiles' clock pins to meet it, and on the routed wires sizes them again, or adds
one at a tile that has none, for the least spread at the worse corner. In R38 its
estimate on the sign-off wires was 14.88 ps at SS and 12.46 ps at FF
(``build/rtu_top_eco/final_taps.tsv``), and flat timing measured 14.9 ps at SS and 12.6 ps
at FF.

Port budgets
------------

Every port budget counts from the clock edge at the macro's register nearest the mean
arrival at every corner, which the constraints pick on the layout's extracted wires. A
share of the period in the table is what the logic and wire outside the macro may use.

====================================  =======  ================================================
ports                                 clock    budget outside the macro
====================================  =======  ================================================
``ray_*``                             clk      40% of the period (363.6 ps) before the pin
``fill_*``                            clk      50% (454.5 ps) before the pin
``res_*``                             clk      45% (409.1 ps) after the pin
``reg_*`` inputs                      cfg_clk  50% of the ``cfg_clk`` period (2.5 ns) before
                                               the pin
``reg_ack``, ``reg_rdata``            cfg_clk  50% (2.5 ns) after the pin
``scan_in``, ``scan_out`` in shift    both     25% of the 10 ns period each way, for the
                                               tester
``scan_in``, ``scan_out`` in func     both     10% each way for the wire to the pin, since
                                               nothing outside drives or samples them
``scan_en``, ``test_mode``            clk      no time, since they change only between test
                                               phases and sign-off holds them constant in
                                               each mode
``rst_n``, ``cfg_rst_n``              none     asynchronous, with the pin reaching its
                                               synchronizer within one period of its own
                                               clock (909 ps and 5 ns)
====================================  =======  ================================================

Scan chain 33 and its pins are on ``cfg_clk``, every other chain on ``clk``. In shift
mode every other port also leaves at least a quarter of the 10 ns period outside. The
specification derives these shares (*Archerfish-RTU specification*, section Timing
budgets).

Every input is driven in the constraints by a BUFx2 (``BUFx2_ASAP7_75t_L``), the clock
pins included, and every output drives 5 fF. The core's drivers should be no weaker and
its loads no larger. Sign-off meets hold with a minimum external delay of 0 on every
clocked port: an input may change at the reference clock edge and not before it, and an
output changes no earlier than that edge, so any hold time that a receiving register
needs must come from the wire and logic outside.

Hold at an input port is set mostly by the clock's insertion delay, so the top pads its
input paths for it. Release 1.1 cut the hold cells that this takes at their causes
(*Archerfish-RTU specification*, section Timing budgets). R38 routed 12,370 hold cells
into the top and 1,184 into each tile, against bounds of 17,000 and 1,600, where release
1.0 (R25) routed about 35,000 into the top. The counts are those of ``make
routed-hold-cells`` (``build/LEVEL/hold_cells.rpt``), which counts the cells that hold
repair names, 12,089 and 1,054 of them HB3xp67.

Power
=====

The macro has one supply domain with the nets ``VDD`` and ``VSS``. The grid carries
rails on M1 and M2, straps on M5 and M6 over the strips and bands, narrow M7 straps
(0.288 um every 10.8 um) over everything, which reach down to the tiles' M6 supply pins,
1.5 um M8 straps every 5 um for each rail, and M9 under the bumps. The tiles bring their
own grid out on M6, and the SRAM its supply pins on M4.

Each rail is fed at bumps on a 50 um square pitch, the two rails offset by 25 um in both
directions, with a 20 um pad on M9. Under each column of bumps lie 2 um M9 straps of that
column's rail at a 3 um pitch, eight under the west VDD column and seven under each other
column in R38, and each pad's feed points lie on six of them. The first VDD bump stands
at (12.5, 12.5) um and the first VSS bump at (37.5, 37.5) um from the die's south-west
corner. In R38 that gives 60 VDD bumps in three columns and 40 VSS bumps in two, 20 rows
each. The drop below holds only if the chip's bumps of each rail stand on these sites,
so the macro must be placed on the core's bump grid with these offsets. A different bump plan needs the drop analysed again with
its own feed points, which the sign-off configuration takes from the layout's bump list.

The specification allows a static drop of 2% per rail, shared as 0.5% in the tile and
1.5% in the top, since the two add. The chip's own drop, from the package to the bumps,
comes on top of both.

=====  ===============  ==============================================  ================
rail   drop in the top  worst point in the top                          drop in the tile
=====  ===============  ==============================================  ================
VDD    0.46% (3.23 mV)  clock buffer ``clkbuf_leaf_0__08382_`` in the   0.32% (2.23 mV)
                        west strip at (4.536, 618.57) um
VSS    0.83% (5.81 mV)  clock buffer ``clkbuf_leaf_4__08400_`` in the   0.32% (2.27 mV)
                        west strip at (2.754, 618.84) um
=====  ===============  ==============================================  ================

The figures are those of the two sign-off runs of R38. VSS, with two columns of bumps
against three, drops further.

The drop is taken at the power of sign-off's workload run, an estimate of 303.5 mW in
R38. The run plays the testbench's workload (full groups every cycle and one fill
cycle in 64) on the final netlist with its extracted wires, at the 909 ps period, in
functional mode. The configuration's power section names no corner, so the sign-off
command takes its default, the typical one, which on ASAP7 is TT (0.7 V), and the drop
is given against that supply. Each tile counts at its own run's figure for lane 0 in the
same workload (17.000 mW). The SRAM is known only by its abstract and typical-only
model, so the sign-off configuration gives it 5 mW (``macro_mw`` in
``signoff/rtu_top.limits.toml``), which makes the figure an estimate. The activity comes
from a run without cell delays, so glitches are not counted.

Resets and test mode
====================

Each domain has an active-low reset that may be asserted and released asynchronously.
Each passes a two-flop synchronizer of its own clock, and every register resets
synchronously, so the clocks must run while a reset is low. Either reset can be applied
alone. The interface description (*Archerfish-RTU interface*, sections Resets and Test
mode) gives what each does to traffic and to a register access.

To start the unit:

#. Hold ``scan_en`` and ``test_mode`` at 0 and both resets low, and start ``clk`` and
   ``cfg_clk``.
#. ``rst_n`` sampled low at core edge ``k`` has cleared the core after edge ``k + 4``, and
   ``cfg_rst_n`` sampled low at configuration edge ``k`` has cleared the register port
   after configuration edge ``k + 2``. From an unknown state one sampled edge of each is
   enough: the project's four-state check holds each reset for one edge and requires
   every output to be known after core edge 5 (``res_valid``), core edge 7 (the result
   data) and configuration edge 3 (``reg_ack`` and ``reg_rdata``), the limits set in its
   testbench. In R38 it passed on the patched RTL and on the ECO'd routed top, with both
   reset lengths, and with no order between the one-edge resets
   (``build/checks_eco/four_state*/simulation_*.log``).
#. Release the resets in either order, with any overlap (release 1.3). After ``rst_n``
   is sampled high at core edge ``k``, a group or fill is accepted from edge ``k + 4``.
   After ``cfg_rst_n`` is sampled high at configuration edge ``k``, a request is served
   from edge ``k + 2``. A request raised while the core is still in reset waits for it.
   Keep ``reg_req`` at 0, or a request with stable fields, from power-up on, and make
   every later low pulse on ``cfg_rst_n`` at least one configuration period long.

Release 1.2 (and 1.0 and 1.1) still needs the order: ``rst_n`` may first be sampled high
at the first core edge after configuration edge k+2 of the configuration reset, where k
is the first configuration edge that samples ``cfg_rst_n`` low. Release 1.3 lifts it with
a change to the register port's forward flag, made as a functional ECO on release 1.2's
routed top (interface description, section Resets; specification, section Resets).

The testbench, whose every run passed in R38's sign-off, holds both resets for 12 core
cycles, releases ``cfg_rst_n`` at a falling edge of ``cfg_clk`` and ``rst_n`` two core
cycles later, and waits 8 core and 3 configuration cycles before the first access. These
are settings of the testbench, not measured figures.

To test the unit through its scan chains:

#. With both resets released, stop traffic and let the core run idle until the last
   group has returned, 12 core cycles after it was accepted (the latency in R38's
   sign-off run of the top).
#. With the clocks stopped or at the shift period, set ``test_mode`` to 1 and then
   ``scan_en`` to 1. Both get no time outside the macro, so they change only between
   test phases.
#. Shift with both clocks at 10 ns for as many edges as the longest chain of each clock
   has registers (see Scan chains).
#. Set ``scan_en`` to 0 for capture. With ``test_mode`` at 1 the unit works as in
   functional mode except that the reset synchronizers are bypassed (``rst_n`` sampled at
   core edge ``k`` acts at edge ``k + 2``) and the SRAM's output is replaced by a
   registered copy of the last data written to it. The constraints time the test-mode
   paths only in the shift mode, at 10 ns, and the functional mode holds ``test_mode`` at
   0, so capture at 909 ps has not been signed off.
#. Shift the result out as in step 3, loading the next pattern at the same time.
#. To return to functional mode, set ``scan_en`` and then ``test_mode`` to 0 with the
   clocks stopped or slow, and reset both domains as above, because shifting leaves
   arbitrary values in the valid bits.

Scan chains
===========

Every register is a scan register except the first stages of the four synchronizers
(the two reset synchronizers and the register port's request and acknowledge
synchronizers), which stay off the chains. No chain mixes clocks, so the chains need no
lockup latches. There are 34 chains (``2*LANES+2``). Once the clock tree is built, the
flow orders each chain again by clock leaf, keeping its registers, its first link, its
last register and any link routed as a repeater chain. The order of the routed netlist is written as the chain map
``build/LEVEL/scan_chains_cts.tsv``, which is not in the hand-off folder. The lengths
below are counted from the chain maps of the routed top and tile of R38, and they add up
to the scan registers in the routed netlists (7,730 in the top and 3,054 in each tile).

========  =========  =====================================  ==========  ================  ===================
chain     clock      contents                               registers   ``scan_in``       ``scan_out``
========  =========  =====================================  ==========  ================  ===================
``2i``    clk        tile ``i``'s chain 0 (1,527), then     1,926       west, beside      west, at the lane's
                     lane ``i``'s ingress ranks (399)                   tile ``i``        south end
``2i+1``  clk        tile ``i``'s chain 1 (1,527), then     1,560       west, beside      east, at the lane's
                     lane ``i``'s egress registers (33)                 tile ``i``        south end
32        clk        the rest of the core domain            775         west, middle      west, middle band
                                                                        band
33        cfg_clk    the configuration domain               43          west, middle      west, middle band
                                                                        band
========  =========  =====================================  ==========  ================  ===================

The pin map gives each scan pin's position. Both clocks shift at 100 MHz (10 ns), the
period at which sign-off timed the shift mode at every corner, with a quarter of the
period for the tester on each side of the pins (see Port budgets).

The kit's scan register (SDFH) has only an inverted output, QN, so every link of a chain
inverts. A bit shifted into ``scan_in`` appears at ``scan_out`` after as many edges as
the chain has registers, inverted when that number is odd. Chains ``2i`` and ``2i+1``
therefore return it as it went in, and chains 32 and 33 return it inverted. Within a
chain, the register at position ``p`` (counted from 1 at ``scan_in``) loads the shifted
bit inverted when ``p`` is even, and a value that it captures passes ``L - p + 1``
inversions on its way out of a chain of ``L`` registers, where a tile's chain counts as
its own registers. The project's scan flush of the routed netlists shifts a marker and a
pattern through every chain and expects this polarity. In R38 it passed on all 34
chains of the top and both of the tile, with the lengths of the chain maps.
That flush is the only scan test simulated so far. No test patterns have been generated
and no fault coverage measured.

Registers
=========

The register port is a four-phase request and acknowledge on ``cfg_clk``. An access takes
about three configuration cycles plus three core cycles. The registers are 32 bits wide
and addressed by a 4-bit word index:

========  ==========================================  ======
address   registers                                   access
========  ==========================================  ======
0         ID, ``0x52545500 + LANES``                  RO
1         CONTROL: count enable (bit 0), clear (1)    RW
2         STATUS: fill collision (bit 0), group on    RW1C
          an unfilled instance (bit 1)
3 to 8    counters GROUPS, PAIRS, HITS, FILLS,        RO
          COLLISIONS, UNFILLED
9 to 15   reserved, read 0                            RO
========  ==========================================  ======

Only ``reg_wdata[1:0]`` are read by the macro. The other write data pins must be driven
but have no effect. The interface description gives the reset values, the fields, the
counters' lag behind the traffic and the handshake (*Archerfish-RTU interface*, sections
Registers, Counter lag and Handshake).

Estimates and open items
========================

These figures are estimates, because the SRAM is known only by its abstract and its
typical-only model:

* every timing figure on a path through the SRAM, whose delays carry a 10% derate each
  way in place of slow and fast views;
* the power of the workload run and the drop taken at it (see Power);
* DRC and LVS of the top, which saw the SRAM's abstract and not its layout.

These items are open:

* a comparison of the hand-off's SPEF with sign-off's own extraction;
* scan capture at the functional period, and test patterns.

Pin map
=======

.. include:: pin_map.rst
