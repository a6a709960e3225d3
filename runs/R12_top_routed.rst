=======================================================
R12: the first routed top and its whole sign-off run
=======================================================

Made with ``make top-final`` at 8 threads on commit b696c35, after the tile of R11,
and then ``signoff run signoff/rtu_top.toml -j 8 --record``. The stages took about a
quarter of an hour, most of it in the routing stages' repairs.

Four faults stopped the earlier tries and are fixed in b696c35:

* The clock tree builder stopped with no way to the root while the strips'
  fences stood. The top's clock stage now removes them before the tree.
* The tiles' abstract closed M1 to M6, so the only way north and south was the 6 um
  west strip, and global routing overflowed there (784 nets across an edge with 352
  tracks). The tile now leaves M6 open.
* Detailed routing found no access point for 4,410 tile and SRAM pins: the tiles stood
  on a 56.70 um pitch, which is not a whole number of M4 tracks. The tile's rows and the
  top's bands now come in eights.
* 78 buffers placed right at a tile's edge had no way into their pins. The strips now
  have a ten-site halo at the tile edges.

Figures, from ``build/rtu_top/final.rpt`` (timing as the routing stages read it):

=========================  =================================================
die                        125.17 x 991.44 um
cells (top only)           64,840, cell area 8,042.6 um2
utilization                44.0% (fillers aside)
SLVT share                 13.0%
flow's setup WNS / TNS     -614.6 ps / -719.6 ns
flow's hold WNS            -205.2 ps
routing markers            0
clock tree (after CTS)     mean 499.9 ps at SS, 308.5 ps at FF over 7,690 registers
=========================  =================================================

The routing stages read coupling as the tile does, and saw the top far worse than the
sign-off command did. Repair doubled the top's cells (35,699 after the tree, 64,840
routed) chasing that. The sign-off run's slack at SS in mode func:

==========================================  ===========  ==========
paths                                       failing      worst
==========================================  ===========  ==========
scan pins to and from the tiles             47           -987 ps
ray_valid to the lanes' rank-1 clock gates  283 (other)  -196 ps
ingress rank 2 into the tiles               19           -129 ps
matrix broadcast, SRAM write data           0            met
hold, ray and fill inputs (FF)              694          -62 ps
==========================================  ===========  ==========

With coupling read by the tables alone (the routing stages' timing aim, now in
``tools/layout.tcl``), the same
global route read -50 ps of setup and -116 ps of hold. The next run takes that setting
at the top.

The scan paths fail because the flow dropped their setup in its own constraints, on the
grounds that they shift only at 10 ns. The tiles' timing views cannot see scan_en,
though, so sign-off's functional mode times the scan pins to and from the tiles at
909 ps. The flow now times them too.

Other failing items of the run:

* ``structure``: reg_wdata[31:2] are unread (the register port writes two bits). They
  are now listed as allowed, with the reason.
* ``electrical``: fill_data[29] lost its port buffer to hold repair. The top now keeps
  port buffers.
* ``equiv`` and ``rtl``: 16 tiles' scan_in pins differ from the netlist, since the
  layout restitches the chains through the tiles. They are now listed as inserted.
* ``exceptions``: three exceptions of the clock-domain crossing had no comment of their
  own. Each now has one.
* ``clocks``: 60 of the 3,845 port registers, in the east strip, are clocked up to
  50 ps ahead of the mean, against a window of 45 ps.
* ``ir``: a static drop of 5.36% on VDD and 5.38% on VSS against 1.5%, fed over the 40
  M8 pin shapes.

The picture in ``doc/images/rtu_top_routed.png`` is now that of R13. The verdict lines
are in `reports/rtu_top_signoff.txt`_.

.. _reports/rtu_top_signoff.txt: reports/rtu_top_signoff.txt
