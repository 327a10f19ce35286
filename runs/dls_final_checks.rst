.. ============================================================================
.. dls_final_checks.rst : clock and track checks of the routed top
.. ============================================================================

================================
downlink_synth Routed Top Checks
================================

1 Run
=====

The top was built from the floorplan to the GDS on the partition's routed
abstract and timing views. Detailed routing ended with no violation and no
wiring fault, and the GDS holds the six partitions as instances of the
partition's own layout::

  route: 0 violations, 0 wiring faults
  merge_gds: build/downlink_synth/final.gds, top downlink_synth, 498 cells, 6 copies of beam_pair, partition layout merged

2 Results
=========

The clock figures below are from the clock report on extracted wires, one
corner a session.

========================================  =================  ======
Figure                                    Value (SS)         Limit
========================================  =================  ======
Insertion to the partition pins           212.5 to 221.8 ps  250 ps
Spread across the six partition pins      9.3 ps
Mean arrival at the top's clk registers   377.8 ps
Balance target (partition pins and tree)  375.2 ps
Latest top register                       386.3 ps           650 ps
Latest partition register (estimate)      about 402 ps       650 ps
Clock-pin slew at TT                      50.6 ps            60 ps
========================================  =================  ======

The balance target is the mean arrival at the partition pins (211.3 ps)
plus the partition's own tree (163.9 ps, midway between the shortest and
longest path of its timing view).

The rule checks are listed below.

================================================  ================================
Check                                             Result
================================================  ================================
M7 shapes on reserved tracks, power included      0 of 106,642 (2,326 tracks)
Clock trunk nets on M6 and M7 only                FAIL, 259 shapes off M6/M7
================================================  ================================

3 Cause
=======

The trunk shapes off M6 and M7 are short M5 steps between two M6 tracks
(0.2 to 0.7 um, for example ``clknet_2_0__f_clk`` at x = 290.508 um) and a few
pin stacks that start just outside their cell. The router keeps to the layer
range of the trunk nets only where it can, and it reported 23 nets that miss
the layers or lengths set for them, the first being ``_11152_``. Its log
line is kept with the tool notes in ``tools/logs/dls_final_checks.txt``.

The clock trunk of the top itself (the ``clock_*`` nets and the branches to
the partitions) and 10,570 um of the tree's upper nets lie on M6 and M7.

4 Not checked
=============

The fix for the M5 steps is not yet tried. The partition's tree delay above
is its timing view's, not flat timing across both levels. Setup at the slow
corner still misses on the partitions' ``scan_in`` pins (-86.2 ps), which the
RTL drives straight from the top's ports, and in shift mode on the ``rst_n``
bound of the constraints (-2,608 ps).
