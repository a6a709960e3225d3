=============================================
R39: why a route with no edit moved 41 nets
=============================================

R37 found that routing release 1.2's routed top again with no edit at all changed the
wires of 41 nets, so any ECO moved wires that it never touched. The trials below ran on a
copy of that top (the development build of R35, the same layout), at four threads, each
loading ``final.odb`` or ``eco.odb``, routing, and comparing every net's routed wires with
the start, net by net. New nets are counted apart.

The cause is the router's handling of layer requests. The flow gives 2,288 nets a layer
range at placement (``keep_nets_on_layers``: the repeater chains, the broadcast and the
input-port nets), and the range is saved with the design. 968 of those nets miss it, mostly
by a few micrometres beside their pins, and every route logs ``DRT-9860: 968 net(s) miss
the layers or lengths of set_net_routing``. The start is clean (a check-only run of the
router reports no violation), yet the router routes each net that misses its request
again at every call, and the nets beside it make way. The same 41 nets moved in every
trial that moved any, 37 of them with a request, in three groups at the west edge beside
the SRAM and lane 6.

===================================================  ====================================
trial (no edit unless named)                         nets rerouted
===================================================  ====================================
``final.odb``, fillers out, incremental global       41 (route 75 s)
route, detailed route, as R37
``eco.odb`` instead; fillers kept; guides kept;      41 each
guides remade; no constraints; antenna repair off;
edge spacing off; the tool's small-edit path
one router iteration, or none                        12, 2
every layer request reset                            0
the 1,320 met requests reset                         63
the 968 missed requests reset                        0 (route 1.3 s)
===================================================  ====================================

``flow/eco.tcl`` now withholds, for the route of an ECO, the requests of the nets that
miss them and whose wires the incremental global route left whole, and puts them back
after the route. It stops with an error if any request is not restored, and was seen to
do so on a bad input (968 of 969 restored). On the copy, a route with no edit then moved
no net, a buffer added on one net moved that net and its new one, and release 1.3's
functional ECO, repeated on the copy, changed 4 nets besides its 3 new ones: its own
three and one that moved a jog by 0.6 um to make room for the new branch (22 in R38).

The fix also reaches the top's post-route ECO stage. Run from the same ``route.odb``, the
stage changed 2,827 nets instead of 3,893, added 11,780 hold cells instead of 12,370, took
2.6 minutes instead of 8.3, and ended with setup at +2.0 ps instead of +14.6 ps (the SRAM's
write data), because the stage's repairs had gained from the router's moves. Sign-off was
not run on either result, and the cause is no tool fault, so no open item is left.
