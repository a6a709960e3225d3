===============================================
R08, R09: broadcast register clones and clock
===============================================

After R03, 24 of the tile's 72 matrix registers drove more than 32 loads, up to 49,
because synthesis recodes each 8-bit entry into radix-4 digits and the bits where digits
form feed whole rows of partial products. The project's fanout report counts loads
through buffers and inverters; on the floorplan of R03 it read:

::

  178 registers, most loads 49 (r1_rotation[41]$_DFF_P_), limit 32: 24 over, FAIL

R08 adds a step after the first global placement. Each rotation, exponent or error-bound
register over the limit gets a copy with the same data, clock and scan enable, its loads
are split at the median of their positions, and each flop moves to the middle of its
share. The chains then take the copies like any flop.

::

  203 registers, most loads 26 (r1_rotation[41]$_DFF_P_), limit 32: 0 over, PASS

=====================  ===========  ===========
figure                 R03          R08
=====================  ===========  ===========
cells                  28,667       28,698
cell area (um2)        4,002        4,008
SLVT share             34.7%        33.5%
setup WNS / hold WNS   0 / 0        0 / 0
=====================  ===========  ===========

The equivalence checker pairs registers one to one and gave no answer with the copies in
place. The copies are folded into their sources first, by a script that stops unless
each copy takes the same clock, data and scan enable behind buffers and inverters, and
the folded netlist is proved equal to the RTL. So the proof covers the folded netlist
plus that structural check. A copy and its source can differ at power-up until their
first enabled edge; the sign-off command's own equivalence checks were not run yet.

R09 builds the tile's own tree from the clk pin on the west edge (M5 wire model, BUFx12
root, LVT buffers, 95 buffers, depth 4 to 5), reads the constraints again with the tree
built, repairs setup and then hold at FF.

======  ==============  ===========
corner  insertion (ps)  skew (ps)
======  ==============  ===========
SS      194.5           20.9
FF      108.7           16.5
======  ==============  ===========

Setup and hold are met at SS and FF, with 30,174 cells, 4,133 um2 (64.4%) and 31.8%
SLVT. Hold repair added 1,354 buffers. We think most of them sit on scan shift paths,
since the flow leaves scan_en free, but that was not checked. Routing has not started.
