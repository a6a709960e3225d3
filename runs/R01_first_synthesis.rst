=====================================
R01: first synthesis and lane count
=====================================

Both levels were synthesized at full size from the RTL of commit f8b6b8a, at SS with
LVT as the base and SLVT allowed, every register kept, and the tile a black box at the
top.

======  =======  =========  =================  =====================================
level   cells    registers  cell area (um2)    synthesis estimate at 909 ps
======  =======  =========  =================  =====================================
tile    27,567   3,029      3,627              met, 1 ps to spare
top     17,465   7,734      \-                 met, 5 ps to spare
======  =======  =========  =================  =====================================

The lane count is chosen to come nearest 460,000 cells in all, within 12 to 16 lanes.

=====  ===========
lanes  cells
=====  ===========
14     403,403
15     430,970
16     458,537
=====  ===========

So ``LANES`` stays at 16, and the throughput target stays at 16 pairs a cycle less the
fill cycles. The specification's ceilings are 56,000 cells for the tile and 28,000 for
the top, so both levels pass the size check (at most 1.5 times the planned cells).

The tile came out at 3,627 um2 against the plan's estimate of 3,700 um2, so the tile's
outline stays near the planned 112 by 55 um at 60% utilization.
