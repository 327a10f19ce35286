.. ============================================================================
.. eco_02.rst : whole sign-off of the release 1.2 top with --record
.. ============================================================================

=====================================================
The Release 1.2 Top's Record
=====================================================

1 Run
=====

In the build folder of ``release_03`` (a clean checkout of ``fda1349``,
whose release run had already signed off the partition there, so that its
partition sign-off judged the GDS that the top reads), ``signoff run
signoff/downlink_synth_eco.toml -j 12 --record`` ran every check of the
release 1.2 top at the daily bars. It took 4,096 s (68 minutes), beside
the own equivalence proofs of the three tops in the main build folder.

2 Verdict
=========

::

  SIGNOFF PASS downlink_synth_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  N/A   record       19 figures were written to runs/signoff.csv, not compared

The 19 figures are the rows of ``downlink_synth_eco`` in
``runs/signoff.csv``. Power with the partitions is 1,004.04 mW (``eco_01``
had read 24.3 mW, without them); setup +8.271 ps at func SS, hold
+9.471 ps at func FF, cell area 7,648.36 um2, wire length 452,976 um,
33,762 synthesized cells, as in ``release_03``. The ``frozen`` figures are
those of ``release_03``: 312 cells added, 65 removed, 0 resized, 0 moved,
581 nets rerouted.

The layouts are those of ``release_03``: the same build folder, not
rebuilt. With the record committed, the ``signoff/pending`` row of the
missing record has no failure under it and was removed.

3 Skipped or estimated
======================

- DRC is sampled, as in every run: 360 of the die's 1,800 windows.
- This run is not at the release bars; the release run that follows it is.
