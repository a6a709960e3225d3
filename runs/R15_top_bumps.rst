========================================================
R15: shorter repeater stages and a grid fed at the bumps
========================================================

Made with ``make top-final`` at 8 threads on commit f46f196 (the tile was made again and
came out byte for byte as in R14), then ``signoff run signoff/rtu_top.toml -j 8
--record``. The project's checks ran on the same layouts afterwards.

What changed from R14: repeaters every two tiles (112 um) in place of three, the nets
from input ports kept to M6 and M7, the SRAM clocked from the net ahead of its tile's tap
buffer, and the supply grid rebuilt for the bumps, with their feed points given to
sign-off. The grid's M9 now lies in groups of eight 2 um straps under each bump column,
on that column's rail. R14's M9 pairs had started with ground, which put VSS under the
VDD bumps, so no feed point there would have met its net. M8 has 1.5 um straps every
5 um for each rail, and M7's straps are 0.288 um wide (R14: 0.544 um), which frees about
40% of the M7 tracks the grid took.

=========================  ==================  ==================
figure                     R14                 R15
=========================  ==================  ==================
cells (top only)           49,423              54,403
cell area                  6,459.7 um2         6,944.0 um2
utilization, routed        37.7%               40.0%
flow's setup WNS           -87.2 ps            -157.6 ps
sign-off setup, SS func    -157 ps, 71 ends    -222 ps, 178 ends
sign-off setup, TT func    -36 ps, 4 ends      -36 ps, 5 ends
sign-off hold, worst       +0.06 ps (FF)       +7.3 ps (FF)
matrix broadcast, SS       -141 ps, 56 ends    -12 ps, 1 end
port skew, worst corner    49.2 ps (SS)        58.4 ps (FF)
slew over 320 ps           125 pins            21 pins
IR drop VDD / VSS          5.34% / 4.43%       0.53% / 1.02%
                           (M8 pins)           (at the bumps)
DRC markers judged         0                   0
=========================  ==================  ==================

The broadcast now nearly meets and the drop passes. What fails at SS:

==========================================  ========  =========
paths                                       failing   worst
==========================================  ========  =========
group valid to the lanes' ingress           8         -222 ps
fill index, data and valid to their regs    63        -181 ps
scan_in ports to the southern tiles         14        -142 ps
ray inputs to the rank-1 registers          79        -28 ps
SRAM write data, reset to the tiles         13        -41 ps
==========================================  ========  =========

Most of these are input paths that hold repair lengthened. The ray_valid path to lane
0's pair_valid carries seven hold buffers (about 200 ps at SS) behind its repeater
chain. The net it shares with the lane's own valid pin was padded for hold, although
sign-off then finds that end 80 ps clear of hold at FF. The fill data path to the
north band's registers has 17 of them. Every run so far inserted about 7,200 hold
buffers at the clock tree stage: the 3,200 ray inputs arrive with no minimum delay
against the mean clock arrival, and the rank-1 registers are clocked later than that
mean at FF. The flow's route stage read R15 about 70 ps better than sign-off did, as
before. Scratch runs of nearly the same settings at 4 and 6 threads (one without the
new grid, one with no hold margin) reached -34 and -54 ps at the route stage, where this
one at 8 threads reached -157 ps. So the result now rests on where hold repair
happens to put its buffers.

The port skew miss (8 registers, worst 58 ps at FF) is the fill index register. It
stood in the middle band but was clocked by the fill gate in the north band, 470 um
away, and it also carried the worst of the fill setup misses and of the slew misses
(0.55 ns at its data pins). The sdc check refused a functional budget of 0 on the scan
ports ("max above 0").

Changes for R16: the fill index and valid registers move to the north band, beside
their pins and their clock gate, and the scan ports claim a tenth of the period each
way in functional mode.

The project's checks on R15's layouts: the tile's broadcast registers drive 26 loads
at most (limit 32), its stages differ by 23.7 ps (limit 182), SLVT is 32.7% in the tile
and 1.5% in the top, the floorplan and scan check finds no miss (top utilization 40.0%
routed, against 52%), the four-state run and the flush of all 34 chains pass, and the
bench's latency and throughput meet their targets. Flat timing of R15 is in the
record's companion excerpt; its functional sessions at FF ran after the scan budget in
the constraints had changed, which moves only maximum delays.
