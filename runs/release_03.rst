.. ============================================================================
.. release_03.rst : release 1.2 run from a clean checkout
.. ============================================================================

========================================================
Release Run 3: Release 1.1 Again and the Release 1.2 Top
========================================================

1 Run
=====

In a fresh clone of commit ``fda1349`` with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release`` built both levels of release 1.1 from
their RTL and ran ``signoff run --release`` on each. It then laid the
release 1.2 top out as an ECO of the release 1.1 top, ran ``signoff run
--release`` on it, and ran the project's checks on both tops, those of
release 1.1 beside the ECO and its sign-off. It took 10,721 s (179 minutes) and exited 2, because the release 1.2
sign-off failed; every other step passed.

The final DEFs equal those of the main build folder, byte for byte. The
partition (``5f068b64...``) and the release 1.1 top (``2174c1b2...``) are
also those of ``release_02``, and the release 1.2 top (``edba37cd...``) is
that of ``eco_01`` and ``ci_07``.

2 Verdicts
==========

The three sign-off runs ended as below::

  SIGNOFF PASS beam_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS downlink_synth: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL downlink_synth_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The release 1.2 top passed every check but ``record``::

  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for downlink_synth_eco: run once with --record, and commit it

At the release bars a configuration needs a committed record. ``eco_01``
had written one, but its power figure (24.3 mW) left out the six
partitions, because no whole partition run had judged that build folder's
partition GDS, so it was not kept. The release run with the partition run
first gives 1,004.0 mW. The miss is listed in ``signoff/pending``, so
release 1.2 is not signed off. The next work is a whole run of
``signoff/downlink_synth_eco.toml`` with ``--record`` after a whole
partition run in the same folder, and then ``make signoff-eco
SIGNOFF_FLAGS=--release`` on the built release 1.1.

The ``frozen`` check of the release 1.2 top passed with 65 exceptions in
``placement`` and 6 in ``clock_tree``; its figures are 312 cells added,
65 removed, 0 resized, 0 moved and 581 nets rerouted, against goals of at
most 400 added, none moved and at most 650 rerouted.

3 Project checks
================

Release 1.1, in ``build/``: ``make own-checks`` passed (scan shift through
the 4 partition and 8 top chains, 86,217 flops; flat timing at func SS
+1.6 ps; clock insertion 420.5 ps at SS; top clock at the partition pins
224.0 ps), ``make check-partition-views`` passed with 0 of 596 ports beyond
5 ps at SS, TT and FF, and ``make check-boundary-paths`` passed with 176
paths within 4.22 ps.

Release 1.2, in ``build/eco/`` (``make eco-checks``): ``make own-checks`` passed
(scan shift through the 4 partition and 8 top chains, 86,223 flops, chains
6 and 7 with 10,781 and 10,779; flat timing at func SS +1.7 ps, on the same
IFFT path as release 1.1; clock insertion 422.1 ps at SS; top clock at the
partition pins 224.0 ps; clock trunk layers, reserved tracks and cell
padding clean), ``make check-boundary-paths`` passed with 176 paths within
4.21 ps, ``make eco-bench-frozen`` saw ``dac_order`` fail on the frozen RTL,
and ``make eco-mutants`` caught 64 of 74 (86.5 %) and 43 of 53 in control
logic (81.1 %).

4 Release 1.2 against release 1.1
=================================

The table below sets the release 1.2 top of this run beside the release 1.1
top, whose figures this run repeated.

=======================================  ===================  ===================
Figure                                   Release 1.1          Release 1.2
=======================================  ===================  ===================
Sign-off verdict, release bars           SIGNOFF PASS         SIGNOFF FAIL
                                                              (record only)
Setup, func SS (sign-off)                +8.5 ps              +8.3 ps
Hold, func FF (sign-off)                 +9.5 ps              +9.5 ps
Flat timing, func SS setup               +1.6 ps              +1.7 ps
Power                                    1,004.0 mW           1,004.0 mW
Static IR drop                           1.15 %               1.15 %
Cell area of the top                     7,620.5 um2          7,648.4 um2
Wire length                              446,657 um           452,976 um
Clock latency at SS (sign-off)           390.2 ps             391.3 ps
Synthesized cells, registers             33,845, 10,619       33,762, 10,625
Scan flops on the chains, both levels    86,217               86,223
=======================================  ===================  ===================

5 Skipped or estimated
======================

- ``make handoff-eco`` and ``make check-handoff-eco`` were started in the
  clone after ``make signoff`` and had not finished when the session ended, so they are not part of this record. The release 1.2 hand-off was
  built and checked in ``eco_01`` on the same layouts (0 of 670 ports
  beyond tolerance at SS and FF).
- The project's own equivalence proof (``make equiv``) was not run for
  either release; the sign-off command's ``equiv`` and ``rtl`` checks passed
  on all three configurations.
- DRC is sampled, as in every run: 360 of 1,800 windows at each top and 50
  of 247 in the partition.
- The SRAM macros have typical-only views, as before.
