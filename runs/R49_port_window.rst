=======================================================================
R49 and R50: the port registers' window and the fill data input's setup
=======================================================================

``make signoff`` of e685028 gave SIGNOFF FAIL for the top on three checks that the
pending list did not cover: ``slack`` (setup -0.226 ps at SS, ``fill_data[72]`` into
``u_sequencer.ram_wdata[72]``), ``clocks`` (the port registers' window 71.85 ps at SS and
54.3 ps at TT against 45.45 ps, 9 of 3,843 registers over) and ``goals``.

R49 rebuilt e685028 from its committed files with ``make top-final`` (tile at four
threads, top at eight, in an empty build folder) and ran sign-off's ``slack`` and
``clocks`` checks alone (``--only clocks,slack``). Both gave the same figures to the last
digit as the failing run. Its top is R48's: 13,756 hold cells, 5,893.3 um2 and 39,433
cells by the flow's count.

The registers over
==================

Arrivals at SS were listed with the layout tool from R49's final database and SPEF, in
mode ``func``, midway between early and late as sign-off takes them; the port registers
are those that the ``ray_*`` and ``fill_*`` inputs reach or that drive the ``res_*``
outputs (3,842, mean 460.0 ps; sign-off counts 3,843 around 460.0 ps). The window is
414.6 to 505.5 ps. Nine lay beyond it, all on tile 7's tap tree:

=========================================  ===========  ==================================
register                                   at SS        clock
=========================================  ===========  ==================================
``lane[7].u_ingress.lane_pending``         531.9 ps     the tap tree's seventh level
``u_sequencer.group_instance[0]`` to [7]   522.1 to     behind the group gate, on the
                                           522.2 ps     tap tree's fifth level
=========================================  ===========  ==================================

The clock tree stage had put both on the node of the tap's tree that met tile 7's
registers by its estimates (the gate 1.7 ps ahead of its aim). On the extracted wires
tile 7 is the latest tile (its registers at 492.6 ps before the ECO, the south half's at
443.6 to 455.1 ps), the post-route ECO's delay buffers bring every other tile to it, and
these two nodes came 30 to 39 ps after tile 7's registers. No register of the top lay
before the window (the earliest at 431.8 ps).

The setup miss
==============

Sign-off's path from ``fill_data[72]`` is the port, its input buffer and three hold cells
(four HB3xp67 in all, 345 ps at SS), into a register clocked 445 ps after the clock pin
(late arrival) through the fill gate on tile 0's tap tree, against port delays counted
from ``lane[15].u_egress.res_tag[3]`` at 504 ps (late). The ECO holds hold cells and
input buffers from setup repair, and its hold repair had no setup margin: it added the
last of the hold cells (``hold58626``) with +0.6 ps of setup left in the flow's two-corner
timing, which sign-off, one corner a session, read as -0.2 ps. Hold at FF on the path was
+36.3 ps.

R50
===

R50 rebuilt the top from its floorplan, in a copy of R49's build folder, with the change
of bcd5824 (before its
last edit, which only shares one walk through the buffers between two procedures): the
ECO moves each register on a tap's tree, and each gate there, whose registers come more
than 10 ps after their tile's registers at SS up its tap's tree to the nearest node
within 2 ps of its aim, and its hold repairs keep the 10 ps setup margin. The clock tree
stage's DEF, and those of global and detailed routing, were byte for byte R49's. The ECO
moved six clock pins:

=======================================================  =========  =========  ==========
clock pin                                                late by    from       to
=======================================================  =========  =========  ==========
``lane[7].u_ingress.lane_pending``                       39.2 ps    level 7    level 5
``lane[7].u_ingress.rst_local_n``                        39.1 ps    level 7    level 5
``lane[7].u_ingress.lane_valid``                         39.1 ps    level 7    level 5
``u_reg_file.u_hold_gate`` (its registers)               16.7 ps    level 2    level 1
``u_matrix_ram.u_copy_gate`` (its registers)             11.7 ps    level 2    level 1
``u_sequencer.u_group_gate`` (its registers)             29.5 ps    level 5    level 4
=======================================================  =========  =========  ==========

Sign-off's ``clocks`` and ``slack`` checks alone, on R50:

==============================================  ======================  ======================
figure (sign-off's)                             R49, e685028            R50
==============================================  ======================  ======================
port registers' window, SS / TT / FF            71.85 / 54.3 / 43.7 ps  38.3 / 29.4 / 24.2 ps
  limit 45.45 ps                                **failed** (9 over)     passed (0 over)
registers' mean clock arrival, SS               460.0 ps                459.7 ps
setup, worst                                    -0.226 ps (fill_data)   +2.7 ps (ray_instance)
hold, worst                                     +9.1 ps                 +2.1 ps (fill_data, FF)
hold cells (``hold_cells.py``)                  13,756                  13,794
cell area, the flow's count                     5,893.3 um2             5,897.0 um2
==============================================  ======================  ======================

R49's window passed at FF (43.7 ps, led by ``lane_pending``), and
R50's window is led by tile 7's ingress registers
on the tree's leaves (``rank1_anchor[15]`` at 497.9 ps, mean 459.7 ps). The new worst
setup end is ``ray_instance[7]`` into ``group_instance[7]``, whose gate now clocks it
29 ps sooner; its input path is its buffer and four hold cells (430 ps at SS). The worst
hold end is ``fill_data[95]`` into ``ram_wdata[95]`` at FF, which the hold repair now pads
only as far as the setup margin lets it.

Flat timing (``make flat-timing``) on R50 fails func at SS by -15.6 ps (total -632.8 ps),
on ``ray_instance[7]`` into ``group_instance[7]``; its port delays count from the mean
arrival of every register in the flat netlist, the tiles' included, which is later than
the top's alone. Func at FF (hold +11.6 ps) and shift at both corners pass, and the
tile-to-tile tap skew is 2.0 ps at SS and 6.5 ps at FF. Flat timing was not run on R49;
R47 failed it by -16.5 ps on the fill data inputs.

The registers' mean arrival (goal 450 ps) is not addressed by the change and stays
missed, as are the goals on clock power, power and cell area and the hold-cell goal; the
figures of the whole sign-off are in the record of R51.
