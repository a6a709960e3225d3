===============================================================
R17: the functional scan budget, judged for slack and slew only
===============================================================

Made with ``make top-final`` at 8 threads on commit 790dc55. This is R15's flow with the
scan ports' functional budget of a tenth of the period, which sign-off's sdc check had
asked for. Only ``signoff run signoff/rtu_top.toml --only slack,electrical`` was run on
it; the other checks, flat timing and the project's checks were not.

=========================  ==================  ==================
figure                     R15                 R17
=========================  ==================  ==================
flow's setup WNS           -157.6 ps           -85.2 ps
flow's hold WNS            0.0 ps              -52.1 ps
sign-off setup, SS func    -222 ps, 178 ends   -196 ps, 66 ends
sign-off setup, TT func    -36 ps, 5 ends      met
sign-off hold, worst       +7.3 ps (FF)        -41 ps (SS), 118 ends
slew over 320 ps           21 pins             17 pins
=========================  ==================  ==================

The scan_in ports to the southern tiles now set the worst setup (-196 ps, 16 ends), since
they carry 91 ps of budget outside. The input paths that hold repair padded come next:
group valid at -124 ps and fill data at -68 ps. Hold fails on scan links inside lane 5's
ingress ranks. The route stage's repair left 174 ends short of its hold margin and warned
that it could not repair them all (RSZ-0064), and sign-off finds 118 of them still short.
Between R15 and R17 the same scripts, with only the scan budget changed, moved hold from
met to -41 ps and setup by 26 ps. That spread is the main finding: the remaining misses
come from where the repairs put their buffers, not from the structure of the nets.
