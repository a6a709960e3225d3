====================================================
R40: power-up with a register request raised (CR-12)
====================================================

We ran ``make powerup-request`` on the RTL with release 1.3's register port change. Each
run simulates ``tests/review/powerup_request_tb.sv`` in two states: a write of 2 to
CONTROL, or a read of CONTROL, is held on the register port from time 0, ``cfg_rst_n`` is
sampled low at the first configuration edge alone, ``rst_n`` is held for 1 to 40 core
edges, and the requester completes the request by the normal handshake once the
configuration reset has ended. A run passes only with an outcome that the interface
description allows (sections Handshake and Resets): the core performs the request once
after the reset, or once before it and again after it, with the requested fields and no
other access once the core reset has acted, and ID, CONTROL, STATUS and the six counters
read back at their reset values or the written one. The seven flops set at power-up are
the configuration reset synchronizer, the forward flag, the acknowledge synchronizer and
the flag's synchronizer in the core. All 2008 runs passed. A copy of the RTL without the
``cfg_pin_rst_n`` term in the register port (neither in the flag's clear nor in the AND
gate to the core), given to make as ``SIGNED_RTL``, failed 292 of them, the all-1 runs
with a one-edge core reset among them, each on an access that was never requested, with
the power-up contents of the request registers. In 462 passing runs ``reg_ack`` rose one
edge after the flag was set again, on the acknowledge of the access made before the reset,
2.4 to 3.1 ns after the core had performed the repeat. That holds only while the core
answers within one configuration period, and ``reg_rdata`` then samples read data as
little as 2.4 ns after their reload, although the constraints give that path 5 ns because
the data normally wait two synchronizer stages. An access at a core edge before the core
reset acts is listed and not judged, because that reset clears its effect. Of the passing
runs, 142 had one: the flag's synchronizer in the core started with a 1 and the core
performed the power-up contents of the request registers. Timing, the routed netlist, a
synchronizer that resolves late, core traffic during the power-up and longer configuration
resets were not simulated.

======================================  =====  ===============  ===================
runs                                    count  performed once   performed before
                                               after the reset  and after the reset
======================================  =====  ===============  ===================
design all at 0, all at 1; write and        8                8                    0
read; core reset of 1 and 40 edges
every other value of the seven flops,    1016              928                   88
the rest of the design at 0 or at 1
ten clock phases, core resets of 1 to     920              476                  444
20 and 40 edges, flag set early or
design all at 0 or at 1
32 random starts of the whole design       64               54                   10
======================================  =====  ===============  ===================
