=====================================
R04 to R07: top placement at 909 ps
=====================================

The top places 16 tile views (from the placed tile of R03), the SRAM at R0 in an 88 um
middle band, the west strip of 6.21 um with each lane's two ingress ranks beside its
tile, and the east strip of 2.05 um with its egress. The die is 121.39 by 997.92 um,
an aspect of 1:8.2.

R04 and R05
===========

The first placement missed by 1,701 ps (TNS -393 ns). After the flow's fences and
repair were set up, R05 still missed by 540 ps. Its failing paths fell into three
groups:

* ``scan_en`` and ``test_mode`` from their north-edge pins. The flow left both free and
  so timed the scan enable's 1 mm distribution, the reset bypass and the SRAM bypass
  against the 909 ps core clock. None of these is a functional path: sign-off holds both
  pins by case analysis, and shift mode runs at 10 ns.
* The pair and hit counts. Each added one bit from every lane of the column in a single
  cycle, -399 ps and -353 ps.
* The register port's crossings, about -60 ps against a bound of one core period.

The fixes went into one run. The flow now holds ``test_mode`` at 0 and drops only the
setup of ``scan_en``, keeping its hold repair (commit 33410fa). The lanes' valid and hit
bits are registered in the middle band before they are counted, so PAIRS and HITS lag by
one more cycle, which the interface description states (commit 837c62f).

R06
===

WNS went to -410 ps and TNS to -5.6 ns. What was left:

::

  u_reg_file.hit_held[12] -> u_reg_file.hit_event[2]   -409.96
  lane[14].u_tile scan_out[0] -> scan_out[28]           -293.73
  u_reg_file.core_rdata[2] -> u_reg_port.reg_rdata[2]   -97.99
  cfg_rst_n -> cfg reset synchronizer                    -88.67

The hit path is a layout fault: both flops sit in the middle band 10 um apart, but the
first buffer after the flop was legalized far away, which left an 80 fF net and a 624 ps
buffer delay. The scan path runs from a southern tile's chain to its north-edge pin and
matters only in shift mode. The read data and ``cfg_rst_n`` were held to one core
period, which nothing requires: the read data waits behind two cfg_clk synchronizer
stages, and ``cfg_rst_n`` feeds a cfg_clk synchronizer. Each is now bounded by one
cfg_clk period, and the flow drops the setup of the scan pins (commit e960b51).

R07
===

====================  ==================
figure                value
====================  ==================
cells                 28,023
cell area             4,544 um2
utilization           32.1% (target 52%)
SLVT share            7.3%
setup WNS / TNS       0 / 0
hold WNS              0
scan chains           34, with 4 synchronizer first stages left plain
====================  ==================

The hit path of R06 did not recur, but its cause (a repair buffer legalized far from its
net) was not fixed, so it can return in a later placement.

The utilization stays far below 52%. The SRAM stands at R0 and is 84 um tall, so the
middle band is 88 um tall across the whole 121 um width, and its logic fills little of
it. At the required aspect of about 1:8 the die width is set by the tile, so a shorter
band is the only way to a higher figure, and that needs the SRAM turned, which the kit's
bit cells do not allow (review case SR-4). This stays open.
