=========================================
R16: the fill registers in the north band
=========================================

Made with ``make top-final`` at 8 threads on commit cca8782 and judged at the flow's
route stage only; no sign-off run was made on it.

R16 moved the fill index and valid registers from the middle band into the north band,
beside their pins and the fill gate, to cure R15's port-skew miss at the fill index
register and its fill setup and slew misses. The route stage read setup at -218 ps
(R15: -158 ps), and the total fell from -3.9 ns to -42.1 ns:

====================================================  ========
path                                                  worst
====================================================  ========
scan_in ports to the southern tiles                   -218 ps
fill valid to the 256 valid flags (entry_valid)       -183 ps
====================================================  ========

The valid register decodes with the index into write enables for the 256 valid flags in
the middle band. With its inputs in the north band, placement spread the decoder
between the two bands. The path from fill_pending to a flag then ran through three AND
gates and an AO32, each behind a repeater chain of its own, and took about 900 ps. The scan_in paths
now carry the functional budget of a tenth of the period that sign-off's sdc check asked
for (R15), which costs them 91 ps.

The registers go back to the middle band. The port-skew miss of the fill index register
stays open. It needs the register's clock from a gate of its own in the middle band,
which is an RTL change, or a tree that clocks the gated branch there no later than the
mean.
