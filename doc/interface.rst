========================
Archerfish-RTU interface
========================

This is what a user of ``rtu_top`` sees at its ports and registers, given fully enough to
verify the unit from. The arithmetic of a pair is defined bit-exactly by the reference
model (``model/rtu_model.py``, function ``lane``), and the specification
(*Archerfish-RTU specification*) explains it.

Ports
=====

``LANES`` is 16. Lane ``i`` of a per-lane bus occupies bits ``W*i + W-1`` to ``W*i`` for a
field of width ``W``. A three-component field packs x in its low bits, then y, then z.

Clocks, resets and test
-----------------------

==============  ===  ==============  ====================================================
port            dir  width           meaning
==============  ===  ==============  ====================================================
clk             in   1               core clock, 909 ps or more, and at most a quarter
                                     of the ``cfg_clk`` period (1.25 ns at 5 ns)
                                     whenever a reset of either domain, power-up
                                     included, can occur while register accesses are
                                     made; without resets any ratio works
rst_n           in   1               core reset, active low, asynchronous
cfg_clk         in   1               configuration clock, 5 ns, asynchronous to clk
cfg_rst_n       in   1               configuration reset, active low, asynchronous
scan_en         in   1               scan shift enable, 0 in functional mode
test_mode       in   1               test mode, 0 in functional mode
scan_in         in   2*LANES+2       scan chain inputs
scan_out        out  2*LANES+2       scan chain outputs
==============  ===  ==============  ====================================================

Scan chains
-----------

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]`` and keeps to one clock. The pin
columns give the macro's edge and where along it the pin lies.

========  =====================================================  ===================  ===================
chain     contents                                               scan_in              scan_out
========  =====================================================  ===================  ===================
``2i``    tile ``i``'s chain 0, then lane ``i``'s ingress ranks  west, beside tile i  west, beside tile i
``2i+1``  tile ``i``'s chain 1, then lane ``i``'s egress flops   west, beside tile i  east, beside tile i
32        the rest of the core domain (``clk``)                  west, middle band    west, middle band
33        the configuration domain (``cfg_clk``)                 west, middle band    west, middle band
========  =====================================================  ===================  ===================

Ray-node input (``clk``)
------------------------

================  ===  ==============  =================================================
port              dir  width           meaning
================  ===  ==============  =================================================
ray_valid         in   1               a group is presented in this cycle
ray_instance      in   8               the group's instance (matrix cache entry)
ray_lane_valid    in   LANES           pair ``i`` is present; ignored without ray_valid
ray_origin        in   36 per lane     origin mantissas, 12-bit signed each
ray_origin_exp    in   6 per lane      origin exponent, unsigned
ray_direction     in   24 per lane     direction, 8-bit signed Q1.7 each
ray_anchor        in   36 per lane     node anchor, 12-bit signed each
ray_node_exp      in   6 per lane      node exponent, unsigned
ray_box_lo        in   36 per lane     child box lower offsets, 12-bit unsigned each
ray_box_hi        in   36 per lane     child box upper offsets, 12-bit unsigned each
ray_tag           in   18 per lane     returned unchanged with the result
================  ===  ==============  =================================================

Matrix fill (``clk``)
---------------------

================  ===  ======  =========================================================
port              dir  width   meaning
================  ===  ======  =========================================================
fill_valid        in   1       write ``fill_data`` to entry ``fill_index``
fill_index        in   8       matrix cache entry
fill_data         in   128     bits 71-0: nine 8-bit signed entries, entry ``3*row+col``
                               at bits ``8k+7`` to ``8k``; bits 77-72: exponent; bits
                               93-78: error bound; bits 127-94: stored, never read
================  ===  ======  =========================================================

Results (``clk``)
-----------------

================  ===  ==============  =================================================
port              dir  width           meaning
================  ===  ==============  =================================================
res_valid         out  LANES           a result for lane ``i``
res_hit           out  LANES           the ray may meet the box
res_distance      out  12 per lane     entry distance in node units, a lower bound
res_tag           out  18 per lane     the pair's tag
================  ===  ==============  =================================================

While ``res_valid[i]`` is 0, ``res_hit[i]``, ``res_distance[i]`` and ``res_tag[i]`` are 0.
While ``res_hit[i]`` is 0, ``res_distance[i]`` is 0. These hold at every core edge from
the second after the first reset has taken effect.

Register port (``cfg_clk``)
---------------------------

================  ===  ======  =========================================================
port              dir  width   meaning
================  ===  ======  =========================================================
reg_req           in   1       request, held until ``reg_ack`` is 1
reg_write         in   1       1 for a write, held with the request
reg_addr          in   4       word index, held with the request
reg_wdata         in   32      write data, held with the request
reg_ack           out  1       the access is done
reg_rdata         out  32      read data, set when ``reg_ack`` rises (see Handshake)
================  ===  ======  =========================================================

Groups and results
==================

A group is accepted when ``ray_valid`` is 1 at a core edge and the core is not in
reset, even with no lane valid: it reads the matrix cache, counts in GROUPS and, on an
unfilled entry, in UNFILLED, and it takes the cache port from a fill in the same cycle.
A pair is accepted when ``ray_valid`` and ``ray_lane_valid[i]`` are 1 at a core edge
``n`` and the core is not in reset. Its result appears on lane ``i`` of ``res_*`` after
edge ``n + 11`` and is sampled at edge ``n + 12``. The latency is 12 cycles for every
pair and every lane, whatever came before it. Lanes without a pair return nothing
(``res_valid[i] = 0``).

The hit flag and distance of a pair are those of the reference model's ``lane`` for the
pair and the matrix held in entry ``ray_instance`` at edge ``n``. A pair whose aligned or
rotated origin does not fit the datapath, and every pair of a group whose instance has
no valid entry, returns hit 1 and distance 0.

Matrix cache
============

A fill is written when ``fill_valid`` is 1 at edge ``n``, ``ray_valid`` is 0 at the same
edge and the core is not in reset. The entry's valid flag is set by the same write.

==========================================  =============================================
situation at the ports                      outcome
==========================================  =============================================
fill to entry E at edge n, group on E at    the group reads the new entry
edge n+1 or later
group on E at edge n, fill to E at edge     the group reads the old entry
n+1 or later
fill and group at the same edge (any        the group is served with the entries as they
entries)                                    were, the fill is dropped, STATUS bit 0 is
                                            set and COLLISIONS counts it
group on an entry never filled since the    every valid pair returns hit 1, distance 0;
last core reset                             STATUS bit 1 is set and UNFILLED counts the
                                            group
fill or group while the core is in reset    ignored, not counted
fill sampled at edge k+3 of a reset         written to the SRAM, but its valid flag is
asserted at edge k                          cleared by the reset, so the entry reads as
                                            unfilled
==========================================  =============================================

Registers
=========

All registers are 32 bits wide and addressed by word index.

=====  ==========  ======  ===========  ====================================================
addr   name        access  reset        meaning
=====  ==========  ======  ===========  ====================================================
0      ID          RO      0x52545510   ``0x52545500 + LANES``
1      CONTROL     RW      0x00000001   bit 0 count enable; bit 1 clear (write 1 to clear
                                        every counter, reads 0); other bits read 0
2      STATUS      RW1C    0x00000000   bit 0 fill collision seen; bit 1 group on an
                                        unfilled instance seen; write 1 to clear a bit
3      GROUPS      RO      0            groups accepted
4      PAIRS       RO      0            pairs accepted
5      HITS        RO      0            results returned with ``res_hit`` 1
6      FILLS       RO      0            fills written
7      COLLISIONS  RO      0            fills dropped for a collision
8      UNFILLED    RO      0            groups on an unfilled instance
9-15   reserved    RO      0            read 0; writes are ignored and acknowledged
=====  ==========  ======  ===========  ====================================================

The counters wrap at 2^32 and count only while CONTROL bit 0 is 1. They are cleared by
the core reset and by writing 1 to CONTROL bit 1. A clear in the same cycle as an event
wins. A status bit that is set by an event in the same cycle as a write of 1 to it stays
set.

Counter lag
-----------

Each counter includes an event a fixed number of core cycles after the edge at which the
event is seen at the ports. A read returns the counters as they stand at the core edge
where the access is performed.

=====================================  ==========================  =====================
counter                                event at the ports          counter includes it
=====================================  ==========================  =====================
GROUPS, UNFILLED                       group sampled at edge n     after edge n+2
PAIRS                                  group sampled at edge n     after edge n+3
FILLS, COLLISIONS                      fill sampled at edge n      after edge n+2
HITS                                   group sampled at edge n     after edge n+14
=====================================  ==========================  =====================

The STATUS bits are set after edge n+2 of their event. CONTROL bit 0 is applied at the
edge where a counter would change. STATUS is not gated by the count enable.

Handshake
---------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, holds them until it sees ``reg_ack`` at 1, and then drops ``reg_req``. ``reg_ack``
falls after ``reg_req`` has been seen at 0, and the next request may be raised once
``reg_ack`` is seen at 0. ``reg_rdata`` changes only in the cycle where ``reg_ack`` rises:
it takes the read data for a read and 0 for a write, and holds that value until the next
acknowledge. The configuration reset clears it. A write has taken effect in the core
before ``reg_ack`` rises.

An access takes about three configuration cycles plus three core cycles to be
acknowledged. Its exact timing depends on the phase between the clocks and is not
specified. ``reg_ack`` rises at most five configuration cycles plus six core cycles after
``reg_req`` rises when no reset intervenes, and each synchronizer that resolves late adds
one cycle of its clock, at most two configuration and two core cycles in all. The
acknowledge of one request is never taken as the acknowledge of the next. Across a reset
of either domain this, and the rule that a write has taken effect before ``reg_ack``
rises, hold with ``clk`` within its limit in section Clocks, resets and test.

Resets
======

At power-up both resets must be asserted, with both clocks running from the start of
both assertions, each until at least one edge of its own clock has sampled it low. From release 1.3 on they may then be
released in either order and with any overlap: no register access is performed that was
not requested, and CONTROL, STATUS and the counters start from their reset values. The
register port's forward flag, which the core reads as soon as it leaves reset, is cleared
at every configuration edge that samples the ``cfg_rst_n`` pin low, and the copy of the
flag that enters the core's synchronizer is held at 0 while the pin is low. The core
therefore reads no request from power-up until one is forwarded after the configuration
reset has ended, whichever reset ends first. From power-up on, ``reg_req`` must be 0 or
a request whose fields are held stable. A request raised before the configuration reset
takes effect may be performed before it and again after it ends, and every access is
idempotent. Every later low pulse on ``cfg_rst_n`` must last at least one configuration
period (5 ns).

Release 1.2 and earlier still require the order: if configuration edge k is the first to
sample ``cfg_rst_n`` low, ``rst_n`` may first be sampled high at the first core edge
after configuration edge k+2 (10 ns after edge k) or later. There the forward flag is
cleared only by the synchronized configuration reset, two edges after the pin, and a flag
left over from power-up could start an access that was never requested.

After power-up either reset may be applied alone, as the tables below give. The rules
above and the outcomes below hold with ``clk`` within its limit in section Clocks, resets
and test.

Each reset alone:

==========================================  =============================================
situation                                   outcome
==========================================  =============================================
``rst_n`` sampled low at core edge k        after edge k+4: ``res_valid`` is 0 on every
                                            lane, pairs in flight are lost, valid flags,
                                            counters, STATUS and CONTROL hold their reset
                                            values
``rst_n`` sampled high at core edge k       a group or fill sampled at edge k+4 is
(release)                                   accepted; one at k+3 or earlier is ignored
``cfg_rst_n`` sampled low at cfg edge k     after edge k+2: ``reg_ack`` and
                                            ``reg_rdata`` are 0 and the access in
                                            progress is abandoned; core traffic goes on;
                                            a request forwarded before the pin fell is
                                            withdrawn from the core within one
                                            configuration period and two core edges of
                                            the fall (release 1.3); a request still
                                            raised at edge k+1 of a pulse sampled low at
                                            edge k alone is forwarded again and
                                            withdrawn within two core edges of edge k+2
``cfg_rst_n`` sampled high at cfg edge k    a request sampled at cfg edge k+2 is served
==========================================  =============================================

A register access and a reset:

==========================================  =============================================
situation                                   outcome
==========================================  =============================================
request raised while the core is in reset   waits without an acknowledge; performed once
                                            the core leaves reset
core reset after the request was forwarded  the core performs the access after the reset
but before the core acknowledged            (again, if it had already done it) and
                                            acknowledges; a read returns the value after
                                            the reset
core reset after the core acknowledged      ``reg_ack`` rises: from that acknowledge if
                                            it crossed before the reset cleared it, else
                                            from a repeat of the access after the reset;
                                            the read data of that access are not
                                            specified and the requester reads again; the
                                            next access is served normally
core reset after ``reg_req`` fell           ``reg_ack`` falls as usual; the next access is
                                            served normally
configuration reset during an access        ``reg_ack`` may rise before edge k+2, and the
                                            access was then performed; otherwise the
                                            access is dropped without ``reg_ack``, the core
                                            may have performed it (from release 1.3 on
                                            only from a forwarding before the pin fell, or
                                            at edge k+1 of a pulse sampled low at edge k
                                            alone), and the requester issues it again
                                            after the reset
request while the configuration side is     ignored until the reset takes effect and ends;
in reset                                    one raised before the reset takes effect may
                                            be performed before it and again after it; a
                                            request held through the reset is
                                            acknowledged after it has been performed after
                                            the reset, with the read data of that
                                            performance
==========================================  =============================================

Test mode
=========

With ``test_mode`` at 1 and ``scan_en`` at 0 (scan capture) the unit works as in
functional mode with two differences:

* The reset synchronizers are bypassed. ``rst_n`` sampled at core edge ``k`` takes effect
  at edge ``k + 2`` (the two distribution registers remain): after a release sampled at
  edge ``k`` a group at edge ``k + 2`` is accepted and one at ``k + 1`` is not.
  ``cfg_rst_n`` acts on the configuration side at each configuration edge where it is
  sampled low, and a request sampled at the edge where it is first sampled high is
  served.
* The matrix cache output is replaced by a registered copy of the last data written to
  the SRAM (bits 93 to 0 of the last accepted fill), so every group uses the most recently
  filled matrix whatever its instance. The valid flags work as in functional mode.

``test_mode`` is expected to change only with both resets released and the core idle.
With ``scan_en`` at 1 every register shifts its scan input and the outputs carry no
meaning.
