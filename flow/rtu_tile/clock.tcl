# Lane tile clock tree, from the clk pin in the middle of the west edge

# Clock wires are estimated on M5, where the tree is routed, rather than at
# the platform's average, which is more than twice as resistive.
set_wire_rc -clock -layer M5

# The skew bound keeps the tree builder from trading skew for slack, since
# the top balances the tiles against its own registers by the mean arrival.
# Gates are not copied, so each of the nine clock gates keeps its group.
build_clock_tree BUFx12_ASAP7_75t_L {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} 25 55
