.. ============================================================================
.. bp_route_pins.rst : partition pins against the M5 straps
.. ============================================================================

==============================
beam_pair First Detailed Route
==============================

1 Run
=====

The first detailed route of ``beam_pair`` ended with 48 violations that the
router could not remove in six rounds, all within 0.1 um of the north edge.
The router counted metal past the die's edge, in one place, as a violation,
which brought the count to 48. Its log lines are kept with the tool notes in
``tools/logs/bp_route_pins.txt``.

2 Cause and fix
===============

The kinds are listed below.

==================  =====  =================================================
Violation           Count  Cause
==================  =====  =================================================
Short               21     signal pins on M5 placed over the M5 strap pairs,
                           which run to the die edge
Metal spacing       14     signal pins beside a strap
Line-end keep-out   10     signal pins beside a strap
RightWayOnGridOnly  1      the M6 clock pin (0.128 x 0.064 um) off the M6
                           tracks
Width table         1      the same pin, 0.064 um tall, not a width of M6's
                           table
Outside die         1      the router's M5 drop onto that pin
==================  =====  =================================================

The pin placer sees no strap, because the grid is built after the pins. The
pin script now excludes 0.15 um either side of every M5 strap pair, whose
places it computes as pdngen does from the core corner and the strap
settings. The clock pin is now 0.384 by 0.16 um, centred on the last M6 track
inside the die (y = 128.976 um). The floorplan and placement were rebuilt.

3 Results
=========

The route before and after the change is compared below.

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
Router violations               48           0
Global route overflow           0            0
Wiring faults (opens)           1            0
Worst setup slack after route   +13.8 ps     +15.1 ps
==============================  ===========  ===========

4 Not checked
=============

The slacks in this record are those that the repair on routed wires
printed, on its own quick extraction, and are superseded by the extracted
figures of the final run.
