.. ============================================================================
.. dls_route_pins.rst : top routes into the partition pins
.. ============================================================================

====================================
downlink_synth First Detailed Routes
====================================

1 Runs
======

The top was routed three times on M2 to M7, with every fourth M7 track blocked.
Global routing ended without overflow each time. The twelve channel buses and
the time base and ingress fan-out use M4 and M6 mostly. The global router
reported its tightest area at the edge of a bottom partition, from
(359.1, 131.1) to (361.4, 133.4) um, asking for 113 % of what detailed
routing can fill, with 0.0 % of the die above 100 %.

The usage of each layer after the global route is listed below.

=====  ==========  ======
Layer  Direction   Usage
=====  ==========  ======
M2     horizontal  16.0 %
M3     vertical    8.4 %
M4     horizontal  28.5 %
M5     vertical    4.5 %
M6     horizontal  27.4 %
M7     vertical    0.4 %
=====  ==========  ======

2 Cause and fix
===============

The first two detailed routes stopped with 142 and 160 violations, nearly all
within 0.1 um of a partition's pin edge. The router ended the second after
four rounds with the layout not closed, and its 160 violations included 114
shorts and 23 end-of-line spacing violations on M5 and 18 shorts on M6.

Both used partition abstracts whose M5 signal pins lay on or beside the
partition's own M5 strap pairs, which run to the partition's edge (for example
``ing_data[120]`` at 21.168 um against the pair at 21.0 to 21.312 um). The top's
wires into those pins then met the straps. The partition's pin script now
keeps its pins clear of the pairs, and its routed abstract has no such pin.
The third route, on that abstract, left one violation, on the top's own
``clk`` pin. It is a width-table violation of net ``clk`` on M6, in the box
from (0.0000, 147.2480) to (0.1280, 147.3120) um.

The pin was 0.064 um wide across the track, which is not a width of M6's
width table (0.032, 0.16, 0.288 um and up). It is now 0.16 um.

The router's log and report lines are kept with the tool notes in
``tools/logs/dls_route_pins.txt``.

3 Results
=========

The three routes are compared below. Slacks are on extracted wires after
repair, at the slow corner for setup and the fast corner for hold.

==================================  ==============  ==============  ==============
Figure                              Placed          Clock-stage     Routed
                                    abstract        abstract        abstract
==================================  ==============  ==============  ==============
Global route overflow               0               0               0
Router violations                   142             160             1
Extraction                          87 shorts,      not reached     clean
                                    no parasitics
Setup WNS, func slow (ps)                                           -88.2
Hold WNS, fast (ps)                                                 +10.5
==================================  ==============  ==============  ==============

4 Not checked
=============

The setup misses after routing are the partitions' ``scan_in`` pins, which the
RTL drives straight from the top's ports. The abstracts and timing views of
these runs were written from the partition's databases by a copy of the views
step, not by the partition's own views, so the top's figures are estimates
until the partition's routed views are in place.
