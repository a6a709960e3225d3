=====================================================================
R18: group valid at rank 2, scan pins by their chains, fill registers
=====================================================================

Made with ``make top-final`` at 8 threads and judged with ``signoff run
signoff/rtu_top.toml --only slack,electrical,clocks`` (``clocks`` on R18 only). R18 is
commit 0f2f008. R18b, R18c and R20 are the working trees that followed it, each changing
only where the fill index register is clocked and placed; R20's change, with the fix
that R23 needed, is in the commit that adds this record. The tile was made again for each and came out byte for byte as
before (final DEF md5 70e087e9).

What changed from R17 (all at the top):

* RTL: ``ray_valid`` is registered once in the sequencer and broadcast as the group
  valid, each lane's rank 1 is gated by its own ``ray_lane_valid``, and rank 2 qualifies
  the pending pair. The 40% input path from ``ray_valid`` across the column is gone.
* Scan pins beside their chains (the pin plan in the specification, section Floorplan),
  with each chain finishing by its ``scan_out`` pin.
* Placement legalizes before the repeater chains are planned. In R17 the legalizer moved
  cells up to 457 um after their chains had been built from the global placer's spots,
  which left a chain stop 330 um from a scan input (the 0.69 ns slew).
* The broadcast's drivers are pulled back beside the SRAM after each global placement;
  two decompress gates had come out 200 um south of the band.

==============================  ==================  =============  ==============  ===============  ==============
figure                          R17                 R18            R18b            R18c             R20
==============================  ==================  =============  ==============  ===============  ==============
fill index register             middle band,        middle band,   middle band,    R18b, its mux    north band,
                                north gate          own gate       enable          pulled to band   north gate
flow's setup WNS (final)        -85.2 ps            0.0 ps         -3.1 ps         -0.7 ps          -333.5 ps
sign-off setup, SS func         -196 ps, 66 ends    -32 ps, 3      -53 ps, 141     -45 ps, 13       -466 ps, 9
sign-off hold, worst            -41 ps (SS)         +7.3 ps (FF)   -18.5 ps (FF)   -0.2 ps (FF)     -5.6 ps (FF)
slew over 320 ps                17 pins             9 pins         0               0                0
port registers, worst corner    58.4 ps (R15)       25.1 ps (SS)   not run         not run          see R21
==============================  ==================  =============  ==============  ===============  ==============

The scan_in misses of R17 are gone in every column, and hold meets or misses by a few
picoseconds on scan links inside the ingress ranks, as the route stage's repair happens
to leave them. What fails is the fill index register each time:

* R18: its own clock gate in the middle band missed setup on ``fill_valid`` by 32 ps. A
  gate is clocked ahead of its registers by the branch it drives (87 ps here), while an
  input's budget counts from the registers' mean.
* R18b: with an enable in place of the gate, placement put the enable mux by the fill
  pins, and the path ran 450 um twice: -53 ps.
* R18c: with the mux pulled into the band, the select inverter stayed north: -45 ps.
  Even placed well, the 450 um input path leaves no margin inside the 50% budget.
* R20: the fill registers move to the north band on the north gate, as the plan first
  had them, and the valid-flag decoder and the SRAM port logic are pulled back into the
  band after each global placement (616 cells). They were piled at the SRAM's west edge,
  where the strip is full, and the reset of the valid flags ran through three repeater
  chains (-466 ps). The cause, found after R21, was that buffering the ports had voted
  those gates into the north band's region by their registers, so each placement put
  them back there. R23 takes each pulled cell out of its region and places it east of
  the SRAM, where the band is nearly empty.

Trials on the way, at placement and global route only, in scratch copies:

* The register port in the north band, beside its pins: the request fields that it
  holds for the core then ran 450 um to the counters and missed their bound of one
  core period by 855 ps. It stays in the middle band, and chain 33's pins moved there.
* The kit's delay cells (HB1xp67 to HB4xp67) freed for hold repair: the tree stage still
  inserted 7,255 hold cells (R17: 7,276), and the delay cells taken into the crossing
  paths cost them 200 ps. Taken back.
* The port delays' reference register picked again on the global route's estimate: the
  clock's mean moved by 66 ps at SS and 50 ps at FF from the placement's estimate, and
  the new reference put 6,710 ends 111 ps short of hold. Only the final stage picks it
  again now, on extracted wires, as sign-off does.
* A region for the broadcast's drivers west of the SRAM took in 550 other gates of the
  band and pushed its 424 flops out, and global route overflowed there. The drivers are
  pulled instead.

Hold cells: R18's routed top holds 27,220 cells named by hold repair, 19,568 of them
driving another hold cell, 3,830 ending at rank-1 data pins and 3,453 at scan inputs of
the ingress ranks. Each stage adds its own (R18: 3,281 at placement, 7,176 at the tree,
8,790 at global route), because each stage's clock estimate moves the ray inputs' hold
requirement of about 50 ps at FF. The design review (CR-1) gives the cause.

Not run on these layouts: the other sign-off checks, flat timing and the project's
checks.
