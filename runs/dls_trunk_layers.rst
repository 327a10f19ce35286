.. ============================================================================
.. dls_trunk_layers.rst : top clock trunk nets kept on M6 and M7
.. ============================================================================

======================================
downlink_synth Clock Trunk Layers
======================================

1 Run
=====

The clock-layer report on the routed top (``dls_final_01``) failed with 259
shapes on 40 trunk nets off M6 and M7::

  clock layers: FAIL, 259 trunk shapes off M6/M7

The router had left its layer range on 23 nets. It reported that they miss
the layers or lengths set for them, the first being ``_11152_``, and its log
line is kept with the tool notes in ``tools/logs/dls_trunk_layers.txt``.

2 Cause
=======

The shapes are of two kinds. Most lie on nets that the router reports. They
are M5 steps of one or two M6 pitches where a trunk wire changes track, for
example on ``clknet_0__11156_``::

  clknet_0__11156_ wire on M5 (432.156, 146.128) (432.156, 146.256)

The tree builder gives its upper nets a rule of double spacing. On M7 that
spacing leaves no track beside a reserved track or a supply stripe, so a jog
through M7 has few places, and the router took M5. With the rule taken off
and the nets routed again, 23 shapes were left, none on a net that the
router reports.

The rest are pin stacks of tree cells that stand in a row under an M6
supply strap pair. The pair covers the row, so the stack climbs on M5 to the
first free M6 track, 0.31 to 0.49 um from the cell, just past the 0.3 um that
the report allows for pin access::

  clknet_2_3__f__11156_ patch on M5 (478.608, 144.948) (478.632, 144.961)
  nearest cell clkbuf_leaf_10__11156_ at y 145.260 to 145.530, strap pair at 145.260 and 145.644

3 Fix
=====

The trunk nets route with the default rule. The clock stage moves every cell
with a pin on a net above the leaf buffers out of the rows that a strap pair
covers, into a gap in the nearest row with a free M6 track, and fixes it. A
move by row alone was undone by legalizing for five cells, so the move now
looks for a gap that legalizing keeps. After detailed routing and again after
the repair on extracted wires, a trunk net that the router reports off its
layers loses its wires and is routed again ahead of the others, followed by a
plain route that mends the pin connections that this can leave open. Routing
all trunk nets first in the main route gave exactly the same layout as
without it, so it is not used.

4 Results
=========

The runs are compared below. Each is a route of the top from its clock
stage, checked by ``scripts/check_clock_layers.py`` on the final DEF.

===========================================  ======  ====  =========  =======
Run                                          Shapes  Nets  Router     Route
                                                           reports    faults
===========================================  ======  ====  =========  =======
``dls_final_01``, before the scan chains     259     40    23         0
With scan chains, no change                  139     22    10         0
Default rule, cells moved by row             18      3     1          0
Gap search, trunk nets routed again          0       0     0          1 open
As above, plain route after each second one  0       0     1          0
===========================================  ======  ====  =========  =======

Timing stayed within a few ps across these runs. The last one reads a
setup slack of +5.8 ps at the slow corner and a hold slack of +11.3 ps at
the fast corner in ``func``, and +138.7 ps setup in ``shift``. No M7 shape
lies on a reserved track in any of them.

5 Not checked
=============

The router's own report still names ``clock_root_clock`` after the last
route, for a stack within its cells' footprints that the clock-layer report
accepts. The clock arrivals of the final layout were not measured again for
this record.
