.. ============================================================================
.. bp_route_extraction.rst : extraction read by the timer after routing
.. ============================================================================

========================================
beam_pair Timing on the Routed Partition
========================================

1 Run
=====

The first final stage on a clean route of ``beam_pair`` reported a hold
failure at the fast corner that the repair on routed wires had not seen.
The repair had ended with a setup slack of 15.074 ps, a total negative slack
of 0.000 ps, a hold slack of 6.243 ps and no pin at or over its limits, and
it noted that the loaded design still held its working parasitics, which
must be replaced by an extraction before any report. The final stage's
scene report read::

  fast              173.2        0.0       -1.6      -20.3        (final.scenes)

The failing path ran from a lane register into a context macro's write data,
against the macro's 50 ps hold time.

2 Cause and fix
===============

The final stage had extracted the layout without handing the result to the
timer, which then timed every net without wires. The extraction reported
that timing and power would see none of its wires until its result was
written out and read back, or at once had it been run for the timer, and
the timer warned that the design was placed but its wires had no
parasitics. The log lines are kept with the tool notes in
``tools/logs/bp_route_extraction.txt``.

The route stage's own report had shown the repair's working parasitics in
the same way. Both stages now extract for the timer before they report, and
the repair on routed wires extracts every net exactly, so that it judges hold
on the same extraction as the final report.

3 Results
=========

The same routed layout read both ways is compared below.

==========================  ===============  ===============
Figure                      Without wires    Extracted
==========================  ===============  ===============
Worst setup slack (slow)    +35.4 ps         +15.1 ps
Worst hold slack (fast)     -1.6 ps          +6.2 ps
Hold TNS (fast)             -20.3 ps         0
==========================  ===============  ===============

4 Not checked
=============

The layout routed with the repair's quick extraction was replaced before it
was read with real wires, so the gain of the exact extraction alone was not
measured. With it, the repair's own figure (hold +6.243 ps) and the final
extraction (+6.2 ps) agree. The sign-off extraction is compared
with the flow's in the final run's record.
